# SHIMLA-ME

SHIMLA-ME is the cost-volume motion estimator of a 4K frame-rate converter,
built as an ASAP7 hard macro. For every pixel of a one-eighth resolution
feature map it correlates the 16-channel INT8 current feature with the 81
reference features of a window of plus or minus 4 pixels, and decodes the
costs through a 1x1 and a 3x3 convolution into one flow vector. Features enter
on a 128-bit AXI4-Stream and flow vectors leave on a 32-bit one.

The block comes in two speed grades from one RTL and one flow, `shimla_me`
for 1.0 GHz and `shimla_me_1200` for 1.2 GHz at SS (0.63 V, 100 C), which fit
the same slot with the same outline, pins and memories. Release 1.5 adds a
derivative for a lower-cost SoC, `shimla_me_4lane`: 4 lanes and the seven
memories of the requirements in a shorter strip of its own, at 1.0 GHz, one
vector per 42 cycles. Release 1.7 mends the ingress's reset, so that no
feature beat is taken while the ingress is in reset, and lays out both grades
and the derivative again. Release 1.8 changes the 1.2 GHz grade's packet ECO,
whose views now match its leakage recovery views. This is release 1.8 (tag
`v1.8`), built from commit 52b2e0f (run 44).

![layout](doc/layout.png)

The grades' strip is 312.12 um by 78.03 um. From west to east it holds layer
2, lanes 0 and 1, layer 1 with the control, and lanes 2 to 5, with ten
memories where the requirements name seven. The requirements plan 4 lanes,
and the plan's sizing rule set 6 for the grades, because the first synthesis
counted 28,806 cells at 4 lanes (run 02) and 37,005 at 6 (run 04) against the
planned 50,000 (design plan, Sizing). The derivative's strip, 267.84 um by
66.96 um, was derived from its own first synthesis by the same method (run
35) and holds the same order with lanes 0 to 3.

## Status

Run 44 runs sign-off with the release bars on the layouts of commit 52b2e0f,
each built at 8 threads from the RTL. At 1.2 GHz the packet ECO masks a copy
of a gate that synthesis shares between the row-end register and the line
queue's control, and the copy now takes its other input from a copy of that
net off the queue's path (design plan, Packet ECO). Both grades pass
sign-off on all three of their layouts, with every recorded figure matched.
The project's checks pass on each layout, and its views compare passes at
both grades. What stays open:

- The derivative draws 11.524 mW of standard-cell power on the workload on
  the block and 11.419 mW on its leakage recovery layout, which is handed
  off, against its goal of 11.0 mW (10.99 mW handed off in release 1.5). The
  clock structure of release 1.6 adds about 0.33 mW of clock power (run 40).
  Its two configurations fail sign-off on this goal alone.
- Mutants survive in each design (verification plan, Known weaknesses).
- Not run: antenna checks (the kit has no rules), timing inside the SoC,
  dynamic IR drop, electromigration and test patterns beyond scan shift.

The derivative's power stands in `tb/pending`, the project's list of open items, and
the mutants in the verification plan. CI (`.ci/run`, which calls `make ci`)
passed 17 of 17 steps in 8 min at 4 threads with an empty HOME in a fresh
clone of commit de7cde2, with the locked limits beside it and every lock check
passing. The release notes (`doc/releases.rst`) list each release's run and
open items.

## Targets and results

Every figure comes from run 44 on the layouts of commit 52b2e0f. The hand-off
layout of each grade is its packet layout, and of the derivative its leakage
recovery layout. The block's and the leakage recovery layout's figures are
given where they differ. The derivative's limits differ where its column
says so.

| Target | Limit | 1.0 GHz (`shimla_me`) | 1.2 GHz (`shimla_me_1200`) | 4-lane derivative (`shimla_me_4lane`) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS for the block, ECO and packet ECO | PASS for the block, ECO and packet ECO | FAIL for the block and the leakage recovery ECO on the power goal alone (28 and 29 checks passed) |
| Recorded figures | within 2% | 18 of 18 on each | 18 of 18 on each | 18 of 18 on each |
| Standard-cell power on the workload at TT (goal) | at most 16.5, 19.8 and 11.0 mW | 15.56 mW, 15.41 mW after leakage recovery, 15.41 mW with the packet ECO | 19.58 mW, 19.39 mW, 19.39 mW | 11.52 mW, missed; 11.42 mW after leakage recovery, missed |
| Energy per vector, standard cells, handed off | reported | 431 pJ | 452 pJ | 480 pJ |
| Memories' allowance in the IR analysis | 4 and 2 mW a memory (4.8 and 2.4 mW at 1.2 GHz) | 34.0 mW | 40.8 mW | 24.0 mW |
| Outline | 4:1 at 54% starting utilization | 312.12 um x 78.03 um (24,354 um2) | the same | 267.84 um x 66.96 um (17,935 um2) |
| Throughput | at most 42 cycles per vector | 28.00 | 28.00 | 42.00 |
| Testbench on the RTL | 12 runs pass | 12 of 12 on the frozen and the patched RTL, with `reset_bias` and `reset_ingress` at a one-cycle reset on the frozen RTL | 12 of 12, on both, the same | 12 of 12 on the copy, with its 4-lane expected outputs |
| Testbench on the netlists | every run on both netlists | gatesim 24 of 24 on each configuration | gatesim 24 of 24 on each | gatesim 24 of 24 on each |
| Extra runs (the `stripe_last` field's, `packet_reset` at a one-cycle reset among them, and `reset_bias`) | pass | 14 of 14 on the packet netlists | 14 of 14 | 21 of 21 on the copy at 4 lanes, 18 of 18 on its netlists in four states |
| Coverage | 90% of lines and branches | 99.2% and 98.1% | 99.2% and 98.1% | 99.2% and 98.2% |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 | 27 of 30 and 19 of 20 |
| Netlist against the RTL | every compare point | equiv 6 of 6 items | equiv 6 of 6 items | equiv 6 of 6 items |
| Setup slack at SS, func and shift | at least 0 | +44.7 ps, then +24.6 ps handed off | +31.5 ps, then +23.6 ps handed off | +53.4 ps, then +22.9 ps handed off |
| Hold slack at SS and FF, func and shift | at least 0 | +10.6 ps, +9.9 ps handed off | +10.9 ps | +12.3 ps |
| Clock insertion at SS | at most 450 ps | 365 to 411 ps by the clock report | 343 to 389 ps | 237 to 311 ps |
| Port registers about the mean arrival | within 30 ps | -10.1 to +1.8 ps | -9.7 to +3.8 ps | -7.3 to +1.7 ps |
| Skew within a unit (plan) | at most 30 ps | 26.7 ps (a window buffer bank) | 26.2 ps (ingress) | 25.4 ps (ingress) |
| Clock slew at the registers, TT | at most 60 ps | 42.2 ps | 43.1 ps | 38.7 ps |
| Flops behind a clock gate | at least 90% | 94.8% | 94.8% | 95.1% |
| Static IR drop, block share | at most 1% per rail | 0.72% | 0.86% | 0.75% |
| SLVT share | at most 20% at closure | 0.0%, then 0.0% | 0.0%, then 0.0% | 0.0%, then 0.0% |
| RVT share after recovery | at least 35% | 77.6%, then 94.2% | 71.7%, then 88.1% | 81.9%, then 95.5% |
| Leakage at TT, 25 C, standard cells | reported | 12.5 uW, then 8.3 uW | 14.9 uW, then 10.2 uW | 9.6 uW, then 6.7 uW |
| Scan | 8 chains within one flop | 5 of 1,077 and 3 of 1,076 flops, each shifted through | the same | 2 of 917 and 6 of 916 flops, each shifted through |
| Four-state simulation | no unknown control output | 0 in 200 cycles | 0 in 200 cycles | 0 in 200 cycles |
| Hand-off views | views check and port timing pass | pass, within 0.04 ps of its leakage recovery views, and a LEF equal to theirs | pass, within 0.46 ps of its leakage recovery views, and a LEF equal to theirs | pass |

Sign-off's `power_mw` is not the block's power, since it adds the memories'
Liberty power and IR allowance to the standard cells. The memories' figures
and the decap figures are estimates, because the memories have typical-only
views. The IR figures assume an M8 pitch of at most 18 um over the macro at
its worst offset (integration notes, Power). The energy per vector is the
handed-off layout's standard-cell power times the cycles per vector and the
period.

## Building and testing

The flow needs OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`, the
ASAP7 PDK at `$PDK_ROOT`, OpenROAD, KLayout, Verilator, ngspice with OSDI and
Python 3.11. Results go to `build/`. `LEVEL=shimla_me_1200` selects the
1.2 GHz grade and `LEVEL=shimla_me_4lane` the derivative.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, testbench, coverage, mutants, the flow to placement, equivalence and the early sign-off, the 1.2 GHz flow and early sign-off, the patched copy's checks, and the derivative's copy, testbench, flow to placement and early sign-off |
| `make signoff` | for both grades and the derivative side by side, the build to GDS, sign-off of the block and its ECOs with the release bars, the project's own checks, and the hand-off views |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each, redone when its inputs change |
| `make packet`, `make views` | the packet ECO and its hand-off views |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `make lanes4-copy`, `make lanes4-lanes-check`, `make lanes4-gatesim` | the derivative's copy of the RTL (`derivative/lanes4.patch` after `eco/packet.patch`), every testbench run on it at 4 lanes, and its extra runs on both of its netlists in four states |
| `make lanes-check`, `make packet-lanes-check` | every testbench run at 4, 5 and 6 lanes (`scripts/lanes_check.sh`), on the RTL, or on the patched copy with the field's runs added |

## Tools

`tools/README.rst` names the synthesis, layout, simulation and equivalence
tools that the flow uses. The project also needs `signoff`, the installed
sign-off command.

## Documents

- `doc/plan.rst`: the design plan.
- `doc/interface.rst`: the interface specification.
- `doc/units.rst`: the unit boundaries.
- `doc/verification.rst`: the verification plan.
- `doc/design_review.rst`: the design review.
- `doc/integration.rst`: the integration notes and data sheet.
- `doc/releases.rst`: the release notes.
- `runs/`: the table of runs and their records.
