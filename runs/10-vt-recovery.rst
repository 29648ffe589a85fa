10 Leakage recovery ECO
=======================

``make eco-signoff SIGNOFF_ARGS=--record`` at commit d325430. The ECO script
``eco/vt_recovery.tcl`` reads the routed block, takes the parasitics that
``flow/extract.tcl`` extracted from it with the platform's rules, and swaps
LVT and SLVT cells toward RVT, most setup slack first. Clock buffers and clock
gates stay as they are. Each swap is timed at once against every path through
the cell, with SS for setup and FF for hold in one session, and is kept only
where the cell keeps 20 ps of setup, its hold stays at 10 ps or at what it had,
and its output edge stays within the cells' 320 ps input limit or at what it
was. An SLVT cell that cannot take RVT tries LVT. The shift mode is then
checked in the same session. The swaps keep every footprint and pin, so the
ECO writes a new DEF, netlist and GDS with the base's wires. It took under a
minute, and the GDS merge four.

Runs
----

The first run was made on the layout that run 09 signed off. It swapped 5,277
of 6,019 candidates and passed the whole sign-off with 23.4 ps of setup at SS
and 9.8 ps of hold at FF. Its electrical check passed, yet the slow corner's
report showed a 532 ps edge from a swapped NAND2xp33 into the enable of a
weight memory (369 ps before), which the memories' pins do not limit. The
slew bound above was added for that. It refused one more swap.

The layout was then rebuilt from the RTL of commit 8695c6a, whose filled
tables changed synthesis, and the ECO ran on that new base. Swaps that each
kept 20 ps on their own paths slowed the paths beside them through their
loads and edges, and func setup came out at 19.0 ps, so the script stopped.
It now undoes every swap on a path left under the margin, which took 5 swaps
back::

    vt recovery: base func setup 34.6 ps, hold 10.4 ps, setup tns 0.0 ps, hold tns 0.0 ps
    vt recovery: 4827 candidates off the clock network
    vt recovery: 5 swaps undone on paths under the margin
    vt recovery: L to R, 2157 cells
    vt recovery: SL to R, 1187 cells
    vt recovery: SL to L, 188 cells
    vt recovery: 1295 candidates keep their threshold voltage
    vt recovery: func setup 20.0 ps, hold 10.3 ps, setup tns 0.0 ps, hold tns 0.0 ps
    vt recovery: shift setup 5581.0 ps, hold 10.3 ps, setup tns 0.0 ps, hold tns 0.0 ps
    vt targets: RVT 95.2% from 87.7%, LVT 3.6% from 8.0%, SLVT 1.2% from 4.3%
    vt targets: PASS

Sign-off
--------

::

    FAIL  electrical   11 of 13 items passed, 172 s
            fail slew/func/SS: 27 pins over; worst u_refbuf.g_bank[0].u_data_gate.u_icg/SE 0.3976 ns (at most 0.32), load_slew6418/A 0.3948 ns (at most 0.32)
            fail slew/shift/SS: 27 pins over; worst u_refbuf.g_bank[0].u_data_gate.u_icg/SE 0.3976 ns (at most 0.32), load_slew6418/A 0.3948 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 177 s
    PASS  frozen       20 of 20 items passed, 188 s
    PASS  drc          3 of 3 items passed, 789 s
    figures: ... cell_area_um2=7385.1 power_mw=81.71 setup_slack_ns=0.024403 hold_slack_ns=0.009955
    SIGNOFF FAIL shimla_me-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

    clock report: FAIL skew in u_ingress of 34.8 ps is over 30 ps
    clock report: FAIL skew in u_layer1 of 47.6 ps is over 30 ps
    scan check: chain 7, 1252 flops, inverted 0, 258 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output

Both failures belong to the rebuilt base, and the ECO leaves them as they
were. The slow edges are on the ``scan_en`` tree, behind ``rebuffer424`` (a
BUFx2 in RVT, not a candidate), with the same 27 pins and slews on the base
and the ECO. The ECO's own electrical check did not see them, because both
modes hold ``scan_en`` constant. The clock report gives the same skew on the
base and the ECO from the same parasitics (47.4 ps in layer 1, 37.1 ps in the
ingress), and frozen found no change to the clock tree. Both stand in
``signoff/pending`` under ``shimla_me-eco``. Frozen held ports, pins, pin
order, outline, placement, logic, the clock tree and the wires and vias of M1
to M7 to the base, with 3,532 cells resized and none added, moved or
rerouted.

Figures
-------

===========================================  ==============  ==============
Item                                         Base            ECO
===========================================  ==============  ==============
Cells (no fill, tap or decap)                44,462          44,462
RVT                                          87.7%           95.2%
LVT                                          8.0%            3.6%
SLVT                                         4.3%            1.2%
Standard-cell leakage at TT, 25 C            20.5 uW         13.0 uW
Setup at SS, func (ECO session)              +34.6 ps        +20.0 ps
Hold at FF (ECO session)                     +10.4 ps        +10.3 ps
Setup at SS, func (sign-off)                 not run         +24.4 ps
Hold at FF, func and shift (sign-off)        not run         +10.0 ps
Power on the workload at TT (sign-off)       not run         81.71 mW
===========================================  ==============  ==============

The first run, on the layout of run 09, went from RVT 84.6%, LVT 6.9% and
SLVT 8.4% to 95.8%, 2.8% and 1.4%, and from 39.9 to 14.6 uW of standard-cell
leakage, with sign-off's workload power from 82.53 to 82.21 mW. The
memories' leakage in the kit's typical view, 1.29 mW, is the same in every
case.

What was not checked
--------------------

The rebuilt base had no whole sign-off of its own, so its sign-off figures
are missing from the table. Sign-off read 4.4 ps more setup slack on the ECO
than the ECO's session did (13.6 ps more on the layout of run 09), so the
session's margin errs on the safe side. Paths through the memories rest on
their typical views, and the leakage is the kit's typical figure at TT,
25 C.
