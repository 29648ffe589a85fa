35 The four-lane derivative's first synthesis, outline and layout
=================================================================

The derivative ``shimla_me_4lane`` is the frozen RTL with ``eco/packet.patch``
and ``derivative/lanes4.patch`` applied to a copy in ``build/lanes4`` by
``make lanes4-copy``. At this run its patch only set ``LANES`` to 4. The
copy's cases carry the 4-lane expected outputs of the locked cases, and
sign-off's lock, design and bench checks passed on it with the workload at
42.00 cycles per vector (commit b34ad43).

First synthesis
---------------

Synthesis at 1.0 GHz counted 28,893 cells, 7,329 of them flops::

    Note: [FLOW-040] 28893 cells, 7329 of them registers, area 8692.7; the clock of 1000 ps is met with 2 ps to spare

=======================  ======  =====  =======================================
Unit                     Cells   Flops  Planned at 4 lanes (requirements, item 9)
=======================  ======  =====  =======================================
correlation, 4 lanes     8,806   1,330  19,000
layer 1                  7,608   1,321  10,500
layer 2                  7,160   2,658  7,500
ingress                  2,633   1,301  13,000 with the sequencer and window buffer
sequencer                1,157   277
window buffer            907     297
egress                   432     144
top level                190     1
total                    28,893  7,329  50,000
=======================  ======  =====  =======================================

The architecture's estimate for the derivative was about 33,000 cells at
closure. The first layout closed at 32,993 placed cells.

Outline
-------

``scripts/outline_derive.tcl`` sized the strip by the plan's method, as the
floorplan did before the grades' outline was frozen: flops at their scan
twins' area, the core inset by four rows, and cells and memories at 54% of
the core. It then sized each run of rows for its units' cells at one density
across the strip and placed the memories and pins, and
``scripts/outline_write.tcl`` wrote ``flow/shimla_me_4lane.outline`` from that
floorplan::

    outline: cells 5099 um2, memories 4234 um2, die 267.840 x 66.960 um
    outline: the runs of rows are sized for a density of 42%

The die is 267.84 um by 66.96 um (17,934.6 um2), against the estimate of
about 268 um by 67 um. Its area stands as the ``die_area_um2`` goal of
``signoff/shimla_me_4lane.toml``. The floorplan check passed at 54.6%
utilization at the floorplan and 55.6% placed, with the 8 chains at 917 and
916 flops.

First layout
------------

The flow ran to GDS at 8 threads from commit 939760e in about five minutes.
Placement closed with +12.1 ps at the flow's estimate, and routing ended with
no violations. A full sign-off without the release bars passed 27 checks and
failed two::

    FAIL  goals        3 of 4 items passed, 0 s
            fail cell_power_mw: 11.293 (at most 11)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shimla_me_4lane: run once with --record, and commit it

==========================================  ===================================
Figure                                      First layout
==========================================  ===================================
setup slack at SS, hold slack at FF         +53.6 ps, +9.9 ps
placed cells, cell area                     32,993, 5,511.6 um2
wire length                                 227,730 um
IR drop, M8 straps every 18 um from 19.06   0.749% (5.24 mV)
standard-cell power on the workload, TT     11.293 mW (goal 11.0)
Vt at closure                               RVT 89.5%, LVT 10.5%, SLVT 0.0%
Vt after leakage recovery                   RVT 96.3%, LVT 3.7%, SLVT 0.0%
leakage at TT, 25 C, standard cells         7.7 uW before, 6.2 uW after recovery
clock insertion at SS                       256.2 to 304.2 ps
port registers about the mean               -23.3 to +6.6 ps
flops behind a clock gate                   94.5%
==========================================  ===================================

The project's own checks passed on the first layout except the clock report,
which read a spread of 36.7 ps in layer 2 against the plan's 30 ps (run 37).
The power goal is design review D-R26's, and run 36 takes it up from this
layout's breakdown. The record row is written by the release run. The IR
figure rests on the memories' typical-only views and allowances, so it is an
estimate.

M8 offset
---------

Design review D-R27 puts the derivative's feed at an M8 pitch of 18 um at its
worst offset. Sign-off's ir check ran on this layout with the straps of each
rail every 18 um from seven offsets, the feed points written by
``scripts/ir_sources.tcl``:

=====================  ======  ======  ======  ======  ======  ======  ======
First strap at y (um)  2       5       8       11      14      17      19.06
=====================  ======  ======  ======  ======  ======  ======  ======
Straps on the core     4       4       4       4       3       3       3
VDD drop               0.569%  0.560%  0.567%  0.491%  0.588%  0.591%  0.685%
VSS drop               0.602%  0.627%  0.614%  0.562%  0.628%  0.652%  0.749%
=====================  ======  ======  ======  ======  ======  ======  ======

The worst lies where the first strap falls just below the core's south edge,
which leaves three straps, 18 um of rows below the lowest and 10.8 um above
the highest. That is the offset of 19.06 um that the grades' analysis uses,
so the derivative's configuration keeps it. The sweep sampled the offset every
3 um and did not sweep it finely. The largest drop sits at the weight
memories, whose allowance is 2 mW each.
