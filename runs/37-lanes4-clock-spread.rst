37 Layer 2's clock spread on the four-lane derivative
=====================================================

The clock report of the derivative's first layout (run 35) read a spread of
36.7 ps within layer 2 against the plan's 30 ps, while every other unit stood
at 22.6 ps or less and sign-off's clocks check passed::

    clock report: unit u_layer2              2659 sinks, skew  36.7 ps, from u_layer2.shift_local[4]$_DFF_P_ to u_layer2.window_right[0][49]$_DFF_P_
    clock report: FAIL skew in u_layer2 of 36.7 ps is over 30 ps

The same flow gives the 1.0 GHz grade 22.9 ps there. The tree's balance
started from 55.8 ps in layer 2 at the derivative, against 32.2 ps at the
grade, and stopped at 35.4 ps with no move that helped.

Cause
-----

A listing of every leaf of layer 2 on the extracted layout, with its arrivals
and the buffers above it, showed the spread between kinds of branch rather
than along the strip. The earliest leaves, 267 to 272 ps, hang on the small
gates (the stage, sum and queue gates, one or two leaves each) and on the
stand-in of the ungated registers, whose drivers carry one or two leaves. The
latest, 297 to 304 ps, hang on the window gate (576 flops in 20 leaves) and
the select gate, whose single driver of each branch carries 16 to 20 leaves
and the wire to the registers on both sides of the line buffer. At 6 lanes each
of the window gate's 15 leaves held 38 or 39 registers. At 4 lanes the same
split of its 576 registers, which lie on both sides of the line buffer, left
five more leaves of 1 to 19 registers beside the full ones, at 283 to 298 ps.

The balance moves only the nets that hold a unit's earliest and latest
registers: it resizes or feeds their leaf buffer, or puts a buffer among an
early leaf's loads. None of these reaches the driver that sets the delay of
a whole large branch.

Tries
-----

Each try ran the flow from placement to GDS at 8 threads and the clock
report on its own extraction.

====  =========================================================  ==========  ============
Try   Change                                                     Balance at  Layer 2,
                                                                 the tree    routed
====  =========================================================  ==========  ============
1     the grades' plan and balance (run 35)                      35.4 ps     36.7 ps
2     the balance may also resize the driver one level above a   30.0 ps     33.0 ps
      leaf, at the tree                                                      (33.1 ps with
                                                                             the same at
                                                                             routing)
3     as 2, and leaves of up to 6 fF (8 registers) take a BUFx4  29.9 ps     31.1 ps
      instead of 12 fF (17 registers)                                        (31.2 ps with
                                                                             the same at
                                                                             routing)
4     as 3, with 4.2 fF (6 registers)                            not read    96.0 ps, and
                                                                             the ingress,
                                                                             layer 1 and
                                                                             port registers
                                                                             also missed
====  =========================================================  ==========  ============

A fifth try, a buffer ahead of an early leaf's driver, met the same spread at
the tree (30.0 ps) and stopped the routing stage's balance, whose trial
buffers on unrouted nets the incremental global route could not take, so it
was dropped. Try 3's settings stand in ``derivative/lanes4.mk``
(``CLOCK_BALANCE_UPPER`` and ``CLOCK_LIGHT_LOAD``). The grades' flow reads
neither, and a rebuild of both grades' base layouts with the changed scripts
equalled release 1.4's DEFs byte for byte.

With try 3 the earliest register of layer 2 was still
``u_layer2.shift_local[4]`` on the ungated stand-in, and the latest a window
register east of the line buffer, 1.1 ps over the plan.

Run 36's gating changes then put the shift copies and the loaded flags behind
gates, so the stand-in of layer 2 lost its early registers. On that RTL the
flow at 8 threads with try 3's settings read 20.9 ps in layer 2 and passed
the clock report, and the same RTL without them read 31.2 ps::

    clock report: insertion at SS 277.7 to 322.9 ps over 7351 sinks
    clock report: unit u_layer2              2659 sinks, skew  20.9 ps, from u_layer2.g_weight_output[0].g_weight_tap[8].word[53]$_DFF_P_ to u_layer2.g_weight_output[0].g_weight_tap[5].word[32]$_DFF_P_
    clock report: 173 port registers from -19.4 to +4.1 ps about the mean arrival of 306.8 ps
    clock report: PASS

==============================  ==========================  ==========================
Layout                          Layer 2, routed             Clock report
==============================  ==========================  ==========================
first RTL, grades' settings     36.7 ps                     FAIL
first RTL, try 3                31.1 ps                     FAIL
run 36's RTL, grades' settings  31.2 ps                     FAIL
run 36's RTL, try 3             20.9 ps                     PASS
final RTL, try 3                35.0 ps                     FAIL
final RTL, try 3, four nets at  36.5 ps                     FAIL
each end of a unit
==============================  ==========================  ==========================

The final RTL differs from run 36's only in the reset value of the shift
copies (five registers of five bits), and the spread came back to 35.0 ps.
The balance stopped early on that layout, at 113.8 ps over the goals in all
units, with the earliest register
``u_layer2.sum_bias[10]`` and the latest a window register. A last try let
the balance take the four earliest and latest nets of each unit instead of
two, and read 36.5 ps, so it was not kept.

The spread follows the path that the greedy balance takes more than the
design, and the tries above do not bring it under 30 ps on every layout. The
derivative keeps try 3's settings, and its clock report stands in
``signoff/pending`` with the release run's figure. Sign-off's clocks check,
which holds the port registers and the clock slew, passes on every layout.

One wrong reading was made and corrected on the way. A build folder copied
from run 35 kept run 35's extraction, which make did not remake under
``-o 6_final.def``, and the clock report then read 55.8 ps against the wrong
wires. The figures above come from extractions of each try's own layout.
