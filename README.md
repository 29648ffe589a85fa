# SHIMLA-ME

SHIMLA-ME is the cost-volume motion estimator of a 4K frame-rate converter,
built as an ASAP7 hard macro for 1.0 GHz at SS (0.63 V, 100 C). For every
pixel of a one-eighth resolution feature map it correlates the 16-channel
INT8 current feature with the 81 reference features of a window of plus or
minus 4 pixels, and decodes the 81 costs through a 1x1 and a 3x3 convolution
into one flow vector of two signed 16-bit components in 1/16-pixel units.
Features arrive on a 128-bit AXI4-Stream on the north edge and flow vectors
leave on a 32-bit AXI4-Stream on the south edge. The SoC places two copies,
one for forward and one for backward flow.

![layout](doc/layout.png)

The strip is 312.12 um by 78.03 um. From west to east it holds layer 2 with
its line buffer, banks 0 and 1 across lanes 0 and 1, the ingress, sequencer
and layer 1 with the three weight memories in one column, and banks 2 to 5
across lanes 2 to 5.

The block is built with 6 correlation lanes and ten memories (six reference
banks, three layer-1 weight memories and the layer-2 line buffer). The
requirements name seven memories and plan 4 lanes. The plan's sizing rule set
the lane count to 6, because the first synthesis counted 28,806 cells at 4
lanes and 36,876 at 6 against the planned 50,000 (``doc/plan.rst``, Sizing). At
6 lanes layer 1 needs a third weight memory, and a vector takes 28 cycles
instead of 42.

Both the block and its leakage recovery ECO give SIGNOFF PASS, and every one
of the project's own checks passes (run 16 in ``runs/``).

## Targets and results

Every figure comes from ``make signoff`` in a clean checkout of commit
53e1e09, recorded in ``runs/`` as run 16, which covers the block's own layout
and the leakage recovery ECO on its routed database.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 53e1e09, run 16 |
| Sign-off verdict, leakage recovery ECO | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 53e1e09, run 16 |
| Throughput | at most 42 cycles per vector | 28.00 | 53e1e09, run 16, bench `test=workload` |
| Testbench, RTL and netlists | 12 runs pass | 12 of 12, gatesim 24 of 24 | 53e1e09, run 16 |
| Coverage | 90% of lines and branches | 99.2% and 98.0% | 53e1e09, run 16 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | 53e1e09, run 16 |
| Setup slack at SS, func and shift | at least 0 | +13.4 ps, +13.0 ps after the ECO | 53e1e09, run 16 |
| Hold slack at SS and FF, func and shift | at least 0 | +12.5 ps (FF), +13.2 ps after the ECO | 53e1e09, run 16 |
| Clock insertion at SS | at most 450 ps | 366 ps mean, 377 to 399 ps by the clock report | 53e1e09, run 16 |
| Port registers about the mean arrival | within 30 ps | -5.9 to +9.3 ps | 53e1e09, run 16 |
| Skew within a unit (plan) | at most 30 ps | 16.4 ps (ingress) | 53e1e09, run 16 |
| Flops behind a clock gate | at least 90% | 95.6% | 53e1e09, run 16 |
| Static IR drop, block share | at most 1% per rail | 0.87% VDD, 0.88% VSS | 53e1e09, run 16 |
| SLVT share | at most 20% at closure, 25% after recovery | 5.9%, then 1.3% | 53e1e09, run 16 |
| RVT share after recovery | at least 35% | 88.0%, then 95.4% | 53e1e09, run 16 |
| Leakage at TT, 25 C, standard cells | reported | 26.3 uW, then 13.3 uW | 53e1e09, run 16 |
| Utilization at the floorplan | 54% | 54.5% | 53e1e09, run 16 |
| Scan | 8 chains within one flop | 7 of 1,253 and 1 of 1,252 flops, each shifted through | 53e1e09, run 16 |
| DRC, LVS, routing | no violation | none judged | 53e1e09, run 16 |

The memories' leakage (1.29 mW at TT, 25 C), power and timing come from their
typical-only views and are estimates. The IR figure rests on an M8 pitch of
at most 18 um over the macro, which ``doc/integration.rst`` states as a
condition for the SoC.

## What is open

- Three mutants survive, and ``doc/verification.rst`` explains why no test at
  the ports can reach them.
- Sign-off's comparison of the final netlist with the RTL (its rtl check)
  settles 402 of 30,852 compare points, all in layer 2's restructured
  products, by random runs of 20,000 cycles rather than by proof. Its equiv
  check proves the final netlist equal to the synthesized one in full, and the
  equivalence step of ``make ci`` proves the placed netlist equal to the RTL in
  full.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
and pin order) are built by ``make views`` into ``build/views``.

## Documents

- `doc/plan.rst`: the design plan, with sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports, enough to verify from.
- `doc/units.rst`: the boundaries between the units.
- `doc/verification.rst`: the model, the cases and the testbench runs.
- `doc/design_review.rst`: the plan review's findings and what covers each.
- `doc/integration.rst`: what the SoC needs to place, supply and time the macro.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD and KLayout, Verilator,
Python 3, and the synthesis, layout, simulation and equivalence tools that
`tools/` names. `tools/README.rst` gives their versions and which tool runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, testbench, coverage and mutants, the flow to placement, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make signoff` | rebuilds the block to GDS, runs the whole sign-off and the project's own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one stage of the flow each, redone only when its inputs change |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |
| `scripts/lanes_check.sh` | runs every testbench run at 4, 5 and 6 lanes |

`build/` holds every result. A clean checkout rebuilds everything from its
committed files.
