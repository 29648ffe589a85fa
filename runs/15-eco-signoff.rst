15 Leakage recovery on the balanced block
=========================================

``make signoff SIGNOFF_ARGS=--record`` in the clean checkout of run 14 (commit
0e09592) went on to the leakage recovery ECO on run 14's routed database, its
sign-off and the hand-off views.

Before the run, the recovery script was found to use its 20 ps setup margin
also as its pass bar, so that a base whose worst setup path has less than
20 ps fails the ECO whatever it swaps. Run 14's base has 5.9 ps in the layout
flow's timing. The ECO was not run with the old bar. The bar is now the smaller of the margin and the base's own worst
slack, in each mode, as it already was for hold (commit 0e09592). Every swap
still needs 20 ps on each path through the swapped cell::

    vt recovery: base func setup 5.9 ps, hold 4.5 ps, setup tns 0.0 ps, hold tns 0.0 ps
    vt recovery: 4822 candidates off the clock network
    vt recovery: 4 swaps undone on paths under the margin
    vt recovery: L to R, 1479 cells
    vt recovery: SL to R, 1806 cells
    vt recovery: SL to L, 246 cells
    vt recovery: func setup 6.4 ps, hold 4.5 ps, setup tns 0.0 ps, hold tns 0.0 ps
    vt targets: RVT 95.2% from 87.7%, LVT 3.4% from 6.3%, SLVT 1.3% from 6.0%

    PASS  frozen       20 of 20 items passed, 210 s
    SIGNOFF PASS shimla_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    clock report: insertion at SS 377.5 to 399.4 ps over 10033 sinks
    clock report: PASS
    scan check: chain 7, 1252 flops, inverted 0, 258 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    views check: PASS

===========================================  ==============  ==============
Item                                         Block, run 14   ECO
===========================================  ==============  ==============
RVT, LVT, SLVT                               87.7, 6.3,      95.2, 3.4,
                                             6.0%            1.3%
Standard-cell leakage, TT 25 C               26.2 uW         13.2 uW
Memory leakage, TT 25 C (typical view)       1.29 mW         1.29 mW
Setup at SS, func (sign-off)                 +13.3 ps        +12.9 ps
Hold at FF, func and shift (sign-off)        +4.0 ps         +4.0 ps
Power on the workload at TT (sign-off)       81.56 mW        81.43 mW
Static drop, worst rail                      0.88%           0.88%
===========================================  ==============  ==============

The worst setup path is the one that bounds the base (layer 2's product to its
sum), with 0.4 ps less slack. The clock tree is the base's, so the clock
report gives the same figures as in run 14. The hand-off views in
``build/views`` are built from the ECO's layout, each Liberty corner in a
session of its own from an SDC without driving cells, and their check passed
(LEF outline and 190 signal pins, Liberty at 0.63 V and 100 C, 0.7 V and
25 C, 0.77 V and 0 C).
