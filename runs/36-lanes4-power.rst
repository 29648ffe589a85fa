36 Standard-cell power of the four-lane derivative
==================================================

The derivative's goal is at most 11.0 mW of standard-cell power on the
workload at TT (sign-off's ``power_mw`` less ``macro_power_mw``), the 1.0 GHz
grade's 462 pJ a vector at 42 cycles. Its first layout (commit 939760e, 8
threads) passed every other check and read 11.293 mW. This run aimed at 10.85
mW, so that the later clock tree and leakage recovery work keeps the goal.
Every build below went to GDS at 4 threads and through sign-off's equiv, power
and goals checks, and builds 1 to 3 also through the slack check, run on its
own. Build 0, commit 6f8c8a1 at 4 threads, read the same 11.293 mW with the
same breakdown by unit to the last digit.

Cause
-----

``make power-breakdown`` on build 0 shows that the register groups which
follow the vector rate are gated already. Layer 1's product and accumulator
gates open in every cycle in which a vector is in flight, its weight
registers once for each displacement that is read, layer 2's select and
product stages in its 18 cycles an output, and the window buffer's write
registers only for a write::

    gate report: gate                                                      flops    open changes   flop_mW
    gate report: u_layer1.u_product_gate.u_icg                               264  0.8337  0.3527    0.4223
    gate report: u_layer1.u_accumulate_gate.u_icg                            192  0.8337  0.3698    0.3422
    gate report: u_layer1.g_memory[0].u_gate.u_icg                            64  0.8139  0.5084    0.1498
    gate report: u_layer2.u_select_gate.u_icg                                133  0.3573  0.4783    0.1645
    gate report: u_refbuf.g_bank[0].u_data_gate.u_icg                         64  0.0289  0.4984    0.0048

The margin that the plan expected from gates on these groups was therefore
taken before the derivative existed. What is still clocked without new data
is small: the 419 flops on the free clock (0.577 mW in all), the last
multiply cycle of a vector in layer 1, and the fields of the sequencer's slot
pipeline and of layer 1's control line that change only once a vector. The
largest free registers are these::

    free report: register                                                  flops changes   flop_mW
    free report: u_ingress.input_beat                                        133  0.0390    0.1557
    free report: u_egress.skid                                                34  0.0088    0.0381
    free report: u_egress.flow_tdata                                          32  0.0093    0.0358
    free report: u_layer2.weight_loaded                                       18  0.0001    0.0218
    free report: u_corr.g_lane[3].u_lane.shift_local                           5  0.0000    0.0086
    free report: u_layer2.shift_local                                          5  0.0000    0.0061

The first three are the ingress skid buffer's input register and the
egress's skid and port registers. The plan keeps them ungated so that their
clock arrival stays near the mean (design review R8), so they were left as
they are.

Changes
-------

Three changes went into ``derivative/lanes4.patch``, one commit each, and each
was taken through the locked testbench (15 of 15 runs, 42 cycles per vector)
before its build.

1. The shift copies in the four lanes and in layer 2 (25 flops) load only
   while the copy differs from the ingress's shift register, or in reset.
   Layer 2's 20 loaded flags load only with a weight or bias write, or in
   reset, behind one gate of their own.
2. At four lanes the classes hold 21, 20, 20 and 20 displacements, so the
   second slots of the last group (classes 2 and 3) are always masked and
   that cycle's products are the rows' excess alone. Layer 1 now leaves that
   cycle out wherever every class of the second slots is short (4 and 5
   lanes), the operand slots hold through it, and the bias register holds
   the excess of 41 multiply cycles. A copy with the old excess failed 11 of
   15 bench runs (workload: vector 0 mismatched).
3. The fields that change only with a vector's first group (phase, column,
   slot, first-row flag and the lanes' classes in the sequencer, and phase,
   column, first-row flag and flush flag in layer 1's control line) load
   only when a first group enters a stage. The seven control stages share
   one gate, and the sequencer's stages one gate for each phase of the
   slot. A stage that loads with another stage's first group takes the
   fields of the group it holds, or of a slot that carries nothing, so no
   other value is seen.

Results
-------

=========================  ========  ========  ========  ========
Build                      0         1         2         3
=========================  ========  ========  ========  ========
changes                    none      1         1, 2      1 to 3
clock gates                114       120       120       123
flops on the free clock    419       374       375       375
lane 0, mW                 1.360     1.342     1.339     1.339
lane 1, mW                 1.369     1.350     1.339     1.346
lane 2, mW                 1.346     1.325     1.331     1.327
lane 3, mW                 1.332     1.323     1.340     1.325
window buffer, mW          0.259     0.272     0.274     0.257
layer 1, mW                3.157     3.150     3.133     3.094
layer 2, mW                1.029     0.997     0.965     1.006
ingress and sequencer, mW  0.707     0.725     0.742     0.732
egress, mW                 0.108     0.131     0.133     0.136
clock trunk, mW            0.584     0.542     0.524     0.539
flops, mW                  4.352     4.237     4.201     4.205
clock, mW                  1.829     1.840     1.830     1.816
standard cells, mW         11.293    11.200    11.161    11.145
setup at SS, ps            not run   +58.4     +65.0     +47.9
hold at FF, ps             not run   +10.6     +9.7      +10.4
=========================  ========  ========  ========  ========

The gated groups moved as planned. The shift copies' gates open in 0.04% of
cycles, layer 1's product and accumulator gates in 81.4% instead of 83.4%,
layer 1's control fields in 16.2% instead of 42.0%, and the sequencer's
decision, lookup, column and word gates now clock 160 flops in every second
cycle where they clocked 212. The flop power of the changed groups fell by
0.132 mW in all (1.119 to 0.987 mW), and the total by 0.148 mW. Units whose
RTL did not change moved too: layer 2 by 0.041 mW between builds 2 and 3, the
egress's clock from 0.016 to about 0.04 mW, and the trunk by 0.015 to 0.042 mW
from build to build. A single change's share of the total is therefore known
only to about 0.04 mW.

Sign-off's coverage and mutants checks ran on the final patch. Coverage
reached 99.2% of lines and 98.1% of branches, and 27 of 30 mutants of all
kinds and 19 of 20 control mutants were caught (90.0% and 95.0%), so both
checks passed. The four survivors lie in code that the patch leaves as it
is::

    survivor 0 (all): shimla_ingress.sv:333: bit 0 of the value after 'end else if (reference_row_end) begin' stuck at 0 [...] u_ingress.reference_group_end
    survivor 3 (all): shimla_sequencer.sv:194: 'flush_gap >= 5'(L2_CYCLES)' stuck at 1, in the logic of u_sequencer.flush_step
    survivor 9 (all): shimla_corr.sv:29: bit 0 of a constant inverted in 'pixel_load_q <= 1'b0;' [...] u_corr.pixel_load_q
    survivor 104 (control): shimla_layer1.sv:550: bit 0 of a constant inverted in 'if (reset) begin' [...] u_layer1.product_valid

The project's lane check (``scripts/lanes_check.sh``) ran the final copy's RTL
with the repository's cases at 4, 5 and 6 lanes, since the copy's own design
description names its runs by paths that the script cannot use as log names.
It passed all 60 runs, with 42.00, 34.00 and 28.00 cycles per vector, so the
left-out multiply cycle also holds at 5 lanes, where it applies, and at 6,
where it does not.

What failed or was not checked
------------------------------

The goal is missed: 11.145 mW against 11.0, with 10.85 aimed for. After three
changes it stands pending with that figure. What is left on the free clock is
mainly the port registers that the plan keeps ungated. Gating the ingress
input register on ``feat_tready`` (high in 17.5% of the workload's cycles) and
the egress skid register on its pop would save an estimated 0.15 to 0.2 mW of
flop and leaf clock power, about 10.95 to 11.0 mW in all, under the goal but
short of the aim. It changes the plan's rule for port registers and would need
the port skew of sign-off's clocks check, so it was not built. Only equiv,
power, goals and slack ran on the layouts. The goals check also reported
``die_area_um2`` and ``bench_cycles_per_vector`` as unmeasured, because those
come from checks that were not run with it. Build 0's slack was not run. The
activity comes from a run without cell delays, so glitch power is left out of
every figure.

The four surviving mutants got no better test, because the testbench and the
locked cases stay as they are. The leakage recovery layout of the derivative
(``signoff/shimla_me_4lane_eco.toml``) was not built, so its power is not
known and only the block's configuration has a pending row. The unit pages do
not yet describe the derivative's gates.
