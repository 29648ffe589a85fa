39 Release 1.5 rebuilt on a new machine
========================================

The machine that made run 38 was replaced, and no build of it was kept. Run
39 repeated run 38's command, ``make -k signoff THREADS=8 SIGNOFF_JOBS=7``
with the release bars, in a clean checkout of commit a9a8392, which differs
from run 38's commit d753865 only in documents. This time the locked limits
stood beside the checkout, so every configuration made its lock check in the
run. It took 2 hours 17 minutes, and make ended with status 2 on the clock
reports and the derivative's block alone, as in run 38.

Verdicts
--------

::

    SIGNOFF PASS shimla_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL shimla_me_4lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
            fail cell_power_mw: 11.09 (at most 11) [open: ...]
    SIGNOFF PASS shimla_me_4lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every configuration passed its lock check and its record check (18 of 18).
The figures that sign-off printed equal run 38's, at the digits that
``runs/38-release.rst`` and the release notes give:

=========================  ============  ===========  ============
Configuration              Setup at SS   Hold at FF   Power (mW)
=========================  ============  ===========  ============
``shimla_me``              +48.3 ps      +11.8 ps     15.577
``shimla_me-eco``          +23.8 ps      +11.8 ps     15.506
``shimla_me-packet``       +23.8 ps      +11.8 ps     15.507
``shimla_me_1200``         +15.5 ps      +9.2 ps      19.096
``shimla_me_1200-eco``     +15.5 ps      +9.2 ps      18.935
``shimla_me_1200-packet``  +15.5 ps      +9.2 ps      18.936
``shimla_me_4lane``        +45.5 ps      +10.5 ps     11.09
``shimla_me_4lane-eco``    +25.1 ps      +10.5 ps     10.988
=========================  ============  ===========  ============

The layouts of run 38 were not kept, so this run could not compare DEFs byte
for byte.

The project's checks gave run 38's results on every layout. The clock report
failed on the 1.2 GHz grade's three layouts (33.5 ps in layer 2, 31.4 ps in
the ingress, 31.2 ps in layer 1 and 30.5 ps in lane 3) and on the
derivative's two (35.0 ps in layer 2). Everything else passed: the scan
check through all 8 chains of every layout, the four-state check, the
floorplan check, the Vt shares and the decap report, the field's runs on each
grade's packet netlists (14 of 14), the derivative's extra runs on both of
its netlists (16 of 16), the views checks of all three variants, ``lef
same`` on both grades, the Liberty comparison (largest difference 0.4 ps)
and ``make lef-compare``.

The trailing reference rows
---------------------------

After the release run, the case ``order_trailing`` joined the derivative's
extra bench, to catch the mutant of the ingress's ``reference_group_end``
that survived in run 36 (verification plan, Known weaknesses). On run 39's
build at commit cab84f8, which changes no RTL, script or netlist of the
derivative, these ran:

======================================================  ==========================
Check                                                   Result
======================================================  ==========================
``make lanes4-gatesim``, both netlists, four states     18 of 18 runs passed
``make lanes4-lanes-check``, the copy at 4 lanes        21 of 21 runs passed
sign-off's mutant check outside a release               28 of 30 and 19 of 20
======================================================  ==========================

The mutant check took 209 s. Mutant 0 is now caught by the new run, and three
survivors stay, which change no port in any run of the testbench::

    0,all,caught,"shimla_me_tb.test=order_trailing,gap=300","build/lanes4/rtl/shimla_ingress.sv:333: bit 0 of the value [...] u_ingress.reference_group_end"
    note: survivor 3 (all): build/lanes4/rtl/shimla_sequencer.sv:194: 'flush_gap >= 5'(L2_CYCLES)' stuck at 1 [...]
    note: survivor 9 (all): build/lanes4/rtl/shimla_corr.sv:29: bit 0 of a constant inverted in 'pixel_load_q <= 1'b0;' [...]
    note: survivor 104 (control): build/lanes4/rtl/shimla_layer1.sv:550: bit 0 of a constant inverted in 'if (reset) begin' [...]

At a release the check counts the design's own bench alone, which catches 27
of 30 (90.0%), so the release figure stays run 38's.

What was not run
----------------

The grades' configurations did not take the new case. A copy of the 6-lane
RTL with the same fault, outside the repository, failed ``order_illegal``
and passed ``order_trailing``, and the grades' mutant check at commit a9a8392
drew no mutant there (28 of 30 and 19 of 20, with the three survivors of the
verification plan). DRC ran on sign-off's draw of windows, LVS
traced metal to the cells' pins, and the memories' figures rest on
typical-only views, as in run 38. Antenna checks, timing inside the SoC,
dynamic IR drop, electromigration and test patterns beyond the scan shift
check were not run.
