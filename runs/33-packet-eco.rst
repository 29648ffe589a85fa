33 The packet ECO on the leakage recovery layouts
=================================================

The ``stripe_last`` field (configuration target 0, data bit 24) is made as a
metal-only change with the spare cells of each grade's leakage recovery
layout, release 1.3's hand-off. The field's RTL and model stand as
``eco/packet.patch``, which ``make packet-copy`` applies to a copy in
``build/packet``.

Feasibility
-----------

The patched copy was synthesized at both grades' periods. The new register's
next state came out as one AO33x2 with an AND4x1 and an AND2x2 decoding target
0 from the registers' inverted outputs, and layer 2's row-end term as an AO32x1
with one more input. Synthesis also mapped about 500 other cells afresh and
renumbered every net, so the netlist difference is not a map of the change::

    shimla_me       cells 36699 -> 36845, area 11541.5 -> 11552.4 um2, 490 cells only in the release, 636 only in the copy
    shimla_me_1200  cells 37517 -> 37512, area 11626.9 -> 11630.7 um2, 364 cells only in the release, 359 only in the copy

The two cones were therefore mapped by hand onto the gate types of a spare
group (``flow/spares.tcl``), and sign-off's equiv check proves the ECO's
netlist equal to the copy's synthesized netlist. The spares hold no AO33 or
AND4, so the register takes ten cells where synthesis used six.

=================  ==========  ============================================================
Role               Cell        Connection
=================  ==========  ============================================================
field              SDFHx1      stores ``stripe_last``; QN drives its inverse
target bits 1:0    AND2x2      inverted outputs of ``cfg_target[0]`` and ``[1]``
target bits 3:2    AND2x2      inverted outputs of ``cfg_target[2]`` and ``[3]``
target not 0       NAND2x1     the two above
write of target 0  NOR2x1      inverted ``cfg_write`` and the above
its inverse        OR2x2       the same inputs
hold               NOR2x1      write of target 0 and the field's inverse
load               NOR2x1      the write's inverse and inverted ``cfg_data[24]``
next, inverted     OAI21x1     hold or load, and the ingress reset as B
next               INVx2       to D
repeater           BUFx2       the field's inverse toward layer 2
row-end term       AND2x2      prep_second and the field's inverse, in place of prep_second
                               at the row-end gate's input (layer 2's group)
=================  ==========  ============================================================

``eco/packet.tcl`` finds every object by query: the configuration registers
and the ingress reset stage by name, the copies of their outputs through the
repair's buffers and inverters (the scan chain's hold buffers left out), the
one gate in the next-state cone of ``u_layer2.compute_output_last`` that takes
``prep_second``, the spare groups, and the chains. The flop's group is the one
nearest the configuration registers and the row-end gate, the registers'
distance counted seven times for the seven nets that come from there.

===============================  =================================  ==================================
Item                             1.0 GHz                            1.2 GHz
===============================  =================================  ==================================
flop and repeater group, place   lane 1, (92.2, 55.2) um            layer 1, (152.7, 29.0) um
row-end gate and pin             ``u_layer2._11647_`` OA21x2, A2    ``u_layer2._11832_`` OA21x2, A1
layer-2 AND2x2                   (36.6, 49.8) um                    (33.2, 49.0) um
scan hop                         chain 4, ahead of                  chain 4, ahead of
                                 ``u_layer1.g_control[7]``          ``u_layer1.product_carries[5][2]``
                                 ``.stage_q[15]``, (127.4, 58.5)    (152.1, 29.8)
spare cells used                 12 of 243                          12 of 243
nets touched                     24 (12 existing, 12 new)           24 (12 existing, 12 new)
wire of the touched nets         166.1 um before, 733.1 um after    306.8 um before, 698.8 um after
===============================  =================================  ==================================

At 1.0 GHz the configuration registers sit about 50 um west of the control
group's place, so lane 1's group is nearer. The chains become five of 1,077
flops and three of 1,076.

Routing only the touched nets
-----------------------------

The router moves neighbouring wires and the clock trunk whatever their
status, so ``eco/packet_route.tcl`` reads the edited layout from its DEF,
turns the wiring of every other net (46,661 at 1.0 GHz) into special wiring,
and routes the 24 nets around it in 6 s with no violation. ``eco/packet_splice.py``
then puts their wiring into the start DEF, whose other nets are copied as they
stand::

    packet splice: the touched nets hold 166.1 um of wire before and 733.1 um after
    packet splice: 12 nets replaced, 12 added, 46713 copied as they stand

Sign-off's frozen check read 24 nets rerouted, the touched nets, and no cell
added, removed, moved or resized, with ports, pins, pin order, outline,
placement, the cells of the base layers and the clock tree unchanged.

Tries
-----

1. The first edit took the write's inverse from the output of a hold buffer
   (``hold5512``) on the scan path after ``cfg_write``, a copy of the same
   value. Copies that only scan inputs read are now left out, so the new
   logic carries no hold buffer's delay.
2. Without a repeater the flop's x1 output drove the whole run: 301 ps edge at
   19.4 fF over 55 um at 1.0 GHz, and 414 ps at 26.3 fF over 140 um at
   1.2 GHz, against the cells' 320 ps limit. Sign-off's frozen, routing,
   placement, rtl and equiv checks had passed on the 1.0 GHz layout and equiv
   on the 1.2 GHz one.
3. A BUFx2 from the group nearest the middle of the run still left the flop
   driving 62 um at 1.2 GHz (304 ps).
4. A BUFx2 beside the flop, which then drives only its neighbours, was taken.

=========================  ================================  ================================
Output edge at SS          1.0 GHz                           1.2 GHz
=========================  ================================  ================================
flop                       152 ps at 9.3 fF                  58 ps at 2.8 fF
repeater                   78 ps at 9.1 fF                   207 ps at 25.5 fF
=========================  ================================  ================================

New paths and the shift gate
----------------------------

``make packet-report`` times the layouts on their extraction (setup at SS,
hold at FF)::

    packet report: shift gate enable: setup slack 30.0 ps          (1.0 GHz, before)
    packet report: shift gate enable: setup slack 29.8 ps          (1.0 GHz, after)
    packet report: shift gate enable: setup slack 24.1 ps          (1.2 GHz, before)
    packet report: shift gate enable: setup slack 21.7 ps          (1.2 GHz, after)

=============================================  ===========  ===========
Path                                           1.0 GHz      1.2 GHz
=============================================  ===========  ===========
configuration write to the field's flop        +404.4 ps    +382.5 ps
field's flop to the row-end register           +521.0 ps    +330.3 ps
hold at the field's flop                       +80.1 ps     +58.1 ps
scan hop into the flop, hold in shift          +30.8 ps     +30.1 ps
scan hop out of the flop, hold in shift        +46.2 ps     +16.9 ps
=============================================  ===========  ===========

At 1.2 GHz the enable's path keeps its cells and wires, but the
``config_accept`` net (``u_ingress._0509_``) gains 0.7 fF of coupling from the
new wires beside it, and the enable loses 2.4 ps. Its class keeps +21.7 ps.

Before and after
----------------

Sign-off's figures of the leakage recovery layouts (record of release 1.3's
working build) and of the packet layouts (record of this run), and the
project's Vt share report:

===============================  ==================  ==================  ==================  ==================
Figure                           1.0 GHz before      1.0 GHz after       1.2 GHz before      1.2 GHz after
===============================  ==================  ==================  ==================  ==================
setup slack at SS                +24.7 ps            +24.7 ps            +15.5 ps            +15.7 ps
hold slack at FF                 +10.5 ps            +10.5 ps            +9.2 ps             +9.2 ps
cell power on the workload       15.454 mW           15.455 mW           18.935 mW           18.937 mW
IR drop, VDD                     0.72%               0.72%               0.86%               0.86%
cells (Vt share count)           41,802              41,802              42,570              42,570
RVT / LVT / SLVT                 95.7 / 4.3 / 0.0%   95.7 / 4.3 / 0.0%   87.4 / 12.6 / 0.0%  87.4 / 12.6 / 0.0%
wire length                      307,419 um          307,986 um          308,569 um          308,961 um
===============================  ==================  ==================  ==================  ==================

The project's checks passed on the 1.0 GHz packet layout: clock report (no
unit over 25.4 ps), scan shift through all eight chains, four-state
simulation, decap report, Vt shares and floorplan check. On the 1.2 GHz one
all passed but the clock report, which reads the four spreads of release 1.3
(33.5 ps in layer 2, 31.4 in the ingress, 31.2 in layer 1 and 30.5 in lane 3)
from the same tree and stays pending. The release
floorplan check, run on the same layout, failed as design review P-R24
predicts::

    floorplan check: FAIL the chains hold 8613 of 8612 scan flops

Not run here: the complete sign-off of either packet configuration and the
views, which the release run makes (run 34). Its first release run found the
port arcs moved by new wires beside clock nets, so the final ECO routes with
the clock network and the port paths fenced off, and its figures, on the
release layouts, are run 34's.
