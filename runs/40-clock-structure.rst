40 Clock structure of the 1.2 GHz grade and the derivative
==========================================================

Release 1.5 left the 1.2 GHz grade's and the derivative's clock reports
failing on the spread within a unit (33.5 ps in the grade's layer 2, 35.0 ps
in the derivative's, against 30 ps), while sign-off's clocks check passed.
Runs 30 and 37 traced it to the planned tree. A unit's branches stood 50 to
56 ps apart before the balance pass, the window gate's 576 registers on both
sides of the line buffer hung on one long branch, and the balance pass,
which reaches only the nets of a unit's earliest and latest registers,
closed the rest along a path that a five-register reset change moved by
14 ps.

The new structure (design plan, Clock structure of the 1.2 GHz grade and the
derivative) clones such gates by memory side and tap span, keeps every
register behind a tap, a gate or stand-in, a driver and a leaf, gives each
side of a memory column its own taps, and pads a short branch once at its
head. The 1.0 GHz grade keeps its released script. Each try ran the
derivative's tree from its release 1.5 placement at 8 threads, then routed,
extracted and ran the clock report, and the same for the 1.2 GHz grade.
Power is sign-off's power check on the routed block (``--only power``) with
``make power-breakdown`` on it.

Tries
-----

=====  ====================================  ========  ===================  ============  ==========
Try    Pads                                  Pads,     Derivative layer 2   Worst unit,   Derivative
                                             deriv.    before pads, after   routed,       power,
                                             and 1.2   pads, after balance  deriv. and    clock
                                             GHz       (placement)          1.2 GHz       (mW)
=====  ====================================  ========  ===================  ============  ==========
1.5    none (release 1.5's tree)             0, 0      55.1, -, 33.0        35.0, 33.5    11.090,
                                                                                          1.773
1      a BUFx2 chain at every head that      254, 337  53.0, 29.6, 20.8     24.6, 25.1    11.681,
       lacks more than 8 ps                                                               2.361
2      one delay cell a head, chosen by its  -         overshot: lanes      not routed    -
       Liberty delay                                   37 to 42 ps, u_corr
                                                       47 ps after pads
3      one delay cell a head, chosen by its  179, 223  53.0, 27.8, 18.7     21.9, 23.0    11.504,
       delay in place                                                                     2.192
4      as 3, with a BUFx2 driver for a lone  188, -    65.1, -, -           not routed    -
       leaf and BUFx2 leaves up to 6 regs
5      a pad shared by up to three heads     50, 67    53.0, 39.1, 20.1     21.9, 26.6    11.411,
       within 20 um, its delay read in                                                    2.091
       place and corrected
6      as 5, judged on the branches, then    86, 143   53.0, 28.3, 17.6     23.2, 27.9    11.420,
       a pad a head for what is left                                                      2.097
7      as 6, port units aimed at the mean,   86, 146   53.0, 28.3, 19.3     23.0, 26.6    11.425,
       SDFHx4 configuration registers                                                     see run 41
=====  ====================================  ========  ===================  ============  ==========

Try 1 showed that the structure closes the spread, and that the pads cost
power. Its BUFx2 pads drew 0.467 mW on the derivative, because a pad
ahead of a gate runs on every cycle, while the gates behind them are open in
21% of the cycles on average. Try 2 took the delay cells' Liberty delays
(19 to 52 ps at a 1.44 fF load), but in place, behind a tap's slew and in a
chain, the same cells took 22 to 76 ps, and the pads overshot. Try 3 used the
delays read in place and cut the pads to 179, but the 1.2 GHz grade then
drew 19.97 mW against its goal of 19.8 mW. Try 4 gave small branches slower
cells instead of pads, which made layer 2 wider before the pads (65.1 ps), so
it was dropped at the tree. Try 5 groups the heads that need a pad by the net
that feeds them and the delay they lack, up to three within 20 um, reads each
pad's delay after every round, and takes a faster cell or removes the pad
where it leaves a branch more than 8 ps late. It needs 50 and 67 pads, but
on the derivative's RTL before the reset change (below) layer 2 still read
53.3 ps after the pads and 33.4 ps routed, with port registers at -32.0 ps,
because a delay cell's slow edge also slows the gate behind it, so a pad
judged by its own delay overshot and was taken out. Try 6 judges each shared
pad by the branches behind it and gives the heads that no shared pad serves a
pad each. Try 7 (commit b4a60f3) is try 6 with two changes for the 1.2 GHz
grade's views, described below, and is the flow of release 1.6.

The 1.2 GHz grade's standard-cell power on the workload read 19.97 mW with
try 3 and 19.66 mW with try 6 on the block, against its goal of 19.8 mW and
19.10 mW in release 1.5. Its clock took 3.388 mW with try 6 (2.825 mW in
release 1.5), of it 0.437 mW in 143 pads. The derivative's clock took
2.097 mW with try 6 against 1.773 mW in release 1.5 (0.230 mW in 86 pads,
0.11 mW more in the taps and stand-ins of each side, and 0.19 mW less in the
trunk), so its block and its leakage recovery layout now miss the 11.0 mW
goal (run 41).

The first routed port-register figures of try 1 on the 1.2 GHz grade were
-41.6 ps at ``rst_west_n`` and -30 ps at the egress output stage before the
port aim was added, because the pads raised the mean arrival by 18 ps while a
unit's own longest branch set its aim. A unit that holds port registers now
aims no earlier than 10 ps before the mean.

Stability
---------

The derivative's release 1.5 RTL and its RTL before the shift copies' reset
change (``derivative/lanes4.patch`` of commit ae41bff, the pair that moved
layer 2 from 20.9 to 35.0 ps in run 37) were each laid out with try 5's
and try 6's flows, the final RTL at 8 threads and the earlier one at 4.

====================================  ===========  ============  ================
Derivative RTL                        Layer 2      Worst unit    Clock report
====================================  ===========  ============  ================
release 1.5 (final), try 5            19.9 ps      21.9 ps       PASS
before the reset change, try 5        33.4 ps      33.4 ps       FAIL, and port
                                                                 registers at
                                                                 -32.0 ps
release 1.5 (final), try 6            20.8 ps      23.2 ps       PASS
before the reset change, try 6        23.1 ps      23.1 ps       PASS
release 1.5 (final), try 7            23.0 ps      23.0 ps       PASS
before the reset change, try 7        20.2 ps      20.6 ps       PASS
====================================  ===========  ============  ================

On the RTL before the reset change, try 7's tree read 95.5 ps in layer 2
before the pads, 32.4 ps after them and 19.8 ps after the balance, with 21
clones and 98 pads, against 53.0, 28.3 and 19.3 ps, 34 clones and 86 pads
on the final RTL. The routed results of the two RTLs lie 2.8 ps apart in
layer 2 and 2.4 ps apart in the worst unit, against 14.1 ps in run 37. Their
port registers lie within -9.4 and +8.7 ps and within -17.3 and +5.7 ps of
the mean arrival.

Views
-----

The pads put the chains' first flops later against the block's earliest clock
pin, an unpadded gate, from which the hand-off views hold ``scan_in``. Try 3's
1.2 GHz views missed that hold at 0 ps by 2.6 ps at SS::

    views timing: FAIL func SS scan_in hold at 0 ps slack -2.6 ps

The structured flow now repairs the scan inputs' hold with 30 ps over the
shift mode's constraints, and both variants' views timing passes.

With try 6 the 1.2 GHz grade's ``flow_tready`` then missed the views' input
budget by 8.3 ps at SS, because a unit's port registers could stand up to
18 ps before the mean arrival while the model's latest insertion sets the
budget. Try 7 aims such a unit at the mean, and the same figure reads
+34.1 ps (+2.2 ps in release 1.5).

The comparison of the 1.2 GHz grade's packet views with its new leakage
recovery views failed two ways. At TT the model writer put the arc from
``clk`` to ``feat_tready`` on other load breakpoints in the two models, and
the compare counted that as a difference. It now compares such tables at
every breakpoint of either by interpolation (0.33 ps apart at most), and a
copy with that arc moved by 0.8 ps fails at four points. At SS the clock's
minimum period moved from 812.99 to 813.94 ps on try 3's layout, and from
813.0 to 846.3 ps on try 6's, where the packet layout failed setup by 13.0
ps. The packet ECO taps ``cfg_target`` and the other configuration registers,
and its wire raised the load on ``cfg_target[0]``'s SDFHx1 from 2.8 to
9.6 fF, 41 ps more on its way to layer 2's weight gates and their clones.
Try 7 gives those six registers an SDFHx4 in the base layout, and the packet
views then agree with the leakage recovery views within 0.5 ps in all six
models, minimum period included (run 41).

Not run
-------

Dynamic IR drop, antenna checks and timing inside the SoC were not run. The
power figures use sign-off's workload activity from a run without cell
delays.
