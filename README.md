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

The block comes in two speed grades from one RTL, one set of constraints and
one flow: `shimla_me` for 1.0 GHz and `shimla_me_1200` for 1.2 GHz at SS.
Both have the same outline, pins, memories and supply pins, so the SoC can
place either one in the same slot.

This is release 1.3, built from commit e65ba93 (run 32 in `runs/`), the first
release with both grades. Release 1.2 is tag `v1.2`, release 1.1 `v1.1` and
release 1.0 `v1.0`. Later commits up to the tag `v1.3` change only the
documents and the run records.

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

The 1.0 GHz grade is signed off, and the 1.2 GHz grade is not. In a clean
checkout of commit e65ba93, `make -k signoff` with the release bars rebuilt
both grades to GDS with their ECOs and gave SIGNOFF PASS for all four
configurations: `shimla_me` (29 checks), `shimla_me-eco` (30),
`shimla_me_1200` (29) and `shimla_me_1200-eco` (30), each matching every
recorded figure (18 of 18). The hand-off views of both grades passed their
checks, and the two grades' LEFs agree (run 32). Every project check passed
on the 1.0 GHz grade's two layouts. On the 1.2 GHz grade's two layouts the
clock report misses one target of the plan that sign-off does not measure:
skews within a unit of 33.5 ps in layer 2, 31.4 ps in the ingress, 31.2 ps in
layer 1 and 30.5 ps in lane 3 against the plan's 30 ps, while sign-off's
clocks check passes. Three tries on layer 2's spread missed (run 30), so the
rows stand in `signoff/pending`, and the make target ended with status 2 on
that check alone.

Release 1.3 adds the 1.2 GHz grade and changes the block for both grades:

- The egress has a skid register between its queue and the port register, so
  that `flow_tready` only picks the next value of 37 output flops (run 31,
  design review 1.2-R19 and 1.2-R21).
- The reference banks' write-data multiplexers see the half select only in a
  write. The select toggled in every cycle along the whole strip, and this
  took the window buffer from 1.28 to 0.47 mW at 1.2 GHz (run 29).
- The south weight memory has a grid of its own and the core's M5 stripes
  stand every 2.7 um, which took the 1.2 GHz grade's drop from 1.05% to
  0.86% (run 28, design review 1.2-R18).
- Setup repair sizes and buffers without a change of threshold voltage at
  both grades, since the repair of a few cells at a time made no move once
  its worst ends were clock gate enables behind long wires (run 26). The
  grades close with no SLVT cell and with one (design review 1.2-R20).
- The tree's balance keeps a BUFx4 off any clock net of more than 17
  registers, and runs until no move helps (runs 26 and 30).

After leakage recovery, which is the layout handed off, 95.7% of the 1.0 GHz
grade's 41,918 standard cells are RVT, 4.3% LVT and 0.0% SLVT (87.2%, 12.8%
and 0.0% before), and 87.4% of the 1.2 GHz grade's 42,570 cells are RVT,
12.6% LVT and 0.0% SLVT (72.5%, 27.4% and 0.0% before).

## Targets and results

Every figure comes from run 32 on commit e65ba93: the record runs of sign-off
(`--record`, on the checks named above) on the block and ECO of each grade,
and the project's own checks on the same layouts, and the release run above.
The 1.2 GHz grade's release layout equals its record build byte for byte. The
1.0 GHz column gives the release run's own figures, which lie within
sign-off's record tolerance of the record run's.

| Target | Limit | 1.0 GHz (`shimla_me`) | 1.2 GHz (`shimla_me_1200`) |
|---|---|---|---|
| Sign-off verdict, block and ECO | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks passed, record 18 of 18 | SIGNOFF PASS, 29 and 30 checks passed, record 18 of 18 |
| Standard-cell power on the workload at TT (goal) | at most 16.5 mW and 19.8 mW | 15.58 mW, then 15.51 mW after the ECO | 19.10 mW, then 18.93 mW after the ECO |
| Energy per cycle, standard cells | reported | 15.6 pJ | 15.9 pJ |
| Memories' allowance in the IR analysis | 4 and 2 mW, 4.8 and 2.4 mW a memory | 34.0 mW | 40.8 mW |
| Outline | 24,354 to 24,355 um2, 4:1 | 312.12 um x 78.03 um | the same |
| Throughput | at most 42 cycles per vector | 28.00 | 28.00 |
| Testbench on the RTL | 12 runs pass | 12 of 12 | 12 of 12 |
| Testbench on the netlists | every run on both netlists | gatesim 24 of 24 | gatesim 24 of 24 |
| Coverage | 90% of lines and branches | 99.2% and 98.1% | 99.2% and 98.1% |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 |
| Netlist against the RTL | every compare point | equiv 6 of 6 items | equiv 6 of 6 items |
| Setup slack at SS, func and shift | at least 0 | +48.3 ps, +23.8 ps after the ECO | +15.5 ps, +15.5 ps after the ECO |
| Hold slack at SS and FF, func and shift | at least 0 | +11.8 ps, +11.8 ps after the ECO | +9.2 ps, +9.2 ps after the ECO |
| Clock insertion at SS | at most 450 ps | 308 to 345 ps by the clock report | 257 to 318 ps |
| Port registers about the mean arrival | within 30 ps | -7.7 to +10.1 ps | -5.9 to +22.3 ps |
| Skew within a unit (plan) | at most 30 ps | 22.9 ps (layer 2) | 33.5 ps (layer 2), missed |
| Clock slew at the registers, TT | at most 60 ps | 39.5 ps | 39.7 ps |
| Flops behind a clock gate | at least 90% | 94.8% | 94.8% |
| Static IR drop, block share | at most 1% per rail | 0.72% | 0.86% |
| SLVT share | at most 20% at closure | 0.0% (no cell), then 0.0% | 0.0% (1 cell), then 0.0% |
| RVT share after recovery | at least 35% | 87.2%, then 95.7% | 72.5%, then 87.4% |
| Leakage at TT, 25 C, standard cells | reported | 10.2 uW, then 7.9 uW | 14.4 uW, then 10.3 uW |
| Leakage at TT, 25 C, decap | reported | 0.28 uW, 67.0 pF (estimate) | 0.28 uW, 66.3 pF (estimate) |
| Scan | 8 chains within one flop | 4 of 1,077 and 4 of 1,076 flops, each shifted through | the same |
| Four-state simulation | no unknown control output | 0 in 200 cycles | 0 in 200 cycles |
| LEFs of the two grades | equal outline, pins and supply pins | `make lef-compare` passes: 190 signal and 2 supply pins agree | |

Sign-off's `power_mw` (77.96 mW at 1.0 GHz, 93.78 mW at 1.2 GHz) is not the
block's power: it adds the requirements' IR allowance for each memory to the
memories' own Liberty power and the standard cells. The memories' Liberty
charges every clock edge, read or idle, so their figure is an estimate, as are
their leakage (1.29 mW at TT, 25 C) and timing, which come from typical-only
views. The decap figures come from the kit's transistor netlists without
layout parasitics and are estimates too. The IR figures rest on an M8 pitch of
at most 18 um over the macro, which the integration notes (Power) state as a
condition for the SoC, the same for both grades.

## What was run and what is open

Run 32 first recorded each grade's block and ECO with sign-off's bench, size,
placement, power, IR, slack, clocks, electrical, exceptions, constrained,
routing and goals checks (and frozen on the ECOs), and ran the project's own
checks (clock report, scan shift through all 8 chains, four-state simulation,
decap report, Vt shares before and after recovery, floorplan check) on the
same layouts. Then `make -k signoff` with the release bars ran in a clean
checkout of e65ba93: for each grade the whole sign-off of the block and of
the ECO (testbench on the RTL and both netlists, coverage, mutants,
equivalence, crossings, timing in both modes at SS, TT and FF with extracted
parasitics, electrical limits, placement, routing, power grid, static IR
drop, power, DRC and LVS), the project's own checks on both layouts, the
hand-off views with their checks, and the LEF comparison. `scripts/lanes_check.sh` ran every testbench run,
`reset_bias` included, at 4, 5 and 6 lanes on the release RTL, and all
passed. `.ci/run`, which runs `make ci`,
passed in a fresh clone of e65ba93 in 15 min 4 s at 4 threads, beside the
release run.

Some checks ran in part, as sign-off's notes state. DRC runs the kit's deck on
52 of the die's 256 windows, drawn by sign-off, and markers in rules that
stock blocks also break are not judged. LVS traces the GDS's metal and vias
to the cells' pins, because the kit has no LVS deck, and the memories are
taken as their LEF pins. The memories' timing, power and IR share rest on
their typical-only views. Not run at all: antenna checks (the kit has no
antenna rules), timing of the macro inside the SoC (flat or with the models),
dynamic IR drop and electromigration, and any test pattern generation beyond
the scan shift check.

Known weaknesses:

- The 1.2 GHz grade's clock spreads within four units exceed the plan's
  30 ps by 0.5 to 3.5 ps (`signoff/pending`). Layer 2's cause was found (its
  window's 576 registers on one driver of 15 leaves over 116 um, against
  lighter branches), but both changes of the tree's plan that aimed at it
  made the other units worse, and the balance ends with no helping move
  (run 30).
- Three mutants survive (run 25), and the verification plan (Known
  weaknesses) explains why no cycle-level run at the ports can see them.
- The comparisons of the netlists with the RTL hold `scan_en` at 0 and leave
  the scan outputs out. The scan path is covered by the scan shift check.
- The reset value of layer 1's bias register carries the excess of a
  vector's product rows. The testbench run that checks it, `+test=reset_bias`,
  is an extra bench of the sign-off configuration, because `design.json`
  already holds twelve runs. Sign-off's bench check does not make it; its
  coverage check counts it, and `scripts/lanes_check.sh` runs it at 4, 5 and
  6 lanes (design review R37).
- Sign-off's frozen check calls a cell swapped from SLVT to RVT or LVT
  removed, and fails every flop after it, although the swap changes only the
  cell's master and the check's own figures count no cell removed (run 27).
  The leakage recovery therefore leaves SLVT cells as they are. Neither grade
  needs it, since the 1.0 GHz grade closes with no SLVT cell and the 1.2 GHz
  grade with one.
- In the four-state simulator a one-cycle reset at power-on fires the
  assertions `read_or_write`, `credits_bounded` and `one_access` at the second
  edge, because they read registers whose reset has not yet acted; the
  sign-off bench's resets last five cycles and do not reach it (run 31).
- The record runs of run 32 were made in the working build, whose stages were
  kept by hand (`make -o`) while flow scripts changed in ways that do not touch
  them. The release run rebuilt every stage from a clean checkout; its 1.2 GHz
  layout equals the record build, and its 1.0 GHz layout differs a little
  while matching every recorded figure.

The hand-off views (GDS, LEF, Liberty for each mode at SS, TT and FF, netlist,
SPEF, SDC and pin order) are built by `make views` into
`build/views/shimla_me` and `build/views/shimla_me_1200` and are not
committed. The integration notes give the data sheet and the port timing that
the SoC needs for each grade.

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
