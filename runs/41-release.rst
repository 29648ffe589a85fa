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

    shimla_me_1200          24 passed, none failed, still running: mutants, gatesim, drc, goals, record and the rest
    shimla_me_1200-eco      25 passed, none failed, still running: as the block
    shimla_me_1200-packet   26 passed; failed: slack (hold at FF, -0.26 ps, func and shift); still running: the rest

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

    shimla_me_4lane         24 passed, none failed yet; goals will fail on cell_power_mw 11.425 (at most 11)
    shimla_me_4lane-eco     27 passed, none failed yet; goals will fail on cell_power_mw 11.327 (at most 11)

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

State at this record
--------------------

The five sign-offs were still running when this record was written, at
2 hours 10 minutes for the first two and 1 hour for the restarted packet run,
with mutants, gatesim, DRC and the checks that follow them outstanding. The
figures above that sign-off gives (power, slack, routing, placement) come from
the record runs on the same layouts, whose checks passed except the packet
layout's hold and the derivative's goals, and from the finished checks of the
release runs. The final verdicts were not in when this was committed.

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

CI was not run on commit b4a60f3 before this record; the last CI run passed
on commit 5125034. Antenna checks, timing inside the SoC, dynamic IR drop,
electromigration and test patterns beyond scan shift were not run.
