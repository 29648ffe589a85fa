22 Release 1.1
===============

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 4381a7e
rebuilt the block to GDS and signed it off. Everything passed but the power
goal, which stands open in ``signoff/pending``::

    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    OPEN  goals        3 of 4 items passed
            fail cell_power_mw: 17.385 (at most 16.5)
    SIGNOFF OPEN shimla_me (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

    clock report: insertion at SS 271.7 to 299.2 ps over 8832 sinks
    clock report: 177 port registers from -5.4 to +6.5 ps about the mean arrival of 287.5 ps
    clock report: 8334 of 8804 flops (94.7%) behind a clock gate
    vt share: 42537 cells, RVT 84.0%, LVT 16.0%, SLVT 0.0%
    scan check: chain 7, 1100 flops, inverted 0, 258 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    floorplan check: PASS

The make target stops after the block's sign-off, since it needs SIGNOFF
PASS, so the leakage recovery ECO's sign-off and the hand-off views ran as
``make -k eco-signoff views SIGNOFF_ARGS=--record`` in the same checkout.
The ECO moved 4,679 LVT cells to RVT and kept the base's setup (11.4 ps) and
hold (9.6 ps) by the flow's own extraction, undoing 45 swaps. Its sign-off
passed every check but the power goal as well, and the views passed their
checks::

    OPEN  goals        3 of 4 items passed
            fail cell_power_mw: 17.279 (at most 16.5)
    SIGNOFF OPEN shimla_me-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    vt targets: RVT 95.0% from 84.0%, LVT 5.0% from 16.0%, SLVT 0.0% from 0.0%
    views check: PASS
    views timing: PASS

The tree was built at 50 ps, where its session counted 527 buffers against
781 at 55 ps and 766 at 60 ps. Sign-off's rtl check proved all 8,804
registers' next states, and its note of random cycles is gone.

=============================================  ===========  ===========  ===========
Item                                           Run 17       Run 22       Run 22 ECO
=============================================  ===========  ===========  ===========
Standard-cell power on the workload at TT      19.52 mW     17.38 mW     17.28 mW
of it clock network                            3.62 mW      2.71 mW      2.71 mW
of it flops                                    8.72 mW      6.73 mW      6.73 mW
of it other cells                              7.18 mW      7.94 mW      7.84 mW
Memories by their Liberty model                28.39 mW     28.38 mW     28.38 mW
Memories' IR allowance                         34.0 mW      34.0 mW      34.0 mW
Sign-off's power_mw                            81.91 mW     79.77 mW     79.66 mW
Flops                                          10,023       8,804        8,804
Clock buffers                                  793          527          527
Setup at SS (sign-off)                         +11.0 ps     +29.3 ps     +24.8 ps
Hold at FF (sign-off)                          +9.3 ps      +9.6 ps      +9.6 ps
Cells (no fill, tap, decap)                    43,351       42,537       42,537
RVT, LVT, SLVT                                 84.4, 7.8,   84.0, 16.0,  95.0, 5.0,
                                               7.8%         0.0%         0.0%
Standard-cell leakage, TT 25 C                 33.2 uW      11.6 uW      8.6 uW
Static drop, worst rail                        0.89%        0.88%        0.88%
=============================================  ===========  ===========  ===========

The flops fell by 1.99 mW and the clock network by 0.91 mW. The other cells
rose by 0.76 mW: the layers' products written as AND rows for the proof, the
buffers that the repair hangs on the lanes' shared current register, and the
hold buffers of the shift mode's scan hops, which the flow now times.

The release run, ``make -k signoff`` with ``--release`` in a clean checkout of
commit cd09147, whose build inputs are those of 4381a7e, rebuilt the same
layouts and repeated every figure of the record. Under the release bars the
open goal counts as a failure, so both verdicts read FAIL, with every other
check passed and the record matched::

    PASS  record       18 of 18 items passed
    FAIL  goals        3 of 4 items passed
            fail cell_power_mw: 17.385 (at most 16.5)
    SIGNOFF FAIL shimla_me (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL shimla_me-eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    views check: PASS
    views timing: PASS

The project's own checks passed on both layouts in both runs.

