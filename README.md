# SHIMLA-ME

SHIMLA-ME is the cost-volume motion estimator of a 4K frame-rate converter,
built as an ASAP7 hard macro. For every pixel of a one-eighth resolution
feature map it correlates the 16-channel INT8 current feature with the 81
reference features of a window of plus or minus 4 pixels, and decodes the
costs through a 1x1 and a 3x3 convolution into one flow vector. Features enter
on a 128-bit AXI4-Stream and flow vectors leave on a 32-bit one.

The block comes in two speed grades from one RTL and one flow, `shimla_me`
for 1.0 GHz and `shimla_me_1200` for 1.2 GHz at SS (0.63 V, 100 C), which fit
the same slot with the same outline, pins and memories. This is release 1.4
(tag `v1.4`), built from commit 22d860f (run 34), which adds the packet ECO
(`stripe_last`, one packet per stripe) as a metal-only change.

![layout](doc/layout.png)

The strip is 312.12 um by 78.03 um. From west to east it holds layer 2,
lanes 0 and 1, layer 1 with the control, and lanes 2 to 5, with ten memories
where the requirements name seven. The requirements plan 4 lanes, and the
plan's sizing rule set 6, because the first synthesis counted 28,806 cells at
4 lanes (run 02) and 37,005 at 6 (run 04) against the planned 50,000 (design
plan, Sizing).

## Status

In a clean checkout of commit 22d860f, `make -k signoff` with the release
bars rebuilt both grades with their two ECOs and gave SIGNOFF PASS for all
six configurations, each matching every recorded figure (18 of 18, run 34).
The 1.0 GHz grade is signed off. The 1.2 GHz grade is not, because the
project's clock report misses one target of the plan on its three layouts.
Open items:

- The 1.2 GHz grade's skew within a unit is 33.5 ps in layer 2, 31.4 ps in
  the ingress, 31.2 ps in layer 1 and 30.5 ps in lane 3 against the plan's
  30 ps. Three tries on layer 2's spread missed (run 30), and the rows stand
  in `signoff/pending`.
- Three mutants survive (run 25, verification plan, Known weaknesses).
- Not run: antenna checks (the kit has no rules), timing inside the SoC,
  dynamic IR drop, electromigration and test patterns beyond scan shift.

The release notes list the checks that ran in part and other weaknesses.

## Targets and results

Every figure comes from run 34, the release run on commit 22d860f. The
hand-off layout of each grade is its packet layout, and the block's and the
leakage recovery layout's figures are given where they differ.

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
block's power, since it adds the memories' Liberty power and IR allowance to
the standard cells. The memories' figures, leakage (1.29 mW at TT, 25 C)
included, and the decap figures are estimates. The IR figures assume an M8
pitch of at most 18 um over the macro (integration notes, Power).

## Building and testing

The flow needs OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`, the
ASAP7 PDK at `$PDK_ROOT`, OpenROAD, KLayout, Verilator, ngspice with OSDI and
Python 3.11. Results go to `build/`, and `LEVEL=shimla_me_1200` selects the
1.2 GHz grade.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, testbench, coverage, mutants, the flow to placement, equivalence and the early sign-off, the 1.2 GHz flow and early sign-off, and the patched copy's checks |
| `make signoff` | for both grades, the build to GDS, sign-off of the block and both ECOs with the release bars, the project's own checks, and the hand-off views compared with release 1.3's |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each, redone when its inputs change |
| `make packet`, `make views` | the packet ECO and its hand-off views |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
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
