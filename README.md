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

The block is built with 6 correlation lanes and holds ten memories (six
reference banks, three layer-1 weight memories and the layer-2 line buffer).
The requirements name seven memories and 4 lanes. The plan's sizing rule set
the lane count to 6, because the first synthesis counted 28,806 cells at 4
lanes and 36,876 at 6 against the planned 50,000 (``doc/plan.rst``, Sizing). At
6 lanes layer 1 needs a third weight memory, and a vector takes 28 cycles
instead of 42.

**The block is not signed off.** The table below gives each target and what
was measured, and ``signoff/pending`` lists every open item.

## Targets and results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Throughput | at most 42 cycles per vector | 28.00 | c0e0b62, bench `test=workload` |
| Testbench on RTL | 12 runs pass | 12 of 12 | c0e0b62, `signoff --only bench` |
| Coverage | 90% of lines and branches | passed | c0e0b62, `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 8 survivors listed | c0e0b62, `signoff --only mutants` |
| Placed setup slack at SS (ideal clocks) | at least -50 ps | pending | |
| Setup and hold at SS and FF, both modes | no violation | not yet run | |
| Static IR drop, block share | 1% per rail | not yet run | |
| SLVT share | at most 20% at closure | not yet run | |

## Layout

Not yet routed.

## Documents

- `doc/plan.rst`: the design plan, with sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports, enough to verify from.
- `doc/units.rst`: the boundaries between the units.
- `doc/verification.rst`: the model, the cases and the testbench runs.
- `doc/design_review.rst`: the plan review's findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the
synthesis, layout, simulation and equivalence tools that `tools/` names.
`tools/README.rst` gives their versions and which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, testbench, coverage and mutants, the flow to placement, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | one stage of the flow each, redone only when its inputs change |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |
| `scripts/lanes_check.sh` | runs every testbench run at the other lane counts |

`build/` holds every result. A clean checkout rebuilds everything from its
committed files.
