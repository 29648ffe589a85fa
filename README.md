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

This is release 1.0, built from commit a2c3cbb (run 17 in `runs/`). Later
commits up to the tag `v1.0` change only the documents and the run records.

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

The block and its leakage recovery ECO both give SIGNOFF PASS under the
release bars, and every one of the project's own checks passes, in a clean
checkout of commit a2c3cbb (run 17). The hand-off views were built from the
ECO's layout and passed their checks. The block is signed off.

After leakage recovery, which is the layout handed off, 94.7% of the 43,351
standard cells are RVT, 3.6% LVT and 1.7% SLVT (84.4%, 7.8% and 7.8% before
recovery).

## Targets and results

Every figure comes from `make signoff` in a clean checkout of commit
a2c3cbb, recorded in `runs/` as run 17. That run rebuilt the block to GDS,
signed off the block and the leakage recovery ECO on its routed database with
`--release`, ran the project's own checks on both, and built and checked the
hand-off views.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks | a2c3cbb, run 17 |
| Sign-off verdict, leakage recovery ECO | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks | a2c3cbb, run 17 |
| Outline | 24,354 to 24,355 um2, 4:1 | 312.12 um x 78.03 um, 24,355 um2 by sign-off | a2c3cbb, run 17 |
| Throughput | at most 42 cycles per vector | 28.00 | a2c3cbb, run 17, bench `test=workload` |
| Testbench, RTL and netlists | 12 runs pass | 12 of 12, gatesim 24 of 24 | a2c3cbb, run 17 |
| Coverage | 90% of lines and branches | 99.2% and 98.0% | a2c3cbb, run 17 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | a2c3cbb, run 17 |
| Setup slack at SS, func and shift | at least 0 | +11.0 ps, +11.8 ps after the ECO | a2c3cbb, run 17 |
| Hold slack at SS and FF, func and shift | at least 0 | +9.3 ps, +9.3 ps after the ECO | a2c3cbb, run 17 |
| Clock insertion at SS | at most 450 ps | 311 to 338 ps by the clock report | a2c3cbb, run 17 |
| Port registers about the mean arrival | within 30 ps | -13.5 to +10.4 ps | a2c3cbb, run 17 |
| Skew within a unit (plan) | at most 30 ps | 25.3 ps (ingress) | a2c3cbb, run 17 |
| Flops behind a clock gate | at least 90% | 95.6% | a2c3cbb, run 17 |
| Static IR drop, block share | at most 1% per rail | 0.88% VDD, 0.89% VSS | a2c3cbb, run 17 |
| SLVT share | at most 20% at closure, 25% after recovery | 7.8%, then 1.7% | a2c3cbb, run 17 |
| RVT share after recovery | at least 35% | 84.4%, then 94.7% | a2c3cbb, run 17 |
| Leakage at TT, 25 C, standard cells | reported | 33.2 uW, then 14.7 uW | a2c3cbb, run 17 |
| Leakage at TT, 25 C, decap | reported | 0.27 uW, 63.7 pF in 28,876 cells (estimate) | a2c3cbb, run 17 |
| Power on the workload at TT | reported | 81.9 mW, then 81.7 mW (estimate) | a2c3cbb, run 17 |
| Utilization at the floorplan | 54% | 54.5% | a2c3cbb, run 17 |
| Scan | 8 chains within one flop | 7 of 1,253 and 1 of 1,252 flops, each shifted through | a2c3cbb, run 17 |
| Hand-off views | every port at its frozen place, budgets met | views check and views timing pass | a2c3cbb, run 17 |
| DRC, LVS, routing | no violation | no violation, and 22,450 markers in rules that stock blocks break not judged | a2c3cbb, run 17 |

The memories' leakage (1.29 mW at TT, 25 C), power and timing come from their
typical-only views and are estimates, and so are the decap figures, which come
from the kit's transistor netlists without layout parasitics. The IR figure
rests on an M8 pitch of at most 18 um over the macro, which the integration
notes (Power) state as a condition for the SoC.

## What was run and what is open

Run 17 ran the whole sign-off of the block and of the ECO (testbench on the
RTL and both netlists, coverage, mutants, equivalence, crossings, timing in
both modes at SS, TT and FF with extracted parasitics, electrical limits,
placement, routing, power grid, static IR drop, DRC and LVS), then the
project's own checks (clock report, scan shift through all 8 chains,
four-state simulation and decap report on both layouts, Vt shares before and
after recovery, and the floorplan check on the block's placement), and the
hand-off views with their checks. `make ci` passed in a fresh clone of
68a7837, whose build inputs are those of a2c3cbb (run 17's record).
`scripts/lanes_check.sh` ran every testbench run at 4, 5 and 6 lanes on the
release RTL (run 17's record).

Some checks ran in part, as sign-off's notes state. DRC ran the kit's deck on
52 of the die's 256 windows, drawn by sign-off, and 22,450 markers in 12 rules
that stock blocks also break were not judged. LVS traced the GDS's metal and
vias to the cells' pins, because the kit has no LVS deck, and the memories
were taken as their LEF pins. The memories' timing, power and IR share rest on
their typical-only views. Not run at all: antenna checks (the kit has no
antenna rules), timing of the macro inside the SoC
(flat or with the models), dynamic IR drop and electromigration, and any test
pattern generation beyond the scan shift check.

These items stay open:

- Three mutants survive (run 17), and the verification plan (Known
  weaknesses) explains why no cycle-level run at the ports can see them.
- Sign-off's comparison of the final netlist with the RTL (its rtl check)
  settles 402 of 30,852 compare points, all in layer 2's restructured
  products, by random runs of 20,000 cycles rather than by proof. Its equiv
  check proves the final netlist equal to the synthesized one, and the
  equivalence step of `make ci` proves the placed netlist equal to the RTL,
  both with `scan_en` at 0 and the scan outputs left out.
- The Liberty models hold the functional mode only. The scan shift mode is
  timed by sign-off at the block and not by the models.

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
| `make ci` | the test command: model checks, testbench, coverage and mutants, the flow to placement, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make signoff` | rebuilds the block to GDS, signs off the block and the leakage recovery ECO with the release bars, runs the project's own checks on both, and builds and checks the hand-off views |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one stage of the flow each, redone only when its inputs change |
| `make views` | the hand-off views from the ECO's layout, with their checks |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |
| `scripts/lanes_check.sh` | runs every testbench run at 4, 5 and 6 lanes |

`build/` holds every result. A clean checkout rebuilds everything from its
committed files.
