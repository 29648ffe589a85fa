09 Whole sign-off, passed
=========================

``make signoff SIGNOFF_ARGS=--record`` at commit 45682f9, with the RTL's carry
rows numbered from bit 0 and the clock stage of run 08's fixes. The flow
rebuilt the block from synthesis to GDS, the sign-off command ran both modes at
SS, TT and FF, and every project check ran on the final layout and netlist.

Report
------

::

    PASS  slack        36 of 36 items passed, 186 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  routing      6 of 6 items passed, 499 s
    PASS  clocks       10 of 10 items passed, 578 s
    PASS  rtl          7 of 7 items passed, 746 s
    PASS  drc          3 of 3 items passed, 846 s
            note: 21953 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 982 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7448.5 wire_length_um=2.9857e+05 power_mw=82.527 period_ns=1 setup_slack_ns=0.11049 hold_slack_ns=0.009756
    SIGNOFF PASS shimla_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    clock report: insertion at SS 311.2 to 336.2 ps over 10033 sinks
    clock report: 177 port registers from -5.0 to +13.1 ps about the mean arrival of 320.0 ps
    clock report: 9583 of 10023 flops (95.6%) behind a clock gate
    clock report: PASS
    vt share: 44785 cells, RVT 84.6%, LVT 6.9%, SLVT 8.4%
    vt share: leakage at TT, 25 C: standard cells 39.9 uW, memories 1289.0 uW
    scan check: chain 7, 1252 flops, inverted 0, 258 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    floorplan check: PASS

Record is not applicable in a recording run; runs/signoff.csv now holds the
block's figures for the next runs to be held to.

Figures
-------

========  ======  ===========  ===========
Mode      Corner  Setup, ps    Hold, ps
========  ======  ===========  ===========
func      SS      +110.5       +21.8
func      TT      +285.2       +15.2
func      FF      +360.8       +9.8
shift     SS      +5,543.8     +21.8
shift     TT      +5,685.2     +15.2
shift     FF      +5,760.8     +9.8
========  ======  ===========  ===========

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Die, core                              312.12 x 78.03 um, 23,517 um2 of core
Utilization                            54.4% at the floorplan, 57.6% routed
Cells (no fill, tap or decap)          44,785, 7,449 um2, with 10 memories
Clock                                  296 ps latency at SS, 21.8 ps skew,
                                       port registers 14.9 ps from the mean,
                                       25.4 ps slew
Worst skew in a unit (clock report)    24.8 ps (layer 1)
Static drop                            0.88% VDD, 0.89% VSS, at the bottom
                                       weight memory
Power (workload, TT)                   82.5 mW, 62.4 mW of it memories
Vt                                     RVT 84.6%, LVT 6.9%, SLVT 8.4%
Leakage at TT, 25 C                    39.9 uW of cells, 1.29 mW of memories
Router and DRC                         no violation, no judged marker
LVS                                    clean (memories as black boxes)
=====================================  ==========================================

The flow's own figures were +10.2 ps placed, +6.8 ps after the tree and
+88.1 ps routed, with hold at +10.1 ps. Hold repair added 2,685 buffers after
the tree (2,513 of them for the scan chains in the shift mode) and 1,718 on the
global routes.

Checks on bad inputs
--------------------

Each netlist check was run once on an input that must fail. The scan check,
given a chain length one flop longer than the netlist's chain 0, failed on that
chain alone and exited 1::

    scan check: chain 0, 1254 flops, inverted 1, 257 bits compared, 130 wrong
    ERROR: /work/main/scripts/scan_check_tb.sv:88: scan check: chain 0 fails

The four-state check, run with ``+no_reset`` so that ``rst_n`` never falls,
found every control output unknown and exited 1::

    four-state check: cycle 2 after reset, feat_tready x flow_tvalid x flow_tlast x flow_tuser x
    four-state check: 200 cycles after reset, 200 with an unknown control output

What was not checked
--------------------

The memories have typical views only, so every path through them, their power
and the drop at their pins are estimates. DRC ran on 52 of 256 windows, as the
sign-off deck does on a die of this size. LVS traced metal to the cells' pins
and extracted no device, since the kit has no LVS deck. The Vt recovery ECO,
the hand-off views (LEF, Liberty, SPEF) and the README were not part of this
run.
