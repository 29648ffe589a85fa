17 Release 1.0: frozen outline, decap, release sign-off
=======================================================

Run 17 is the release run. ``make signoff`` in a clean checkout of commit
a2c3cbb rebuilt the block from its RTL to GDS, signed off the block and the
leakage recovery ECO with ``--release``, ran the project's own checks on both
layouts, and built and checked the hand-off views. It is the first run under
the limits of the RTL freeze, which add a goal on the die area (24,354 to
24,355 um2).

Frozen outline
--------------

Up to run 16 the floorplan sized the die from the synthesized cell area at
54% utilization, so any change of the netlist would have moved the die, the
memories and every pin. The outline of the frozen RTL (312.12 um by 78.03 um)
is now kept in ``flow/shimla_me.outline``, which ``scripts/outline_write.tcl``
wrote from the floorplan of commit 4bb1b21. The floorplan reads the die, the
core, the memories' places and every pin's place from it. Against run 16 the
memories and the 190 pins stand exactly where they stood, and the fences of the
first placement moved by 10 to 20 nm, because they now follow the memories'
edges.

The floorplan fails when the cells of a unit would fill more than 70% of its
rows. At freeze they fill 32 to 45%. With the limit set to 40% in a scratch
copy of the script, the floorplan stopped as it should::

    floorplan: layer2 cells 1503 um2 stand 45% of their rows
    floorplan: middle cells 2827 um2 stand 44% of their rows
    Error: floorplan.tcl, 154 floorplan: 2 units exceed the density of 40% in the frozen outline

The floorplan check now holds the die, the core, each memory and every pin's
edge, layer and place to the outline. On a copy of the placed DEF with
``feat_tdata[5]`` moved by 48 nm it failed::

    floorplan check: FAIL port feat_tdata[5] lies on M5 at (131.868, 77.910), frozen on north M5 at (131.820, 77.910)

The views check holds the LEF to the same outline and to the limits' die
area. It failed on a LEF with that pin moved and on a pin order file with
``feat_tvalid`` and ``feat_tready`` swapped.

Decap
-----

The block carried fill only, because decap placed after detailed routing had
broken spacing. Decap now goes in after the hold repair on the global routes
and before detailed routing, with ``insert_decap`` guided by the power grid
analysis, up to 60% of the free sites (8,609 um2 free, a target of 63.7 pF).
It placed 28,876 cells, and detailed routing ended with no violation after
six passes. Sign-off's DRC and LVS passed with the decap in place. Its static
drop read 0.88% and 0.89%, against 0.88% on the worse rail in run 16, since
decap draws no static current beyond its leakage and only the cells'
placement changed.

The kit's Liberty has no decap cells, so ``scripts/decap_report.py`` simulates
each decap cell of the kit's transistor netlist with ngspice at TT, 25 C::

    decap report: DECAPx10_ASAP7_75t_R x 10621, 3.956 fF and 16.47 pW each
    decap report: 28876 cells, 63.70 pF, leakage 0.267 uW at TT, 25 C

The first clean checkout of 6c45de1 failed in two ways. Sign-off refused to
run with ``--release`` and ``--record`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the scan shift and four-state checks failed, because the final netlist
named the decap cells, which have no simulation model. The final netlists now
leave out decap as they leave out fill and taps (commit 6de6301), and the
record was written in runs of its own.

Clock insertion
---------------

The outline work rebuilt the tree. With the same settings, the tree builder
made a different tree on the placement of the new fences: 793 buffers (670 of
them leaves) against 526 (441), and a latency of 286 to 305 ps at placement
against 328 to 346 ps. The figures of the old tree come from a rebuild of
4bb1b21 at 8 threads in this work, whose clock report equalled run 16's
(377.5 to 399.4 ps, 16.4 ps in the ingress). Routed, the clock report reads 311 to 338 ps at SS
against 377 to 399 ps in run 16, and every unit stays within 30 ps (the
ingress is the widest at 25.3 ps, against 16.4 ps). Setup did not gain from
it: the worst path at SS is now a layer-1 weight register to a product
register, whose launch clock comes 62 ps after its capture clock once the
derates are applied. Insertion was not pursued further, because a shorter
trunk is not what limits setup here, and lowering it by hand would trade
against the unit skew and hold margin.

Results
-------

::

    SIGNOFF PASS shimla_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    clock report: insertion at SS 311.1 to 337.6 ps over 10033 sinks
    clock report: 177 port registers from -13.5 to +10.4 ps about the mean arrival of 324.7 ps
    vt share: 43351 cells, RVT 84.4%, LVT 7.8%, SLVT 7.8%
    vt targets: RVT 94.7% from 84.4%, LVT 3.6% from 7.8%, SLVT 1.7% from 7.8%
    scan check: chain 7, 1252 flops, inverted 0, 258 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    floorplan check: die 312.12 x 78.03 um, utilization 54.5% at the floorplan and 55.3% placed, 10 memories, chains 1253 1253 1253 1253 1253 1253 1253 1252
    views check: PASS
    views timing: PASS

========  ======  ===========  ===========  ===========  ===========
Mode      Corner  Setup, ps    Hold, ps     Setup, ECO   Hold, ECO
========  ======  ===========  ===========  ===========  ===========
func      SS      +11.0        +30.3        +11.8        +32.3
func      TT      +296.5       +17.9        +296.8       +20.9
func      FF      +371.1       +9.3         +371.6       +9.3
shift     SS      +5,562.4     +30.3        +5,563.7     +32.3
shift     TT      +5,700.2     +17.9        +5,700.3     +20.9
shift     FF      +5,771.1     +9.3         +5,771.6     +9.3
========  ======  ===========  ===========  ===========  ===========

===========================================  ===========  ===========  ===========
Item                                         Run 16       Run 17       Run 17 ECO
===========================================  ===========  ===========  ===========
Die                                          312.12 x     312.12 x     312.12 x
                                             78.03 um     78.03 um     78.03 um
Setup at SS (sign-off)                       +13.4 ps     +11.0 ps     +11.8 ps
Hold at FF (sign-off)                        +12.5 ps     +9.3 ps      +9.3 ps
Clock insertion at SS (clock report)         377 to       311 to       311 to
                                             399 ps       338 ps       338 ps
Worst skew within a unit                     16.4 ps      25.3 ps      25.3 ps
Port registers about the mean                -5.9 to      -13.5 to     -13.5 to
                                             +9.3 ps      +10.4 ps     +10.4 ps
Static drop, worse rail                      0.88%        0.89%        0.89%
Power on the workload at TT                  81.60 mW     81.91 mW     81.69 mW
Cells (no fill, tap, decap)                  44,506       43,351       43,351
Decap                                        none         28,876       28,876
                                                          cells,       cells,
                                                          63.7 pF      63.7 pF
RVT, LVT, SLVT                               88.0, 6.1,   84.4, 7.8,   94.7, 3.6,
                                             5.9%         7.8%         1.7%
Standard-cell leakage, TT 25 C               26.3 uW      33.2 uW      14.7 uW
Decap leakage, TT 25 C                       none         0.27 uW      0.27 uW
===========================================  ===========  ===========  ===========

Leakage rose before recovery, from 26.3 to 33.2 uW, because this placement's
repair left more SLVT (7.8% against 5.9%). Recovery brought it to 14.7 uW.

The ECO swapped 2,112 cells from LVT and 2,348 from SLVT to RVT and 286 from
SLVT to LVT, and undid 13 swaps on paths under its margin. The worst setup
path at SS runs from ``u_layer1.g_memory[0].weight_q[9]`` to
``u_layer1.products[0][1][14]``. The hold repair on the extracted routes found
nothing under its 8 ps margin (the flow read +9.7 ps), so none of the 955
buffers that it added in run 16 were added here, and hold at FF is +9.3 ps
against +12.5 ps.

Before this run, the figures were recorded by a sign-off of each level with
``--record`` on a clean checkout of 6de6301, whose build inputs equal those of
a2c3cbb, because a release run compares its figures with the record and cannot
write it (commit a2c3cbb). These two runs are listed in ``runs.csv`` as
17-record and 17-record-eco. The release run's figures matched the record in
all 17 items of each level. A sign-off of the working tree before that, with
the decap in place, had given the same verdict and figures for the block, and
is not listed.

Sign-off's DRC ran on 52 of the die's 256 windows, as in every run, and left
22,450 markers in 12 rules that stock blocks also break unjudged (21,953 in
run 09, before the decap).

CI and lane counts
------------------

``make ci`` passed in a fresh clone of 68a7837 (row 17-ci), whose build inputs
are those of a2c3cbb, in 6.5 minutes::

    ci: 6 passed, 0 failed

``scripts/lanes_check.sh`` ran the twelve testbench runs at 4, 5 and 6 lanes
on the RTL of a2c3cbb, in 1.5 minutes, and all 36 passed. The workload ran at
42.00, 34.00 and 28.00 cycles per vector::

    pass lanes=6 test=order_illegal cycles_per_vector 28.00
    lanes_check: PASS
