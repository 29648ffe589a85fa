41 Release 1.6
===============

Release 1.6 lays the 1.2 GHz grade and the derivative out again with the
clock structure of run 40 and keeps the 1.0 GHz grade as released. Every
layout of the 1.2 GHz grade and the derivative was built at 8 threads from
commit b4a60f3 in the working build, and sign-off ran with the release bars
on each of their five configurations, side by side. This release run was not
made in a clean checkout. A clean checkout of commit 7a429cb, whose 1.0 GHz inputs equal
b4a60f3's, rebuilt the 1.0 GHz grade at 8 threads for the comparison below.
The records of the 1.2 GHz grade's and the derivative's five configurations
were written beforehand on the same layouts with ``--record`` and the checks
that give the recorded figures.

The 1.0 GHz grade
-----------------

The clean rebuild's synthesized netlists and its three final DEFs equal
release 1.5's release build (run 39) byte for byte::

    equal shimla_me/1_synth.v, shimla_me_packet/1_synth.v
    equal shimla_me/6_final.def, shimla_me_eco/6_final.def, shimla_me_packet/6_final.def

Sign-off with the release bars was started on the grade's three
configurations beside the other five, two cores each. The machine ran out of
memory, and the kernel stopped the sign-off of ``shimla_me-eco`` and that of
``shimla_me_1200-packet`` (restarted alone afterwards). The grade's two other
runs were then stopped to give the rest memory and cores. The grade's
layouts being release 1.5's byte for byte, its sign-off stands from run 39
(SIGNOFF PASS on all three configurations, every recorded figure matched),
and it was not repeated in this run.

The 1.2 GHz grade
-----------------

The grade was laid out again from its frozen netlist (``1_synth.v`` and the
packet copy's netlist equal release 1.5's), with the same outline, pins,
memories and spare-cell rule, and its leakage recovery and packet ECO ran
again on the new layout by make. Sign-off with the release bars::

    SIGNOFF PASS shimla_me_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL shimla_me_1200-packet (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

The packet layout misses hold at FF by 0.26 ps in both modes on one scan hop,
``spare_layer1_SDFHx1_0/QN`` to ``u_layer1.product_carries[5][2]/SI``. The
packet ECO picks the spare flop nearest its configuration registers and the
row-end gate, which on this layout is layer 1's group, and stitches it into a
chain before the nearest flop, a hop without wire, and the metal-only flow
repairs no hold. The base and leakage recovery layouts have no such hop. The
miss stands in ``signoff/pending``. A spare buffer on that hop in
``eco/packet.tcl`` would mend it, but the 1.0 GHz grade's packet ECO shares
that script and must rebuild byte for byte, so it was not changed here.

The project's checks passed on all three layouts: the clock report (worst
unit 26.6 ps in layer 2, insertion 257.6 to 332.5 ps, port registers -14.8 to
+4.9 ps about the mean of 311.5 ps, 94.8% of the flops behind a gate), the scan
check through all 8 chains (1,077 and 1,076 flops, no wrong bit), the
four-state check (no unknown control output in 200 cycles), the floorplan
check, the decap report (28,632 cells, 66.1 pF) and the Vt shares (RVT 72.2%
at closure, 85.5% after recovery, no SLVT; leakage 14.4 uW, then 10.8 uW).

The packet views passed their checks, their LEF equals release 1.5's byte for
byte, and their Liberty models agree with the leakage recovery views within
0.5 ps and 0.05 fF in all six models (``liberty compare: PASS``). Their port
arcs against release 1.5's are tabulated in the integration notes (Port
timing of the 1.2 GHz grade in release 1.6). ``make lef-compare`` finds both
grades' LEFs equal in outline and pins.

Standard-cell power on the workload at TT: 19.598 mW on the block, 19.458 mW
after leakage recovery and 19.459 mW with the packet ECO, against 19.8 mW
(19.10, 18.93 and 18.94 mW in release 1.5). Setup at SS +17.7 ps on the block
and +17.6 ps on the packet layout, hold +10.8 ps on the block.

The derivative
--------------

The derivative was laid out again from its own netlist with its leakage
recovery. Sign-off with the release bars::

    SIGNOFF FAIL shimla_me_4lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
            fail cell_power_mw: 11.425 (at most 11) [open: ...]
    SIGNOFF FAIL shimla_me_4lane-eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Standard-cell power on the workload at TT reads 11.425 mW on the block and
11.327 mW after leakage recovery, against 11.0 mW (11.09 and 10.988 mW in
release 1.5), and both misses stand in ``signoff/pending``. The breakdown by
class gives flops 4.182, clock 2.105, buffers 0.621 and logic 4.517 mW, the
clock 0.332 mW over release 1.5's, of it 0.231 mW in 86 pads (run 40).

The project's checks passed on both layouts: the clock report (worst unit
23.0 ps in layer 2, insertion 252.3 to 311.7 ps, port registers -17.3 to
+5.7 ps about the mean of 290.1 ps, 95.1% of the flops behind a gate), the
scan check through all 8 chains (917 and 916 flops, no wrong bit), the
four-state check, the floorplan check, the decap report (20,382 cells,
46.4 pF) and the Vt shares (RVT 82.3%, then 94.5%, no SLVT; leakage 9.3 uW,
then 6.9 uW). Its views passed their checks. Its extra runs passed on the
copy at 4 lanes and on both netlists in four states (21 of 21 runs at 4 lanes, 18 of 18 on the netlists).

Duration and records
--------------------

The five sign-offs took 1 hour 35 minutes (the restarted packet run) to 2
hours 40 minutes each, five or more side by side. Every configuration matched
all 18 of its recorded figures (``record`` PASS). The 1.2 GHz grade's block
and leakage recovery layout pass with the release bars. Its packet layout
fails on the hold miss alone, and the derivative's two layouts on their power
goal alone, all three listed in ``signoff/pending``. Coverage, mutants (28 of
30 and 19 of 20 at 1.2 GHz, 27 of 30 and 18 or 19 of 20 on the derivative),
gatesim (24 of 24), equivalence, DRC on the drawn windows, LVS, IR drop
(0.86% at 1.2 GHz, 0.75% on the derivative) and the clocks check (slew
40.6 and 37.8 ps at TT) passed on every one of the five.

CI (``.ci/run`` with an empty HOME, 4 threads, a fresh clone of commit 8b414da
with the locked files beside it) passed 17 of 17 steps in 18 minutes 50
seconds after this run.

Layout pictures
---------------

``41-layout-shimla_me.png``, ``41-layout-shimla_me_1200.png`` and
``41-layout-shimla_me_4lane.png`` show each variant's handed-off layout (the
grades' packet layouts and the derivative's leakage recovery layout), without
wires and in sixteen colours. They were made by ``scripts/layout_image.tcl``
at 1,200 pixels and ``scripts/png_palette.py``, as ``make layout-image`` makes
the README's picture.

Not run
-------

Antenna checks, timing inside the SoC, dynamic IR drop,
electromigration and test patterns beyond scan shift were not run.
