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

This is release 1.4, built from commit 22d860f (run 34 in `runs/`). It adds
the packet ECO: a configuration field, `stripe_last` (target 0, data bit 24),
that cuts the flow stream into one packet per stripe instead of one per row,
made as a metal-only change with the spare cells of each grade's release 1.3
layout. Release 1.3 is tag `v1.3`, release 1.2 `v1.2`, release 1.1 `v1.1` and
release 1.0 `v1.0`. Later commits up to the tag `v1.4` change the documents
and the run records, and one make rule (commit 588ff86) so that every packet
check runs when one fails.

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

Both grades and all their layouts pass sign-off with the release bars, and
the 1.0 GHz grade is signed off. The 1.2 GHz grade is not, because the
project's clock report still misses one target of the plan on its three
layouts. In a clean checkout of commit 22d860f, `make -k signoff` rebuilt both
grades to GDS with their leakage recovery and packet ECOs and gave SIGNOFF
PASS for all six configurations: `shimla_me` (29 checks), `shimla_me-eco`
(30), `shimla_me-packet` (30), `shimla_me_1200` (29), `shimla_me_1200-eco`
(30) and `shimla_me_1200-packet` (30), each matching every recorded figure
(18 of 18). The base and leakage recovery layouts of both grades equal
release 1.3's byte for byte (run 34). The hand-off views, now built from the
packet layouts, passed their checks, their LEFs hold every statement of
release 1.3's, every Liberty port arc lies within 0.5 ps of release 1.3's
(largest 0.37 ps at 1.0 GHz and 0.40 ps at 1.2 GHz), and the two grades' LEFs
agree. Every project check passed on the 1.0 GHz grade's three layouts. On
the 1.2 GHz grade's three layouts the clock report reads skews within a unit
of 33.5 ps in layer 2, 31.4 ps in the ingress, 31.2 ps in layer 1 and 30.5 ps
in lane 3 against the plan's 30 ps, while sign-off's clocks check passes.
Three tries on layer 2's spread missed (run 30), so the rows stand in
`signoff/pending`, and the make target ended with status 2 on that check
alone.

Release 1.4 adds the packet ECO for the next SoC revision, whose stream DMA
closes a buffer descriptor at each `flow_tlast` (integration notes, Packet
ECO):

- `stripe_last` (configuration target 0, data bit 24, reset value 0) gives
  `flow_tlast` only on a stripe's last vector when set, and on every row's
  last vector, as before, when clear (interface specification, Flow stream).
- The frozen design is unchanged. The field's RTL and model stand as
  `eco/packet.patch`, which `make packet-copy` applies to a copy, and the
  packet configurations name that copy's design (design review P-R22).
- `eco/packet.tcl` rewires 12 of the 243 spare cells of each grade's leakage
  recovery layout, found by query, and routes only the 24 nets it touches,
  around every other net held as special wiring and with the clock network
  and port paths fenced off. Sign-off's frozen check reads no cell added,
  removed, moved or resized and 24 nets rerouted (runs 33 and 34, design
  review P-R23 to P-R25).
- The assertions `read_or_write`, `credits_bounded` and `one_access` wait for
  the unit's sampled reset, so a one-cycle power-on reset no longer fires them
  in the four-state simulator; both grades' synthesized netlists are
  unchanged.

After release 1.4 the other six assertions wait for the unit's sampled reset
too: `masked_when_exhausted` and `credit_returned_once` of the sequencer,
`queue_overflow`, `skid_behind_port` and `port_held` of the egress, and
`queue_overflow` of layer 2. They had stayed quiet after a one-cycle power-on
reset only because their antecedents were unknown at that edge. Both grades'
synthesized netlists, and the patched copy's at 1.0 GHz, are byte for byte
those of release 1.4. Each of the six was seen to fire on a one-line fault in
a copy of the RTL. For `port_held` the testbench's own check of a waiting
vector stops the run half a cycle earlier, so the assertion was seen only in a
copy of the testbench with that check turned into a message.

The packet layouts keep release 1.3's cells: 95.7% of the 1.0 GHz grade's
41,918 standard cells are RVT, 4.3% LVT and 0.0% SLVT (87.2%, 12.8% and 0.0%
before leakage recovery), and 87.4% of the 1.2 GHz grade's 42,570 cells are
RVT, 12.6% LVT and 0.0% SLVT (72.5%, 27.4% and 0.0% before).

## Targets and results

Every figure comes from run 34, the release run on commit 22d860f: sign-off's
figures of each configuration and the project's own checks on the same
layouts. The hand-off layout of each grade is its packet layout; where the
block and the leakage recovery layout differ from it, their figures are given
too.

| Target | Limit | 1.0 GHz (`shimla_me`) | 1.2 GHz (`shimla_me_1200`) |
|---|---|---|---|
| Sign-off verdict, block, ECO and packet ECO | SIGNOFF PASS | SIGNOFF PASS, 29, 30 and 30 checks passed, record 18 of 18 | SIGNOFF PASS, 29, 30 and 30 checks passed, record 18 of 18 |
| Standard-cell power on the workload at TT (goal) | at most 16.5 mW and 19.8 mW | 15.58 mW, 15.51 mW after leakage recovery, 15.51 mW with the packet ECO | 19.10 mW, 18.93 mW after leakage recovery, 18.94 mW with the packet ECO |
| Energy per cycle, standard cells | reported | 15.5 pJ | 15.8 pJ |
| Memories' allowance in the IR analysis | 4 and 2 mW, 4.8 and 2.4 mW a memory | 34.0 mW | 40.8 mW |
| Outline | 24,354 to 24,355 um2, 4:1 | 312.12 um x 78.03 um | the same |
| Throughput | at most 42 cycles per vector | 28.00 | 28.00 |
| Testbench on the RTL | 12 runs pass | 12 of 12, on the frozen and the patched RTL | 12 of 12, on both |
| Testbench on the netlists | every run on both netlists | gatesim 24 of 24 on each configuration | gatesim 24 of 24 on each |
| The field's runs | pass, and fail on release 1.3's design | 7 of 7 on the patched RTL (coverage, outside the release bars) and 14 of 14 on the packet netlists (`make packet-gatesim`), each failing on release 1.3's | the same |
| Coverage | 90% of lines and branches | 99.2% and 98.1%, on the patched RTL too | the same |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, on the patched RTL too | the same |
| Netlist against the RTL | every compare point | equiv 6 of 6 items, the packet netlist against the patched copy's | equiv 6 of 6 items, likewise |
| Packet ECO: spare cells, cells changed, nets rerouted | spare cells only, nothing moved or resized | 12 of 243; 0 added, removed, moved or resized; 24 nets | the same |
| Setup slack at SS, func and shift | at least 0 | +48.3 ps, then +23.8 ps after leakage recovery and +23.8 ps with the packet ECO | +15.5 ps, +15.5 ps and +15.5 ps |
| Hold slack at SS and FF, func and shift | at least 0 | +11.8 ps, +11.8 ps and +11.8 ps | +9.2 ps, +9.2 ps and +9.2 ps |
| Liberty port arcs against release 1.3 | within 0.5 ps | largest 0.37 ps (the minimum period of `clk`) | largest 0.40 ps (setup of `feat_tvalid`) |
| LEF against release 1.3 | every statement | equal, 192 pin blocks and 36 other statements | equal, 192 pin blocks and 40 other statements |
| Clock insertion at SS | at most 450 ps | 308 to 345 ps by the clock report | 257 to 318 ps |
| Port registers about the mean arrival | within 30 ps | -7.7 to +10.1 ps | -5.9 to +22.3 ps |
| Skew within a unit (plan) | at most 30 ps | 22.9 ps (layer 2) | 33.5 ps (layer 2), missed |
| Clock slew at the registers, TT | at most 60 ps | 39.6 ps | 39.7 ps |
| Flops behind a clock gate | at least 90% | 94.8% | 94.8% |
| Static IR drop, block share | at most 1% per rail | 0.72% on all three layouts | 0.86% on all three layouts |
| SLVT share | at most 20% at closure | 0.0% (no cell), then 0.0% | 0.0% (1 cell), then 0.0% |
| RVT share after recovery | at least 35% | 87.2%, then 95.7% | 72.5%, then 87.4% |
| Leakage at TT, 25 C, standard cells | reported | 10.2 uW, then 7.9 uW | 14.4 uW, then 10.3 uW |
| Leakage at TT, 25 C, decap | reported | 0.28 uW, 67.1 pF (estimate) | 0.28 uW, 66.3 pF (estimate) |
| Scan | 8 chains within one flop | 5 of 1,077 and 3 of 1,076 flops with the packet ECO, each shifted through | the same |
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

Run 33 built the packet ECO on the working build's leakage recovery layouts
and recorded both packet configurations with sign-off's bench, size,
placement, power, IR, slack, clocks, electrical, exceptions, constrained,
routing, goals and frozen checks. The first release run, on commit ce8a4d8,
passed sign-off for all six configurations, but `make views-compare` failed:
the packet views' LEF listed the supply pins first, and new wires beside the
clock network moved port arcs by up to 7.66 ps at 1.2 GHz. The comparison now
takes each pin's block whole, the ECO routes with the clock network and the
port paths fenced off, and the packet checks make the field's runs on the
packet netlists (run 34). Then `make -k signoff` with the release
bars ran in a clean checkout of 22d860f: for each grade the whole sign-off of
the block, the leakage recovery ECO and the packet ECO (testbench on the RTL
and both netlists, coverage, mutants, equivalence, crossings, frozen layout,
timing in both modes at SS, TT and FF with extracted parasitics, electrical
limits, placement, routing, power grid, static IR drop, power, DRC and LVS),
the project's own checks on the three layouts (clock report, scan shift
through all 8 chains, four-state simulation, decap report, Vt shares,
floorplan check, and on the packet layout the report of the new paths), the
hand-off views with their checks, their comparison with release 1.3's views,
and the LEF comparison of the grades. `.ci/run`, which runs `make ci`, passed
in a fresh clone of b6ae869 (the release commit with documents) in 16 min 4 s
at 4 threads, beside the release run.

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
  30 ps by 0.5 to 3.5 ps on all three of its layouts (`signoff/pending`).
  Layer 2's cause was found (its window's 576 registers on one driver of 15
  leaves over 116 um, against lighter branches), but both changes of the
  tree's plan that aimed at it made the other units worse, and the balance
  ends with no helping move (run 30). The packet ECO keeps the tree.
- Sign-off's bench and gate simulation checks make only the runs of
  `design.json`, and its coverage and mutant checks count the extra benches
  only outside a release. At a release the run `+test=reset_bias` is made only
  by `scripts/lanes_check.sh` on the RTL, and the seven runs of `stripe_last`
  only by `make packet-gatesim` on the packet netlists, in the four-state
  simulator rather than sign-off's. Outside the release run,
  `make packet-lanes-check` makes both on the patched copy at 4, 5 and 6
  lanes.
- Three mutants survive (run 25), and the verification plan (Known
  weaknesses) explains why no cycle-level run at the ports can see them.
- The comparisons of the netlists with the RTL hold `scan_en` at 0 and leave
  the scan outputs out. The scan path is covered by the scan shift check.
- Sign-off's frozen check calls a cell swapped from SLVT to RVT or LVT
  removed, and fails every flop after it, although the swap changes only the
  cell's master and the check's own figures count no cell removed (run 27).
  The leakage recovery therefore leaves SLVT cells as they are. Neither grade
  needs it, since the 1.0 GHz grade closes with no SLVT cell and the 1.2 GHz
  grade with one.
- At 1.2 GHz the new scan hop out of the field's flop keeps +17.0 ps of hold
  in the shift mode, and the shift gate's enable +23.9 ps of setup (+24.1 ps
  before the ECO, design review P-R23).
- On the 1.2 GHz packet layout the release run stopped the packet checks at
  the pending clock report, so its Vt share, floorplan check, new-path report
  and gate-level runs were made by hand in the same build after the release
  run, at commit 588ff86, which lets every packet check run; all passed.
- The packet configurations' record was made on the working build, whose
  1.0 GHz leakage recovery layout differs a little from the release's (run
  32); the release run matched every recorded figure.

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
| `make ci` | the test command: model checks, testbench, coverage and mutants, the flow to placement, equivalence of the placed netlist with the RTL, and the early sign-off, then the 1.2 GHz grade's lock check, flow to placement and early sign-off, then the patched copy's model checks and cases and the packet configurations' lock, design and testbench checks. Each step prints its time. |
| `make signoff` | for both grades side by side, rebuilds the block to GDS, signs off the block, the leakage recovery ECO and the packet ECO with the release bars, runs the project's own checks on each, builds and checks the hand-off views from the packet layout and compares them with release 1.3's (`make views-compare`). It then compares the two grades' LEFs (`make lef-compare`). Each grade logs to `build/signoff_LEVEL.log`, a grade that fails does not stop the other, and the target fails if either grade or the comparison fails. |
| `make packet` | the patched copy (`make packet-copy`), its synthesis and the packet ECO on the leakage recovery layout; `make packet-report` gives the new paths' slack |
| `make power-breakdown SIGNOFF_OUT=DIR` | the standard-cell power on the workload by unit and class, each clock gate's open share and the free-running registers, from a sign-off run's power check in DIR |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one stage of the flow each, redone only when its inputs change |
| `make views` | the hand-off views from the packet ECO's layout, with their checks |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |
| `make lanes-check`, `make packet-lanes-check` | every testbench run at 4, 5 and 6 lanes (`scripts/lanes_check.sh`), on the RTL, or on the patched copy with the field's runs added |

`build/` holds every result. A clean checkout rebuilds everything from its
committed files.
