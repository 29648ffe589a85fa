20 One-stage lane requantizer and the clock tree's slew aim
===========================================================

The lanes' requantizer had two stages, and its first stage registered a 21-bit
rounded sum and a copy of the shift in every lane, clocked with the lanes. The
rounding add now shares the result stage with the shift and the saturation
(commit 9da6653), which saves 26 flops a lane and a cycle of lane latency. A
review estimated the merged stage at about 1,000 ps at SS (design review R30)
and found that the static shift then crossed the strip in one cycle (R31).
The placed build met the merged stage by 5 to 15 ps before repair, and each
lane now keeps a copy of the shift.

At the same time the clock tree was given a slower slew aim. The tree builder
aimed its leaves at 42 ps at SS, about 30 ps at TT against sign-off's limit of
60 ps, and run 17's tree had 793 buffers. A study on run 17's placement built
trees at several settings and estimated their power on the workload's activity
at TT::

    stock                         803 buffers, 680 leaves, 3.66 mW
    -max_slew 55                  529 buffers, 448 leaves, 3.28 mW
    -max_slew 50                  553 buffers, 456 leaves, 3.45 mW
    no BUFx12f at the leaves      811 buffers, clock gate pins at 66 ps at TT

The balance step could also resize a leaf to BUFx2 without a slew check, which
put a register over 60 ps in two of the trees, so BUFx2 left its moves.

The builds of this run, each taken to GDS with sign-off's power and slack
checks, showed that the tree's size did not follow the aim:

=====  ===============================  ========  =========  ===========  ===========
Build  Change                           Buffers   Clock, mW  Cells, mW    Setup at SS
=====  ===============================  ========  =========  ===========  ===========
a      one-stage requantizer, aim 55    675       2.67       16.64        +23.7 ps
b      a with the lanes' shift copy     698       2.94       17.42        +35.1 ps
c      b with a power recovery pass     698       2.93       17.41        +73.5 ps
d      layer products as rows, aims     724       3.16       18.12        +25.6 ps
       50 to 60 by buffer area
e      d with spares, by buffer count   706       2.98       17.84        +24.1 ps
=====  ===============================  ========  =========  ===========  ===========

Build b differs from a by 30 flops, yet its cell power rose by 0.78 mW. Its
tree made 152 leaves of BUFx12f (0.98 mW) where a's made 25, and the repair
used 14.1% SLVT against 11.8%. On b's placement the tree took 708 buffers at
an aim of 55 ps, 513 at 60 ps and 717 at 65 ps. The power recovery pass of c
(``repair_timing -recover_power``) gave no power back and was dropped.

Builds d and e built a tree at each aim in one session and built the chosen
aim again. The second build did not repeat the first, because the earlier
builds had moved cells in legalization: e chose 55 ps for its 531 buffers and
then got 706. The flow now builds each aim in a session of its own from the
placement (``flow/cts_aim.tcl``) and then the aim with the fewest buffers in
the clock tree stage, which repeats the chosen tree exactly (run 21).

The leakage recovery ECO of build b stopped with hold 0.3 ps under the base's
9.9 ps, through the loads of swapped cells beside a hold path. The ECO now
skips cells that load a clock net and undoes swaps on and beside hold paths
under the margin (commit 31b0f9b). Its power on b's layout was 17.05 mW
against 17.42 mW for the block.
