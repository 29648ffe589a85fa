13 Leakage recovery on the frozen block
=======================================

``make eco-signoff SIGNOFF_ARGS=--record`` and ``make views`` in the clean
checkout of run 11 (commit 740c1f5, with ``signoff/pending`` as in 928f33e),
on that run's routed database. The ECO swaps cells toward RVT by slack, keeps
20 ps of setup at SS and the flow's hold margin at FF in both modes, and
leaves every wire and cell place as it was::

    vt recovery: base func setup 44.7 ps, hold 10.6 ps, setup tns 0.0 ps, hold tns 0.0 ps
    vt recovery: 4825 candidates off the clock network
    vt recovery: 4 swaps undone on paths under the margin
    vt recovery: L to R, 2146 cells
    vt recovery: SL to R, 1201 cells
    vt recovery: SL to L, 172 cells
    vt recovery: func setup 20.0 ps, hold 10.6 ps, setup tns 0.0 ps, hold tns 0.0 ps
    vt targets: RVT 95.2% from 87.7%, LVT 3.5% from 8.0%, SLVT 1.2% from 4.3%

    PASS  frozen       ... ports, pins, pin_order, outline, placement, logic, clock_tree and M1 to M7: 0 changes
    SIGNOFF PASS shimla_me-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    clock report: FAIL skew in u_ingress of 35.6 ps is over 30 ps
    clock report: FAIL skew in u_layer1 of 47.6 ps is over 30 ps
    scan check: chain 0, 1253 flops, inverted 1, 257 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    views check: PASS

===========================================  ==============  ==============
Item                                         Block, run 11   ECO
===========================================  ==============  ==============
RVT, LVT, SLVT                               87.7, 8.0,      95.2, 3.5,
                                             4.3%            1.2%
Standard-cell leakage, TT 25 C               20.7 uW         13.0 uW
Memory leakage, TT 25 C (typical view)       1.29 mW         1.29 mW
Setup at SS, func (sign-off)                 +52.2 ps        +21.9 ps
Hold at FF, func and shift (sign-off)        +10.1 ps        +10.1 ps
Power on the workload at TT (sign-off)       81.79 mW        81.69 mW
Static drop, worst rail                      0.90%           0.89%
===========================================  ==============  ==============

The clock tree is the block's, so the project's clock report gives the same
unit skew as in run 11, and the row stands in ``signoff/pending`` for both. The
hand-off views in ``build/views`` are built from the ECO's layout, and their
check passed (LEF outline and pins, the three Liberty corners at 0.63 V and
100 C, 0.7 V and 25 C, 0.77 V and 0 C).
