16 Hold repaired on the extracted routes
========================================

Run 14 passed with +4.0 ps of hold at FF, in both modes, on one scan hop in
the ingress::

    hold/func/FF 0.004018 ns (at least 0), u_ingress.g_hold[1].pixel[66]$_DFF_P_/QN to u_ingress.cfg_target[2]$_DFF_P_/SI

The hop joins a holding register and a configuration register that hang on
two gated branches, whose clocks arrive about 30 ps apart at FF. The hold
repair on the global routes aims at 10 ps, and the path lost about 6 ps to
detailed routing. Flat timing of the macro inside the SoC can read hold a few
ps worse than the block's own timing, so +4.0 ps left little for
integration. A higher margin on the global routes (16 ps) had added 2,114
buffers and left the path where it was (run 14).

The routing script now sources a step after detailed routing
(``POST_DETAIL_ROUTE_TCL``, ``tools/post_detail_route.tcl``) that repairs hold
in both modes on the extracted routes, to 8 ps, and routes and extracts its
new cells itself. On the layout of run 14 it added 955 hold buffers.

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 53e1e09
rebuilt the block and its leakage recovery ECO, and both passed::

    SIGNOFF PASS shimla_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shimla_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    clock report: insertion at SS 377.5 to 399.4 ps over 10033 sinks
    clock report: 177 port registers from -5.9 to +9.3 ps about the mean arrival of 388.9 ps
    clock report: PASS
    vt share: 44506 cells, RVT 88.0%, LVT 6.1%, SLVT 5.9%
    vt targets: RVT 95.4% from 88.0%, LVT 3.3% from 6.1%, SLVT 1.3% from 5.9%
    scan check: chain 7, 1252 flops, inverted 0, 258 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    floorplan check: PASS

========  ======  ===========  ===========
Mode      Corner  Setup, ps    Hold, ps
========  ======  ===========  ===========
func      SS      +13.4        +31.5
func      TT      +277.0       +19.5
func      FF      +356.2       +12.5
shift     SS      +5,525.5     +31.5
shift     TT      +5,677.0     +19.5
shift     FF      +5,756.2     +12.5
========  ======  ===========  ===========

===========================================  ===========  ===========  ===========
Item                                         Run 14       Run 16       Run 16 ECO
===========================================  ===========  ===========  ===========
Setup at SS (sign-off)                       +13.3 ps     +13.4 ps     +13.0 ps  
Hold at FF (sign-off)                        +4.0 ps      +12.5 ps     +13.2 ps
Worst skew within a unit                     16.4 ps      16.4 ps      16.4 ps
Static drop, worst rail                      0.88%        0.88%        0.88%   
Power on the workload at TT                  81.56 mW     81.60 mW     81.48 mW 
Cells (no fill, tap, decap)                  43,551       44,506       44,506
Cell area                                    7,296 um2    7,370 um2    7,370 um2
RVT, LVT, SLVT                               87.7, 6.3,   88.0, 6.1,   95.4, 3.3,
                                             6.0%         5.9%         1.3%
Standard-cell leakage, TT 25 C               26.2 uW      26.3 uW      13.3 uW 
===========================================  ===========  ===========  ===========

The worst hold path at FF is now a scan hop in layer 2 (``u_layer2.sum[0]`` to
the scan input of ``u_layer2.sum[8]``), and after the ECO one in layer 1. The
clock tree is unchanged from run 14, and so is every figure of the clock
report. The ECO swapped 1,482 cells from LVT and 1,818 from SLVT to RVT and
239 from SLVT to LVT, and kept setup at +13.0 ps. Its views check passed.
