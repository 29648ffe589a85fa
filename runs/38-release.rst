38 Release 1.5
===============

Release 1.5 adds the four-lane derivative ``shimla_me_4lane`` beside the two
grades. ``make -k signoff THREADS=8 SIGNOFF_JOBS=7`` with the release bars ran
once in a clean checkout of commit d753865, with the two grades and the
derivative side by side. It took 1 hour 40 minutes, and make ended with status 2 on the clock reports
and the derivative's block alone.

The grades
----------

Both grades' synthesized netlists and all six of their final layouts (block,
leakage recovery and packet ECO) equal release 1.4's release build byte for
byte, at the same 8 threads::

    shimla_me              1_synth.v, 6_final.def, eco 6_final.def, packet 1_synth.v and 6_final.def equal
    shimla_me_1200         1_synth.v, 6_final.def, eco 6_final.def, packet 1_synth.v and 6_final.def equal

Their six configurations passed sign-off as in run 34, each matching every
recorded figure::

    SIGNOFF PASS shimla_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check ran on every layout of both grades, the packet checks of
the 1.2 GHz grade included, and all passed except the 1.2 GHz grade's clock
report on its three layouts, at the spreads of release 1.4 (33.5 ps in layer
2, 31.4 ps in the ingress, 31.2 ps in layer 1 and 30.5 ps in lane 3). The
field's runs passed 14 of 14 on each grade's packet netlists. The packet views
passed their checks and agreed with the views of the leakage recovery layout
(``lef same`` PASS, largest port arc difference 0.37 ps at 1.0 GHz and 0.40 ps
at 1.2 GHz), and ``make lef-compare`` found the two grades' LEFs equal in
outline and pins.

The derivative
--------------

The derivative's block and leakage recovery layout equal the working build
that wrote their record (commit 518da27), and each matched all 18 recorded
figures::

    SIGNOFF FAIL shimla_me_4lane (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
            fail cell_power_mw: 11.09 (at most 11) [open: ...]
    SIGNOFF PASS shimla_me_4lane-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the block's power goal, which stands
in ``signoff/pending`` (run 36), fails it. The leakage recovery layout, which
is handed off, draws 10.99 mW and passes. Its views passed their checks, and
its extra runs passed on the copy (20 of 20 at 4 lanes) and on both netlists
in four states (16 of 16).

On both of the derivative's layouts the scan check shifted all 8 chains (2 of
917 and 6 of 916 flops) with no wrong bit, the four-state check read no
unknown control output, and the floorplan check, the Vt shares (RVT 95.3%
after recovery) and the decap report (21,571 cells, 46.5 pF, 0.195 uW) passed.
The clock report failed on layer 2 alone, at 35.0 ps against the plan's
30 ps, which stands in ``signoff/pending`` (run 37).

The lock check
--------------

The release checkout had no locked copy beside it when the run started, so
each sign-off run reported its lock check as not applicable. The lock check
was then run on its own for every configuration, in the same checkout with
the locked files beside it, and passed on each.

Figures
-------

==========================  ==============  ==============  =================
Figure                      1.0 GHz         1.2 GHz         4-lane derivative
==========================  ==============  ==============  =================
setup at SS, block          +48.3 ps        +15.5 ps        +45.5 ps
hold at FF, block           +11.8 ps        +9.2 ps         +10.5 ps
standard-cell power, block  15.58 mW        19.10 mW        11.09 mW
power, handed off           15.51 mW        18.94 mW        10.99 mW
static IR drop              0.72%           0.86%           0.75%
standard cells              41,918          42,570          33,021
==========================  ==============  ==============  =================

The grades' figures equal run 34's, as their layouts do.

The derivative's first layout (run 35, commit 939760e) against its release
layout (this run), with the figures of run 35's record and of the design
plan's table of the final layout, which give this run's:

==========================================  ====================  ====================
Figure                                      First layout, run 35  Release, run 38
==========================================  ====================  ====================
cells after synthesis, flops                28,893, 7,329         28,960, 7,330
standard cells placed                       32,993                33,021
outline                                     267.84 x 66.96 um     the same
utilization at the floorplan, placed        54.6%, 55.6%          not recorded, 57.0%
setup at SS, block                          +53.6 ps              +45.5 ps
hold at FF, block                           +9.9 ps               +10.5 ps
clock insertion at SS                       256.2 to 304.2 ps     267.6 to 314.5 ps
port registers about the mean               -23.3 to +6.6 ps      -4.0 to +10.4 ps
widest spread within a unit (layer 2)       36.7 ps               35.0 ps
flops behind a clock gate                   94.5%                 95.1%
static IR drop, worst rail                  0.749%                0.749%
standard-cell power, block                  11.293 mW             11.09 mW
standard-cell power, leakage recovery       not measured          10.988 mW
RVT, LVT, SLVT at closure                   89.5, 10.5, 0.0%      82.7, 17.3, 0.0%
RVT, LVT, SLVT after recovery               96.3, 3.7, 0.0%       95.3, 4.7, 0.0%
leakage at TT, 25 C, before and after       7.7 uW, 6.2 uW        9.3 uW, 6.7 uW
==========================================  ====================  ====================

Run 35 gives the Vt shares and leakage after the leakage recovery on its
first layout, but no power figure for it. Between the two layouts lie the
clock-gating changes of run 36 and the clock settings of run 37. The rise of
the LVT share at closure from 10.5% to 17.3% was not traced to its paths.

Not run or not covered
----------------------

DRC ran on sign-off's draw of windows, LVS traced metal to the cells' pins,
and the memories' timing, power and IR share rest on typical-only views, as in
every release. The derivative's block is not signed off on its power goal,
and its clock report and the 1.2 GHz grade's miss the plan's skew within a
unit. Antenna checks, timing inside the SoC, dynamic IR drop,
electromigration and test patterns beyond the scan shift check were not run.
