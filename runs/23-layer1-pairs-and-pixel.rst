23 Layer 1's carry-save products and a current pixel held a vector
==================================================================

This is the second attempt at the power goal of 16.5 mW. It started from a
breakdown of release 1.1's standard-cell power on the workload (run 22) by
unit and class, made with ``make power-breakdown`` from sign-off's own power
table. Layer 1 took 4.68 mW, the most of any unit. Its 384 product flops and
136 flops of product sums changed in about half of the cycles in which they
were clocked, and cost 0.93 mW with their clock. The lane pairs' current
registers, with the sequencer's two stages of the current half before them,
changed in every cycle of a vector and cost 1.1 mW.

Layer 1 now keeps the three products of a channel as one carry-save pair, with
no product-sum stage, and takes the rows' excess off once a vector through the
bias register (commit d9986a1). Its review found the stored carry bits
numbered from 1, which the rtl check cannot match (R36), and 16 constant
flops (R38). Both were fixed in commit 2898fb6. The lane pair register now
holds the whole current pixel, loaded once a vector straight from the pixel
queue's head, and each lane picks its half through its own multiplexer
(commit 57af842). Layer 2's requantizer is clocked only for a finished sum
(commit 71d09f0).

The repair buffers that moved from build to build in release 1.1 sat on the
pair registers' outputs. Each pair flop drove an inverter that fed 19 to 29
gate inputs in two lanes, up to 123 um away, and on run 22's layout 319
buffers (0.34 mW) hung on these nets and on the wires to them. All of them
came from the design-rule repair inside the timing-driven placement, not from
setup repair. A pair flop sits between one source and about 20 sinks, so no
force fixes its place, which follows the first placement of each netlist, and
the buffers then freeze that state. Moving the spare groups left them as they
were, since the spares are placed later, but every change of the netlist gave
a new set. A fence that held the pair registers with their lanes cut the
buffers on their outputs from 282 to 59, yet moved the long wire to their
inputs, for a net gain of 0.07 mW. With the whole pixel held a vector, these
nets change once a vector instead of in every cycle, so their buffers, where
the placement puts them, cost almost nothing (lane pairs 0.04 mW in build c).

Build b showed the lanes 1.0 mW higher than build a. Each lane's half flag
toggled in every cycle, idle ones too, so the multiplexers moved the digit
rows while the lane had nothing to do. The flag now holds between reads
(commit 2898fb6, build c), and the lanes came back to within 0.05 mW of
build a each, which is the multiplexers' own cost.

Each build went to GDS with the flow of release 1.1 (clock tree aims of 50, 55
and 60 ps, the fewest buffers kept), and sign-off ran its power and slack
checks on it. Power is in mW, from ``make power-breakdown``:

=====================  =========  =========  =========  =========
Unit                   Run 22     a          b          c
=====================  =========  =========  =========  =========
lanes 0 to 5           7.536      7.478      8.518      7.817
lane pairs             0.739      0.730      0.044      0.044
window buffer          0.955      0.946      0.921      1.022
layer 1                4.684      4.112      4.133      4.097
layer 2                1.383      1.370      1.308      1.321
ingress and sequencer  1.367      1.415      1.072      1.065
egress                 0.071      0.071      0.066      0.085
spares                 0.022      0.022      0.022      0.022
clock trunk            0.626      0.669      0.645      0.678
flops                  6.733      6.239      5.638      5.611
clock network          2.709      2.616      2.381      2.580
repair buffers         1.278      1.283      1.375      1.278
other logic            6.664      6.675      7.337      6.686
standard cells         17.385     16.813     16.731     16.154
tree-stage buffers     527        497        504        522
flops, spares aside    8,804      8,570      8,630      8,614
setup at SS            +29.3 ps   +22.2 ps   +21.5 ps   +35.1 ps
hold at SS and FF      +9.6 ps    +9.0 ps    +9.7 ps    +9.7 ps
=====================  =========  =========  =========  =========

Build a is commit d9986a1, b is 57af842 (with 71d09f0), and c is 2898fb6,
each built at 6 or 8 threads in the working folder. Vt shares, leakage and
the rest of sign-off were not run on these builds. The bench passed on each
commit, and ``scripts/lanes_check.sh`` passed at 4, 5 and 6 lanes on d9986a1
and 57af842.

Build c's clock network spent 0.2 mW more than build b's for 18 more buffers,
with the tree again picked among three aims, which the next run replaces.
