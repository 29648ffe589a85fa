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

This is release 1.1, built from commit 4381a7e (run 22 in `runs/`), a power
release of the block of release 1.0 (tag `v1.0`). Later commits up to the tag
`v1.1` change only the documents, the run records and the reasons given in the
pending list.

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

The block is not signed off. Sign-off of the block and of its leakage recovery
ECO passes every check but one in a clean checkout of commit 4381a7e (run
22): the goal of at most 16.5 mW of standard-cell power on the workload, which
stands open in `signoff/pending` with its best figure and cause. Every one of
the project's own checks passes, and the hand-off views were built from the
ECO's layout and passed their checks. The release run with `--release` on
commit cd09147, whose build inputs are those of 4381a7e, repeated every
figure and matched the record, and counts the open goal as a failure there
(SIGNOFF FAIL with 28 and 29 checks passed).

Release 1.1 cut the standard-cell power on the workload at TT from 19.52 to
17.38 mW on the block and from 19.30 to 17.28 mW on the handed-off ECO
layout. The block holds 1,219 fewer flops, the clock tree about 270 fewer
buffers, and timing repair no longer moves cells of paths that meet to LVT or
SLVT (design plan, Power). The same release times `scan_en` in the shift
mode, hands off a timing model for each mode and corner, proves every register
of the netlist equal to the RTL, and carries 243 spare cells.

After leakage recovery, which is the layout handed off, 95.0% of the
42,537 standard cells are RVT, 5.0% LVT and 0.0% SLVT (84.0%, 16.0% and
0.0% before recovery).

## Targets and results

Every figure comes from `make signoff` in a clean checkout of commit 4381a7e,
recorded in `runs/` as run 22. That run rebuilt the block to GDS, signed off
the block and the leakage recovery ECO on its routed database, ran the
project's own checks on both, and built and checked the hand-off views.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Sign-off verdict, block | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, the power goal open | 4381a7e, run 22 |
| Sign-off verdict, leakage recovery ECO | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, the power goal open | 4381a7e, run 22 |
| Standard-cell power on the workload at TT (goal) | at most 16.5 mW | 17.38 mW, then 17.28 mW after the ECO (open) | 4381a7e, run 22 |
| Memories' power by their Liberty model | reported | 28.38 mW (estimate) | 4381a7e, run 22 |
| Memories' allowance in the IR analysis | 4 mW and 2 mW a memory | 34.0 mW, for the IR drop only | 4381a7e, run 22 |
| Outline | 24,354 to 24,355 um2, 4:1 | 312.12 um x 78.03 um, 24,355 um2 by sign-off | 4381a7e, run 22 |
| Throughput | at most 42 cycles per vector | 28.00 | 4381a7e, run 22, bench `test=workload` |
| Testbench, RTL and netlists | 12 runs pass | 12 of 12, gatesim 24 of 24 | 4381a7e, run 22 |
| Coverage | 90% of lines and branches | 99.2% and 98.1% | 4381a7e, run 22 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | 4381a7e, run 22 |
| Netlist against the RTL | every compare point | 8,804 of 8,804 registers' next states proved | 4381a7e, run 22 |
| Setup slack at SS, func and shift | at least 0 | +29.3 ps, +24.8 ps after the ECO | 4381a7e, run 22 |
| Hold slack at SS and FF, func and shift | at least 0 | +9.6 ps, +9.6 ps after the ECO | 4381a7e, run 22 |
| Clock insertion at SS | at most 450 ps | 272 to 299 ps by the clock report | 4381a7e, run 22 |
| Port registers about the mean arrival | within 30 ps | -5.4 to +6.5 ps | 4381a7e, run 22 |
| Skew within a unit (plan) | at most 30 ps | 22.3 ps (layer 1) | 4381a7e, run 22 |
| Clock slew at the registers, TT | at most 60 ps | 38.4 ps | 4381a7e, run 22 |
| Flops behind a clock gate | at least 90% | 94.7% | 4381a7e, run 22 |
| Static IR drop, block share | at most 1% per rail | 0.88% VDD, 0.88% VSS | 4381a7e, run 22 |
| SLVT share | at most 20% at closure, 25% after recovery | 0.0%, then 0.0% | 4381a7e, run 22 |
| RVT share after recovery | at least 35% | 84.0%, then 95.0% | 4381a7e, run 22 |
| Leakage at TT, 25 C, standard cells | reported | 11.6 uW, then 8.6 uW | 4381a7e, run 22 |
| Leakage at TT, 25 C, decap | reported | 0.28 uW, 66.3 pF in 28,997 cells (estimate) | 4381a7e, run 22 |
| Utilization at the floorplan | 54% when the outline was frozen | 53.0% | 4381a7e, run 22 |
| Scan | 8 chains within one flop | 4 of 1,101 and 4 of 1,100 flops, each shifted through | 4381a7e, run 22 |
| Spare cells | a planned set in every unit | 243 cells, 28.3 um2, in 9 groups | 4381a7e, run 22 |
| Hand-off views | every port at its frozen place, budgets met in both modes | views check and views timing pass for the six models | 4381a7e, run 22 |
| DRC, LVS, routing | no violation | no violation, and 20,903 markers in rules that stock blocks break not judged | 4381a7e, run 22 |

Sign-off's `power_mw` (79.8 mW) is not the block's power: it adds the
requirements' IR allowance for each memory (34.0 mW) to the memories' own
Liberty power (28.38 mW) and the standard cells (17.38 mW). The memories'
Liberty charges every clock edge, read or idle, so their figure is an
estimate, as are their leakage (1.29 mW at TT, 25 C) and timing, which come
from typical-only views. The decap figures come from the kit's transistor
netlists without layout parasitics and are estimates too. The IR figure
rests on an M8 pitch of at most 18 um over the macro, which the integration
notes (Power) state as a condition for the SoC.

## What was run and what is open

Run 22 ran the whole sign-off of the block and of the ECO (testbench on the
RTL and both netlists, coverage, mutants, equivalence, crossings, timing in
both modes at SS, TT and FF with extracted parasitics, electrical limits,
placement, routing, power grid, static IR drop, power, DRC and LVS), then the
project's own checks (clock report, scan shift through all 8 chains,
four-state simulation and decap report on both layouts, Vt shares before and
after recovery, and the floorplan check on the block's placement), and the
hand-off views with their checks. The make target stops after the block's
sign-off while an item is open, so the ECO's sign-off and the views ran as
`make -k eco-signoff views` in the same checkout. `.ci/run`, which runs
`make ci`, passed in fresh clones of 4381a7e and of 8feeffe. `scripts/lanes_check.sh` ran
every testbench run at 4 and 5 lanes on the release RTL, and run 22 ran them
at 6.

Some checks ran in part, as sign-off's notes state. DRC ran the kit's deck on
52 of the die's 256 windows, drawn by sign-off, and 20,903 markers in 12 rules
that stock blocks also break were not judged. LVS traced the GDS's metal and
vias to the cells' pins, because the kit has no LVS deck, and the memories
were taken as their LEF pins. The memories' timing, power and IR share rest on
their typical-only views. Not run at all: antenna checks (the kit has no
antenna rules), timing of the macro inside the SoC
(flat or with the models), dynamic IR drop and electromigration, and any test
pattern generation beyond the scan shift check.

These items stay open:

- The power goal of at most 16.5 mW of standard-cell power on the workload
  at TT, on the block (17.38 mW) and on the ECO's layout (17.28 mW). The
  builds of runs 20 and 21 gave 16.64 to 18.12 mW, because the clock tree,
  the repair and the SLVT share change with the placement by 0.4 to 0.8 mW,
  and the layers' products written for a full proof cost 0.18 mW more than
  plain multiplies (design plan, Power; runs 18 to 22).
- Three mutants survive (run 22), and the verification plan (Known
  weaknesses) explains why no cycle-level run at the ports can see them.
- The comparisons of the netlists with the RTL hold `scan_en` at 0 and leave
  the scan outputs out. The scan path is covered by the scan shift check.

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
| `make signoff` | rebuilds the block to GDS, signs off the block and the leakage recovery ECO with the release bars, runs the project's own checks on both, and builds and checks the hand-off views; it stops after a verdict other than SIGNOFF PASS, and `make -k signoff` goes on |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one stage of the flow each, redone only when its inputs change |
| `make views` | the hand-off views from the ECO's layout, with their checks |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |
| `scripts/lanes_check.sh` | runs every testbench run at 4, 5 and 6 lanes |

`build/` holds every result. A clean checkout rebuilds everything from its
committed files.
