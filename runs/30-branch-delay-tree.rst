30 Clock branches built to one delay
====================================

Layer 2 held the widest clock spread of release 1.2, 25.4 ps of the 30 ps
limit, and the same tree missed the limit on release 1.1's netlist (36.3 ps,
run 24). Its registers were read by gate on release 1.2's routed layout, with
the arrival at SS from the extraction that the clock report reads:

=============================  =========  ===================  ====================  ===========
Gate of layer 2                Registers  Leaves (registers)   Driver, leaves, wire  Arrival, ps
=============================  =========  ===================  ====================  ===========
window                         576        15 (38 or 39)        BUFx8, 15, 116 um     390.1-398.8
select                         133        8 (4 to 33)          BUFx8, 8, 97 um       373.9-395.3
product                        133        5 (16 to 34)         BUFx8, 5, 35 um       381.7-392.1
18 weight registers            64 each    4 to 7 (2 to 16)     BUFx8, 4-7, 72-87 um  373.7-397.6
two window stages              64 each    7 (1 to 16)          BUFx8, 7, 78 um       376.5-398.0
four queue entries             71 each    2 (35 or 36)         BUFx4, 2, 16 um       382.5-396.1
sum, accumulator, requantizer  28 to 50   4 or 5 (3 to 25)     BUFx8, 4-5, 45-62 um  379.5-391.5
two bias words                 24 each    1                    BUFx4, 1, 1 um        374.5-386.8
ungated, seven stand-ins       2 to 17    1 to 6               BUFx4 or BUFx8        373.4-392.5
=============================  =========  ===================  ====================  ===========

The gates stand at the centres of their registers, between 4 um and 52 um east
of the west edge. The weight registers spread over 60 um by 30 um of the north
half, each gate's 64 flops over 82 to 92 um of half perimeter, and the window
over 43 um by 39 um. The earliest registers (373 to 375 ps) hung on one
stand-in and on single leaves of the select and weight registers, and the
latest (over 395 ps) lay in the window, the two window stages and the weight
leaves that the greedy pass had delayed.

The tree as planned, before the greedy pass, spread over 53.7 ps in layer 2
(347.0 to 400.8 ps on the placement's estimate), and the pass needed 80 moves
at the tree stage and 70 on the global routes to bring it to 23.5 ps. The late
end was the window. Its single driver carried 15 leaves over 116 um of wire
and took 43 ps against 27 ps for a driver of one leaf, its leaves reached
their inputs 9.7 ps apart, and its full BUFx8 leaves took 53 to 55 ps against
35 ps for the 24 registers of a bias word. Leaves of up to 7 registers on
BUFx4 took 35 ps on average, and leaves of 16 took 50 ps. Over the whole block
the branches from a gate's clock input to its registers ran from 82 to 135 ps.
In the routed layout the trunk reached three of layer 2's taps at 225.4 to
225.8 ps and the three that also fed lanes 0 and 1, bank 0 and the egress at
243.1 to 247.1 ps. The tree builder balances whole taps, and cannot even out
the branches within a tap.

The change
----------

Every branch is now built to one delay (commit 75e1228). A gate's registers
are split into the fewest equal leaves within the leaf's load and span, and
every eight leaves get a driver beside the gate. Each driver and then each
leaf takes the size, BUFx2 to BUFx8 and BUFx2 to BUFx12f, that brings its
branch nearest the common delay, within 60 ps of slew at the leaves' inputs
and 55 ps at the registers. Every branch but the window's was still short of
the window's 137.5 ps after that, so 218 BUFx2 delay buffers went after the
gates and the sizes were chosen again. After the trunk each tap takes the
size, BUFx8 to BUFx24, that brings its registers nearest one arrival. The
greedy pass stays for the rest. Its delay buffers had stood at the origins of
their loads, which put up to 49 um of clock wire between a buffer and a weight
memory's clock pin, and now stand at the loads' clock pins (commit 1eecbaf).

Two variants were built and dropped. Four leaves a driver put four drivers on
the window's gate, whose ICGx1 then took 64 ps instead of 29 ps. Taps kept to
the bays between memory columns cut the insertion to 297 to 335 ps, but left
lane 3 at 29.9 ps and the ingress at 29.7 ps.

Results
-------

Both layouts are routed from release 1.2's netlist and placement at 4 threads;
the new one is the build of commit 75e1228 in this run. Spread within each
unit at SS from ``make clock-report``, in ps:

=======================  ============  ============
Unit                     Release 1.2   Run 26
=======================  ============  ============
layer 2                  25.4          19.5
layer 1                  20.8          27.0
ingress                  22.1          20.8
sequencer                20.7          13.8
lane pairs               12.6          13.1
lanes 0 to 5             10.7 to 19.7  7.0 to 19.2
banks 0 to 5             11.8 to 15.7  6.2 to 17.6
egress                   10.6          5.9
=======================  ============  ============

=================================================  ===============  ===============
Item                                               Release 1.2      Run 26
=================================================  ===============  ===============
insertion at SS                                    357.3-399.9 ps   357.0-387.8 ps
port registers about the mean arrival              -5.9 to +5.9 ps  -11.7 to +4.5 ps
widest unit as planned, before the greedy pass     53.7 ps          22.7 ps
greedy moves, tree stage and global routes         80 and 70        15 and 5
clock buffers after the tree stage                 633              985
clock buffers in the final layout                  767              1000
clock network on the workload at TT                2.428 mW         2.609 mW
of it the trunk                                    0.704 mW         0.741 mW
standard-cell power on the workload at TT          16.035 mW        16.284 mW
sign-off's power_mw                                78.47 mW         78.72 mW
setup at SS after routing, flow's estimate         +29.9 ps         +17.8 ps
hold after routing, flow's estimate                +11.2 ps         +11.0 ps
=================================================  ===============  ===============

The power figures are sign-off's power check on each layout (``signoff run
--only power``, which passed) and ``make power-breakdown``; the memories'
figures rest on their typical-only Liberty and are estimates.

Layer 2 gained 5.9 ps, and its earliest and latest registers now both lie in
the two window stages, whose leaves hold 1 to 8 registers. Layer 1 lost 6.2
ps. Its branches met within 17.6 ps after the tree stage, but one tap stands
west of the weight column and feeds the gate of weight memory 1's output
register east of it. On the global routes layer 1 spread over 29.1 ps, and in
the routed layout that register's 64 flops arrive at 375.9 to 384.0 ps against
357.0 to 373.2 ps for the rest of layer 1, because their tap's input is 24 to
29 ps later than the other taps' of layer 1. The greedy pass found no move
that helped. The port registers now reach 11.7 ps before the mean, within the
plan's 30 ps.

The delay buffers and the extra leaves cost 0.18 mW of clock power, and the
standard cells stand 0.22 mW under the goal of 16.5 mW instead of 0.47 mW. At
the 1.2 GHz grade the same energy per cycle would give about 19.54 mW against
19.8 mW, an estimate that was not built. The even split makes many small
leaves where a gate's registers lie far apart (bank 0's write data has 33
leaves of 2 registers, and the leaves number 564 against 448). A split into as
many equal leaves as the halving gave (448 leaves) left bank 2, lane 2, the
lane pairs and the ingress at 72 to 76 ps as planned, and was dropped.

The empty rows of the middle
----------------------------

The placement's density (``make density-report`` on release 1.2's
``3_place.def``) reaches 67% in bins of 10 um, about the placer's target of
62%. The middle rows hold 2,433 um2 of cells in 6,021 um2 of rows (40%, 44% in
the north half and 36% in the south), the south-east corner from 180 um to
bank 2 and up to 30 um holds 10 um2 in 700 um2, and lanes 2 and 3's channel
holds 594 um2 in 1,203 um2, most of it in its north half. Release 1.2's
placement, placed for 1.0 ns and timed at 0.833 ns, had a worst setup slack of
-159.2 ps (layer 1's products -159.2, layer 2 -159.0, lanes' final add -115.9
and layer 1's accumulation -115.2 ps). The placement was run again from
release 1.2's floorplan at 0.833 ns, with the target at 62% and at 50% and the
placer's seed at its default, 2 and 3. The plan (Floorplan) gives the results.
The target of 50% gave the better worst and total slack in each draw, but the
figures stop before the clock tree and repair, so the target was not changed.

Not run
-------

Sign-off's slack, clocks and electrical checks did not run on the new layout,
so its setup and hold are the flow's estimates. Neither did the 1.2 GHz
grade's build, the leakage recovery ECO, equivalence, the scan and four-state
checks, or the IR check, whose currents rise with the clock power.
Not taken
---------

The branch-delay tree was then built on release 1.3's netlists (the egress
skid register and the write-data select), from their own placements at 8
threads. There one branch came out far longer than the rest, and every other
gate was padded toward it::

    1.0 GHz:  cts: branches 86.3 to 238.8 ps, 922 delay buffers
              clock balance: start, 820.3 ps over the goals; u_layer1 72.1, u_layer2 37.8, ...
              worst slack max -97.7   (after the tree stage's repair)
    1.2 GHz:  cts: branches 86.8 to 146.3 ps, 294 delay buffers
              cts: 1113 clock buffers, 10 of them in the trunk

Against 633 clock buffers and a widest unit of 54 ps before the balance pass
with the tree of release 1.2, the padding follows the single longest branch
of each placement, so its cost and spread move with the placement as the
leaf clustering of release 1.1 did. The release keeps release 1.2's tree and
the balance pass; the delay buffers of the balance now stand at their loads'
clock pins (commit 1eecbaf), and the cause that this run found for layer 2's
spread stands in the plan (Clocks and budgets).

A narrower change then gave each group of at most eight neighbouring leaves a
driver of its own, which splits only the window's 15 leaves, with the rest of
release 1.2's plan kept. On release 1.3's 1.2 GHz placement the tree builder
then built a trunk of 3 buffers instead of 6, and before the balance pass the
units spread far wider than without the change::

    with a driver per eight leaves:  clock balance: start, 1019.5 ps over the goals; u_layer1 95.7, u_layer2 94.1, ... u_corr.g_lane[1] 68.4
    without (release 1.2's plan):    clock balance: start, 339.9 ps over the goals; u_layer1 40.9, u_layer2 49.2, ... u_corr.g_lane[1] 27.3

Its cause was not found in the time, and it is not taken either. Layer 2's
spread therefore stays the greedy pass's to close, as in release 1.2.
