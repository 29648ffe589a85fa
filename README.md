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

This is release 1.2, built from commit 3631af9 (run 25 in `runs/`), the
second power release of the block of release 1.0 (tag `v1.0`; release 1.1 is
tag `v1.1`). Later commits up to the tag `v1.2` change only the documents and
the run records.

![layout](doc/layout.png)

The strip is 312.12 um by 78.03 um, an outline frozen at RTL freeze
(`flow/shimla_me.outline`). From west to east it holds layer 2 with its line
buffer, banks 0 and 1 across lanes 0 and 1, the ingress, sequencer and layer 1
with the three weight memories in one column, and banks 2 to 5 across lanes 2
to 5.

The block is built with 6 correlation lanes and ten memories (six reference
banks, three layer-1 weight memories and the layer-2 line buffer). The
requirements name seven memories and plan 4 lanes. The plan's sizing rule set
the lane count to 6, because the first synthesis counted 28,806 cells at 4
lanes (run 02) and the first at 6 lanes 37,005 (run 04) against the planned
50,000 (design plan, Sizing). At 6 lanes layer 1 needs a third weight memory,
and a vector takes 28 cycles instead of 42.

## Status

The block is signed off. In a clean checkout of commit 3631af9,
`make -k signoff` with the release bars rebuilt the block to GDS and gave
SIGNOFF PASS for the block (29 checks passed) and for its leakage recovery
ECO (30 checks passed), each matching every recorded figure (18 of 18). Every
one of the project's own checks passed on both layouts, the hand-off views
passed their checks, and the make target ended with status 0 (run 25). The
power goal is met, and nothing stands in `signoff/pending`.

Release 1.2 cut the standard-cell power on the workload at TT from 17.38 to
16.03 mW on the block and from 17.28 to 15.91 mW on the handed-off ECO
layout, which meets the goal of at most 16.5 mW. A breakdown of release 1.1's
power by unit and class (`make power-breakdown`) named the causes. Layer 1
now keeps the three products of a channel as one carry-save pair, without a
stage of product sums. Each lane pair's register holds the whole current
pixel for a vector instead of a half that changed every cycle. The clock tree
is planned below a trunk from the floorplan and built once, and it came out
within 0.8% in buffers and 0.1% in clock power on a placement with the spare
cells moved (run 24). The scan chains are stitched by clock gate, which took
the hold buffers on scan hops from 1,438 to 86 (design plan, Power and Clock
tree sizes).

After leakage recovery, which is the layout handed off, 94.7% of the
41,971 standard cells are RVT, 5.2% LVT and 0.0% SLVT (80.9%, 19.0% and
0.0% before recovery).

## Targets and results

Every figure comes from run 25, the release run of commit 3631af9:
`make -k signoff` with `--release` in a clean checkout, which rebuilt the
block to GDS, signed off the block and the leakage recovery ECO on its routed
database, ran the project's own checks on both, built and checked the hand-off
views, and matched every figure of the record that clean checkouts of commits
9924228 (block) and a3ec5f1 (ECO) had written.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | 3631af9, run 25 |
| Sign-off verdict, leakage recovery ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | 3631af9, run 25 |
| Standard-cell power on the workload at TT (goal) | at most 16.5 mW | 16.03 mW, then 15.91 mW after the ECO | 3631af9, run 25 |
| Memories' power by their Liberty model | reported | 28.43 mW (estimate) | 3631af9, run 25 |
| Memories' allowance in the IR analysis | 4 mW and 2 mW a memory | 34.0 mW, for the IR drop only | 3631af9, run 25 |
| Outline | 24,354 to 24,355 um2, 4:1 | 312.12 um x 78.03 um, 24,355 um2 by sign-off | 3631af9, run 25 |
| Throughput | at most 42 cycles per vector | 28.00 | 3631af9, run 25, bench `test=workload` |
| Testbench, RTL and netlists | 12 runs pass | 12 of 12, gatesim 24 of 24 | 3631af9, run 25 |
| Coverage | 90% of lines and branches | 99.2% and 98.1% | 3631af9, run 25 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | 3631af9, run 25 |
| Netlist against the RTL | every compare point | 8,614 of 8,614 registers' next states proved | 3631af9, run 25 |
| Setup slack at SS, func and shift | at least 0 | +36.5 ps, +23.5 ps after the ECO | 3631af9, run 25 |
| Hold slack at SS and FF, func and shift | at least 0 | +11.2 ps, +11.2 ps after the ECO | 3631af9, run 25 |
| Clock insertion at SS | at most 450 ps | 357 to 400 ps by the clock report | 3631af9, run 25 |
| Port registers about the mean arrival | within 30 ps | -5.9 to +5.9 ps | 3631af9, run 25 |
| Skew within a unit (plan) | at most 30 ps | 25.4 ps (layer 2) | 3631af9, run 25 |
| Clock slew at the registers, TT | at most 60 ps | 49.8 ps | 3631af9, run 25 |
| Flops behind a clock gate | at least 90% | 95.2% | 3631af9, run 25 |
| Static IR drop, block share | at most 1% per rail | 0.88% VDD, 0.88% VSS | 3631af9, run 25 |
| SLVT share | at most 20% at closure, 25% after recovery | 0.0% (7 cells), then 0.0% | 3631af9, run 25 |
| RVT share after recovery | at least 35% | 80.9%, then 94.7% | 3631af9, run 25 |
| Leakage at TT, 25 C, standard cells | reported | 11.6 uW, then 8.1 uW | 3631af9, run 25 |
| Leakage at TT, 25 C, decap | reported | 0.28 uW, 67.1 pF in 28,220 cells (estimate) | 3631af9, run 25 |
| Utilization at the floorplan | 54% when the outline was frozen | 52.7% | 3631af9, run 25 |
| Scan | 8 chains within one flop | 6 of 1,077 and 2 of 1,076 flops, each shifted through | 3631af9, run 25 |
| Spare cells | a planned set in every unit | 243 cells, 28.3 um2, in 9 groups | 3631af9, run 25 |
| Hand-off views | every port at its frozen place, budgets met in both modes | views check and views timing pass for the six models | 3631af9, run 25 |
| DRC, LVS, routing | no violation | no violation, and 21,851 markers in rules that stock blocks break not judged | 3631af9, run 25 |

Sign-off's `power_mw` (78.5 mW) is not the block's power: it adds the
requirements' IR allowance for each memory (34.0 mW) to the memories' own
Liberty power (28.43 mW) and the standard cells (16.03 mW). The memories'
Liberty charges every clock edge, read or idle, so their figure is an
estimate, as are their leakage (1.29 mW at TT, 25 C) and timing, which come
from typical-only views. The decap figures come from the kit's transistor
netlists without layout parasitics and are estimates too. The IR figure
rests on an M8 pitch of at most 18 um over the macro, which the integration
notes (Power) state as a condition for the SoC.

## What was run and what is open

Run 25 ran the whole sign-off of the block and of the ECO (testbench on the
RTL and both netlists, coverage, mutants, equivalence, crossings, timing in
both modes at SS, TT and FF with extracted parasitics, electrical limits,
placement, routing, power grid, static IR drop, power, DRC and LVS), then the
project's own checks (clock report, scan shift through all 8 chains,
four-state simulation and decap report on both layouts, Vt shares before and
after recovery, and the floorplan check on the block's placement), and the
hand-off views with their checks. `.ci/run`, which runs `make ci`, passed in fresh
clones of 931f923 (6 min 56 s) and of 1ec6fc8 (5 min 13 s). `scripts/lanes_check.sh` ran every
testbench run at 4, 5 and 6 lanes on the RTL of commits d9986a1 and 57af842,
and the bench of run 25 ran them at 6 on the release RTL.

Some checks ran in part, as sign-off's notes state. DRC ran the kit's deck on
52 of the die's 256 windows, drawn by sign-off, and 21,851 markers in 12 rules
that stock blocks also break were not judged. LVS traced the GDS's metal and
vias to the cells' pins, because the kit has no LVS deck, and the memories
were taken as their LEF pins. The memories' timing, power and IR share rest on
their typical-only views. Not run at all: antenna checks (the kit has no
antenna rules), timing of the macro inside the SoC
(flat or with the models), dynamic IR drop and electromigration, and any test
pattern generation beyond the scan shift check.

Known weaknesses:

- Three mutants survive (run 25), and the verification plan (Known
  weaknesses) explains why no cycle-level run at the ports can see them.
- The comparisons of the netlists with the RTL hold `scan_en` at 0 and leave
  the scan outputs out. The scan path is covered by the scan shift check.
- The reset value of layer 1's bias register carries the excess of a
  vector's product rows. The testbench run that checks it, `+test=reset_bias`,
  is an extra bench of the sign-off configuration, because `design.json`
  already holds twelve runs. Sign-off's bench check does not make it, and at a
  release only `scripts/lanes_check.sh` does (design review R37).
- Sign-off's frozen check calls a cell swapped from SLVT to RVT or LVT
  removed, and fails every flop after it, although the swap changes only the
  cell's master and the check's own figures count no cell removed (run 27).
  The leakage recovery therefore leaves SLVT cells as they are. Neither grade
  needs it, since the 1.0 GHz grade closes with 7 SLVT cells and the 1.2 GHz
  grade with none.
- Layer 2's clock spread (25.4 ps against 30 ps) is the planned tree's
  tightest, and on release 1.1's netlist the same tree missed it by 6.3 ps
  (run 24).

The hand-off views (GDS, LEF, Liberty for each mode at SS, TT and FF, netlist,
SPEF, SDC and pin order) are built by `make views` into `build/views` and are
not committed. The integration notes give the data sheet and the port timing
that the SoC needs.

## Documents

- `doc/plan.rst`: the design plan, with sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports, enough to verify from.
- `doc/units.rst`: the boundaries between the units.
- `doc/verification.rst`: the model, the cases and the testbench runs.
- `doc/design_review.rst`: the plan review's findings and what covers each.
- `doc/integration.rst`: the data sheet, and what the SoC needs to place,
  supply and time the macro.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, the ASAP7 PDK at `$PDK_ROOT` (its
transistor netlists and compact model), OpenROAD and KLayout, Verilator,
ngspice with OSDI support, Python 3.11, and the synthesis, layout, simulation
and equivalence tools that `tools/` names. `tools/README.rst` gives their
versions and which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, testbench, coverage and mutants, the flow to placement, equivalence of the placed netlist with the RTL, and the early sign-off, then the 1.2 GHz grade's lock check, flow to placement and early sign-off. Each step prints its time. |
| `make signoff` | for each grade, rebuilds the block to GDS, signs off the block and the leakage recovery ECO with the release bars, runs the project's own checks on both, and builds and checks the hand-off views. It then compares the two grades' LEFs (`make lef-compare`). A grade that fails does not stop the other, and the target fails if either grade or the comparison fails. |
| `make power-breakdown SIGNOFF_OUT=DIR` | the standard-cell power on the workload by unit and class, each clock gate's open share and the free-running registers, from a sign-off run's power check in DIR |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one stage of the flow each, redone only when its inputs change |
| `make views` | the hand-off views from the ECO's layout, with their checks |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |
| `scripts/lanes_check.sh` | runs every testbench run at 4, 5 and 6 lanes |

`build/` holds every result. A clean checkout rebuilds everything from its
committed files.
