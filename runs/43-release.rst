43 Release 1.7
===============

Release 1.7 lays out both grades and the derivative again after the ingress
reset mend (run 42). Every layout was built at 8 threads from the RTL by
``make signoff THREADS=8 SIGNOFF_JOBS=3`` in the working build, on a new
machine with an empty build folder, from commit 18124ae's build inputs, and
sign-off ran with the release bars on all eight configurations. This release
run was not made in a clean checkout. The figures of the records (run 42)
were matched on every configuration.

The 1.2 GHz grade's packet layout
---------------------------------

With commit 18124ae's packet ECO, sign-off failed the 1.2 GHz grade's packet
layout on two checks::

    SIGNOFF FAIL shimla_me_1200-packet (not signed off): 28 passed; failed: equiv, rtl
    fail registers: 8 of 8613 registers' next states differ from the synthesised netlist:
      u_layer2.prep_second, u_layer2.prep_state[0], u_layer2.prep_state[2],
      u_layer2.queue_count[0], u_layer2.queue_count[1] and 3 more

and the packet gate simulation failed all seven runs on the final netlist
while passing them on the synthesized one. The ECO's walk from the row-end
register had gone through ``rebuffer608``, a repair inverter, and masked its
input. That inverter feeds only ``u_layer2._12026_``, a NAND2 whose output
drives both the row-end register's cone and ``u_layer2._12030_``, which feeds
the line queue's control, so the mask changed those registers too. Run 42's
record runs ran only the groups that give the recorded figures, without the
equivalence checks, so they did not show it.

Commit 66c2ea0 stops the walk at every copy of ``prep_second`` and copies a
row-end gate whose output reaches other registers: a spare NAND2 of the
layer 2 group takes the gate's inputs and the row-end cone's load, and a
second spare NAND2 masks its ``prep_second`` input. The 1.0 GHz grade's
edits are byte for byte as before (same ``packet_open.def``), and its packet
GDS rebuilt with the new script equals the signed-off one shape for shape.
The 1.2 GHz packet ECO ran again on the same leakage recovery layout and
uses 13 spare cells and 28 nets::

    SIGNOFF PASS shimla_me_1200-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its equivalence checks prove all 8,613 registers, and the packet gate
simulation passes 14 of 14 runs. The copy's input ``u_layer2._02692_`` is
driven by an AND2 19 um from the spare group and lies on the line queue's
path from ``queue_read_pointer[1]`` to ``queue_count[2]``, whose setup slack
at SS is now +13.5 ps, the layout's worst (+23.6 ps on the leakage recovery
layout). The packet views' port arcs agree with the leakage recovery views
within 0.5 ps and their LEF holds the same statements, but the minimum clock
period at SS is 830.7 ps against 813.0 ps in both modes, so ``make
views-compare`` fails::

    liberty compare: shimla_me_1200_func_SS.lib FAIL, 2 differences, ...
      largest difference 17.68164 ps at cell shimla_me, pin clk, arc clk minimum_period
    liberty compare: FAIL, 2 of 6 model pairs differ or cannot be read, 4 differences

This stays open. Taking the copy's input from a copy of ``_02692_`` off that
path, or from its inverse with the matching gate, was not tried in this run.

The floorplan check
-------------------

The floorplan check failed on both grades' packet layouts: it reported chain
2 (1.0 GHz) and chain 3 (1.2 GHz) as not reaching their ``scan_out``, where
the scan check shifted through all 8 chains. The input buffer of those scan
inputs is an HB1xp67 hold cell, through which the check did not trace.
Commit af9de37 traces hold cells too, and the check then passes on both
packet layouts with chains of 1,077 flops in five and 1,076 in three.

Sign-off
--------

::

    SIGNOFF PASS shimla_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL shimla_me_4lane (not signed off): 28 passed; failed: goals; ...
    SIGNOFF FAIL shimla_me_4lane-eco (not signed off): 29 passed; failed: goals; ...

The derivative fails on its power goal alone, 11.524 and 11.419 mW against
11.0 mW, which stands in ``tb/pending``. Every other figure met its limit.

=========================  ==========  ==========  =========  ========  ==========
Configuration              Setup, SS   Hold        Power      Cells     Record
=========================  ==========  ==========  =========  ========  ==========
``shimla_me``              +44.7 ps    +10.6 ps    15.559 mW  36,466    18 of 18
``shimla_me-eco``          +24.6 ps    +10.6 ps    15.408 mW  36,466    18 of 18
``shimla_me-packet``       +24.6 ps    +9.9 ps     15.408 mW  36,641    18 of 18
``shimla_me_1200``         +31.5 ps    +10.9 ps    19.578 mW  37,959    18 of 18
``shimla_me_1200-eco``     +23.6 ps    +10.9 ps    19.394 mW  37,959    18 of 18
``shimla_me_1200-packet``  +13.5 ps    +10.9 ps    19.394 mW  38,125    18 of 18
``shimla_me_4lane``        +53.4 ps    +12.3 ps    11.524 mW  29,168    18 of 18
``shimla_me_4lane-eco``    +22.9 ps    +12.3 ps    11.419 mW  29,168    18 of 18
=========================  ==========  ==========  =========  ========  ==========

Power is the standard cells' power on the workload at TT, and the cells are
those of the synthesized netlist that sign-off counts.

The project's checks
--------------------

On every layout the clock report passed (worst unit 26.7 ps at 1.0 GHz in a
window buffer bank, 26.2 ps at 1.2 GHz and 25.4 ps on the derivative, both in
the ingress; insertion at SS 365.2 to 411.1, 343.0 to 388.5 and 237.3 to
311.1 ps), the scan check shifted through all 8 chains with no wrong bit, the
four-state check found no unknown control output in 200 cycles, and the Vt
shares passed (handed off RVT 94.2%, 88.1% and 95.5%, SLVT 0.0%). The
floorplan check passed on every layout with commit af9de37's check. The
derivative's lane check passed 21 of 21 runs on its copy at 4 lanes, and its
extra runs passed on both of its netlists in four states (18 of 18). The
views check and the views timing passed on all three hand-off views, and the
1.0 GHz grade's views compare passed within 0.04 ps with a LEF equal to its
leakage recovery views'. ``make lef-compare`` passed on the grades' final
views, with 190 signal and 2 supply pins in agreement.

CI
--

``.ci/run`` passed 17 of 17 steps in 18 min 46 s at 4 threads with an empty
HOME, in a fresh clone of commit af9de37 with the locked limits beside it.

Layout pictures
---------------

``43-layout-shimla_me.png``, ``43-layout-shimla_me_1200.png`` and
``43-layout-shimla_me_4lane.png`` show each hand-off layout without wires,
from ``make layout-image`` on the packet layouts and the derivative's leakage
recovery layout.
