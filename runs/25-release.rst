25 Release 1.2
==============

The record of release 1.2 was made from commit 9924228 in two clean clones
at once, one for the block (``make signoff-base SIGNOFF_ARGS=--record``) and
one for the leakage recovery ECO and the views
(``make eco-signoff views SIGNOFF_ARGS=--record``), each rebuilding the block
to GDS at 8 threads. Both builds gave the same final DEF as the working build
of run 24's build e, byte for byte. Every check of both sign-offs passed but
``goals``, which failed only because the pending rows of the power goal no
longer had anything under them::

    PASS  power        3 of 3 items passed, 863 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/cell_power_mw: nothing fails under the pending row shimla_me:goals:cell_power_mw: remove the row
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_power_mw=16.035 (block), 15.908 (ECO)

The rows were removed (commit 931f923). The ECO's first record run failed
the frozen check as well: it had swapped the 7 SLVT cells of the block to RVT
and LVT, and the check took each of those swaps for a removed cell, with 8,621
changes in all, while the 5,795 swaps from LVT to RVT passed as before. The
leakage recovery now leaves SLVT cells as they are (commit a3ec5f1), and the
frozen check then passed 20 of 20 items.

The project's own checks passed on both layouts::

    clock report: insertion at SS 357.3 to 399.9 ps over 8642 sinks
    clock report: 177 port registers from -5.9 to +5.9 ps about the mean arrival of 380.0 ps
    clock report: 8201 of 8614 flops (95.2%) behind a clock gate
    vt share: 41971 cells, RVT 80.9%, LVT 19.0%, SLVT 0.0%
    vt targets: RVT 94.7% from 80.9%, LVT 5.2% from 19.0%, SLVT 0.0% from 0.0%
    scan check: chain 0, 1077 flops, inverted 1, 257 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    floorplan check: PASS

The release run, ``make -k signoff`` with ``--release`` in a clean checkout of
commit 3631af9, whose build inputs are those of 9924228 for the block and of
a3ec5f1 for the ECO, rebuilt both layouts and repeated every figure of the
record: the final DEFs of the block and of the ECO equal the record's byte
for byte. Both sign-offs passed, the project's own checks passed on both
layouts, the hand-off views were built from the ECO's layout and passed their
checks, and the make target ended with status 0::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shimla_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       20 of 20 items passed, 284 s
    SIGNOFF PASS shimla_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    views check: PASS
    views timing: PASS

Three mutants survive, as in run 22. Two are those of run 22 (the reset
value of layer 1's ``product_valid`` and the spacing of flush steps), and the
third, the reset value of the correlation unit's ``pixel_load_q``, replaces
the inverted clock of layer 1's requantizer gate. The verification plan
(Known weaknesses) explains why no run at the ports can see them.

Power by unit and class
-----------------------

Standard-cell power on the workload at TT in mW, from ``make power-breakdown``
on sign-off's power check of run 22 (release 1.1) and of this run, block and
ECO. Repair buffers are the repair and hold buffers that layout adds, and
logic every other cell:

=====================  =================================  =================================  ========
Unit                   Run 22: flops, clock, repair,      Run 25: flops, clock, repair,      Run 25
                       logic, total                       logic, total                       ECO
=====================  =================================  =================================  ========
lane 0                 0.471 0.115 0.053 0.599 1.236      0.442 0.108 0.095 0.641 1.286      1.274
lane 1                 0.467 0.107 0.134 0.601 1.309      0.453 0.111 0.076 0.650 1.289      1.281
lane 2                 0.478 0.139 0.014 0.588 1.219      0.455 0.105 0.078 0.635 1.272      1.264
lane 3                 0.473 0.135 0.026 0.596 1.229      0.457 0.111 0.081 0.643 1.293      1.282
lane 4                 0.472 0.129 0.052 0.595 1.248      0.451 0.114 0.063 0.644 1.271      1.263
lane 5                 0.468 0.127 0.104 0.596 1.295      0.450 0.101 0.064 0.653 1.268      1.259
lane pairs             0.330 0.117 0.047 0.245 0.739      0.027 0.007 0.005 0.006 0.044      0.044
window buffer          0.203 0.153 0.341 0.258 0.955      0.200 0.181 0.409 0.288 1.079      1.077
layer 1                1.898 0.568 0.297 1.920 4.684      1.429 0.431 0.293 1.917 4.071      4.015
layer 2                0.621 0.217 0.056 0.489 1.383      0.553 0.276 0.062 0.482 1.373      1.364
ingress and sequencer  0.775 0.269 0.152 0.172 1.367      0.573 0.152 0.095 0.148 0.968      0.967
egress                 0.057 0.008 0.000 0.006 0.071      0.054 0.027 0.001 0.004 0.087      0.087
spares                 0.022 0.000 0.000 0.000 0.022      0.022 0.000 0.000 0.000 0.022      0.022
ports                  0.000 0.000 0.001 0.000 0.001      0.000 0.000 0.006 0.002 0.007      0.007
clock trunk            0.000 0.626 0.000 0.000 0.626      0.000 0.704 0.000 0.000 0.704      0.704
standard cells         6.733 2.709 1.278 6.664 17.385     5.566 2.428 1.328 6.713 16.035     15.908
=====================  =================================  =================================  ========

Clock gates on the workload
---------------------------

``make power-breakdown`` also reports, for each of the 135 clock gates, the
flops behind it, the share of the workload's cycles in which its enable is
high, and how often those flops change in the cycles in which they are
clocked. The flops of run 25 change in 37.3% of the cycles in which they are
clocked. The gates with the most flop power:

============================================  =====  ======  ========  ========
Gate                                          Flops  Open    Changes   Flops,
                                                                       mW
============================================  =====  ======  ========  ========
``u_layer1.u_product_gate``                   264    79.0%   39.0%     0.424
``u_layer1.u_accumulate_gate``                192    79.0%   41.7%     0.345
each lane's ``u_product_gate``                124    76.2%   45.0%     0.20-0.22
``u_layer2.u_select_gate``                    133    50.8%   47.8%     0.178
``u_layer2.u_product_gate``                   133    50.8%   48.1%     0.153
each weight register of layer 1               64     76.2%   49-51%    0.12-0.14
each lane's ``u_operand_gate``                64     76.2%   50%       0.10-0.12
============================================  =====  ======  ========  ========

Every large group changes in close to half of the cycles in which it is
clocked, so no gate there clocks flops that hold their value. Among the 431
flops on the free clock, layer 2's requantizer (47 flops, which recomputed
every cycle and changed in 18% of them) is now gated for finished sums
(commit 71d09f0). The largest that remain are the skid buffer's input
register (133 flops, changing in 5.5% of cycles, 0.16 mW) and the egress's
output register (32 flops, 0.04 mW), which are port registers and stay
ungated, and layer 2's weight flags (18 flops, 0.02 mW). Small groups such as
the lanes' five local shift flops stay on the free clock, because a clock
gate's own clock pin (2.2 fF) loads the tree more than five flops do.

Release figures
---------------

=============================================  ===========  ===========  ===========
Item                                           Run 22       Run 25       Run 25 ECO
=============================================  ===========  ===========  ===========
Standard-cell power on the workload at TT      17.38 mW     16.03 mW     15.91 mW
(goal at most 16.5 mW)
of it clock network                            2.71 mW      2.43 mW      2.43 mW
of it flops                                    6.73 mW      5.57 mW      5.56 mW
Memories by their Liberty model                28.38 mW     28.43 mW     28.43 mW
Sign-off's power_mw                            79.77 mW     78.47 mW     78.34 mW
Flops                                          8,804        8,614        8,614
Clock buffers, tree stage                      527          633          633
Clock buffers, final layout                    537          767          767
Setup at SS (sign-off)                         +29.3 ps     +36.5 ps     +23.5 ps
Hold at FF (sign-off)                          +9.6 ps      +11.2 ps     +11.2 ps
Clock insertion at SS (clock report)           272-299 ps   357-400 ps   357-400 ps
Cells (no fill, tap, decap)                    42,537       41,971       41,971
RVT, LVT, SLVT                                 84.0, 16.0,  80.9, 19.0,  94.7, 5.2,
                                               0.0%         0.0%         0.0%
Standard-cell leakage, TT 25 C                 11.6 uW      11.6 uW      8.1 uW
Static drop, worst rail                        0.88%        0.88%        0.88%
Mutants caught, all and control                28/30 19/20  28/30 19/20  28/30 19/20
=============================================  ===========  ===========  ===========

The planned tree has more buffers than release 1.1's, and less clock power:
each gate now drives one buffer beside it that switches only while the gate is
open, and the gates stand at their registers. The trunk and taps reach further
for the same reason, and the insertion at SS rose by about 90 ps, well inside
the plan's 450 ps. The tree's stability on a moved placement is in run 24.
The SLVT share before recovery is 7 cells in 41,971.

Run 25 did not try the two measures left in the analysis of release 1.1's
layout: gating the skid buffer's input register, which the plan keeps ungated
for the port registers' clock arrival (about 0.12 mW, 133 flops whose value
changes in 5.5% of cycles), and a local copy of the sequencer's phase flag at
each bank, which drives 29 buffers along the strip in every cycle (about
0.18 mW).
