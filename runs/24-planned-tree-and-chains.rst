24 A planned clock tree, and scan chains stitched by clock gate
===============================================================

The clock tree of release 1.1 was built at slew aims of 50, 55 and 60 ps, each
in a session of its own, and the build with the fewest buffers was kept. The
count followed the tree builder's leaf clustering, not the design. On run 22's
placement the three aims gave 527, 781 and 766 clock buffers, and the same
placement with the nine spare groups one row higher gave 523, 514 and 742.
The builder's own options did not steady it: with a cluster size of 40, a
diameter of 30 um and BUFx8 leaves it built 714 buffers on the one placement
and 864 on the other, because its size and diameter only cap a cluster. The
placer also left the clock gates beside their enables, 22.9 um on average and
up to 58 um from the centre of their registers.

The tree is now planned below a trunk (commit f0704d2). Each clock gate is
placed at the centre of its registers, its registers are split into leaves of
at most 40 registers and 35 um of span, and the gate drives one buffer beside
it, which drives the leaves. The ungated registers hang the same way behind
BUFx4 stand-ins, BUFx16f taps feed the gates and stand-ins, and the tree
builder makes only the trunk from the west-edge pin to the taps. The sizes are
derived in the plan (Clocks and budgets, Clock tree sizes). There is one build
and no choice among builds.

The scan chains crossed from one clock gate's registers to another's at 3,470
of 8,796 hops, and 1,466 of those hops carried hold buffers for the shift mode,
because the OCV derate applies to the whole unshared part of the two clock
paths. Every such buffer toggles with its flop in the functional mode. The
chains are now stitched group by group (commit 08280c3): the registers of each
gate, and the ungated ones in 20 um spans, get a short path of their own, and
the groups are strung from east to west. On release 1.1's netlist this took
the hold buffers on scan hops from 1,628 (0.072 mW) to 89 (0.010 mW).

Stability
---------

The planned tree was built on run 22's placement and on the same placement
with the spare groups one row higher. A later sizing of the drivers, which is
not in this release, gave 614 and 607 buffers there, and clock power after the
tree stage of 2.667 and 2.654 mW by an OpenSTA estimate at TT with placement
parasitics and the workload's activity (4% above sign-off on release 1.1's
own tree). The version in the release gave 732 and 728 buffers after the tree stage.
On release 1.2's netlist the tree stage was then built from the release
commit on its own placement (the record build of run 25, at 8 threads) and on
one with the spare groups one row higher (placement onwards at 4 threads),
and both went to GDS and through sign-off's power and slack checks:

==============================================  ===============  ===============
Item (routed, sign-off unless stated)           Release          Spares one row
                                                placement        higher
==============================================  ===============  ===============
clock buffers in the final layout               767              761
clock buffers after the tree stage              633              633
clock network on the workload at TT             2.428 mW         2.431 mW
standard-cell power on the workload at TT       16.035 mW        16.037 mW
setup at SS                                     +36.5 ps         +34.4 ps
hold at SS and FF                               +11.2 ps         +11.3 ps
==============================================  ===============  ===============

The two agree within 0.8% in clock buffers and 0.1% in clock power. The
balance pass and the memories' buffers add the buffers between the tree stage
and the final layout.

Builds on release 1.2's netlist
-------------------------------

Build c is run 23's last, with release 1.1's chains and tree. Build d adds the
chains stitched by gate, and build e the planned tree. Each went to GDS at 8
threads, and sign-off ran its power and slack checks on it. Power is in mW:

=====================  =========  =========  =========
Unit                   c          d          e
=====================  =========  =========  =========
lanes 0 to 5           7.817      7.754      7.679
lane pairs             0.044      0.045      0.044
window buffer          1.022      1.054      1.079
layer 1                4.097      4.111      4.071
layer 2                1.321      1.336      1.373
ingress and sequencer  1.065      0.979      0.968
egress                 0.085      0.071      0.087
spares                 0.022      0.022      0.022
clock trunk            0.678      0.657      0.704
flops                  5.611      5.573      5.566
clock network          2.580      2.439      2.428
repair buffers         1.278      1.309      1.328
other logic            6.686      6.717      6.713
standard cells         16.154     16.037     16.035
scan-hop hold buffers  1,438      68         86
                       0.043 mW   0.004 mW   0.006 mW
tree-stage buffers     522        484        633
setup at SS            +35.1 ps   +24.5 ps   +36.5 ps
hold at SS and FF      +9.7 ps    +11.8 ps   +11.2 ps
=====================  =========  =========  =========

Build e's clock report passed: insertion at SS of 357.3 to 399.9 ps, the port
registers within 5.9 ps of the mean arrival, and at most 25.4 ps within a unit
(layer 2). The planned tree spends less on the gated leaves, whose drivers
switch only while their gate is open, and more on the trunk and taps, which
reach further now that the gates stand at their registers.

On release 1.1's netlist the version in this release failed the clock report
in layer 2 (36.3 ps against 30 ps), and the later sizing of the drivers at
31.4 ps, so the spread within layer 2 is the tree's weak point. Both passed
sign-off's slack and power checks there.
