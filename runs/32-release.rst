32 Release 1.3: the 1.0 GHz and 1.2 GHz grades
================================================

Release 1.3 is built from commit e65ba93. Each grade's block and leakage
recovery ECO were first recorded from the working build (``--record`` on
sign-off's bench, size, placement, power, ir, slack, clocks, electrical,
exceptions, constrained, routing and goals checks, and frozen on the ECOs), and
every check that ran passed::

    SIGNOFF PARTIAL shimla_me (not signed off): 12 passed; not applicable: record; ...
    SIGNOFF PARTIAL shimla_me-eco (not signed off): 13 passed; not applicable: record; ...
    SIGNOFF PARTIAL shimla_me_1200 (not signed off): 12 passed; not applicable: record; ...
    SIGNOFF PARTIAL shimla_me_1200-eco (not signed off): 13 passed; not applicable: record; ...

The project's own checks passed on the 1.0 GHz grade. On the 1.2 GHz grade
the clock report failed the plan's 30 ps within a unit, while sign-off's
clocks check passed (``signoff/pending``)::

    clock report: FAIL skew in u_corr.g_lane[3] of 30.5 ps is over 30 ps
    clock report: FAIL skew in u_ingress of 31.4 ps is over 30 ps
    clock report: FAIL skew in u_layer1 of 31.2 ps is over 30 ps
    clock report: FAIL skew in u_layer2 of 33.5 ps is over 30 ps

The hand-off views of both grades passed the views check and views timing,
and ``make lef-compare`` passed::

    lef compare: PASS, 190 signal and 2 supply pins agree

The comparison was seen to fail on copies of release 1.2's LEF with one
signal pin moved by one M5 track, one supply rectangle shortened and the
size changed, each naming what differs::

    pin feat_tdata[1]: M5 RECT 129.36 77.79 129.384 78.03 only in shimla_me.lef
    pin feat_tdata[1]: M5 RECT 129.408 77.79 129.432 78.03 only in moved_pin.lef
    lef compare: FAIL, 2 differences, 190 signal and 2 supply pins against 190 signal and 2 supply pins

The release run then ran ``make -k signoff`` with ``--release`` in a clean
checkout of e65ba93, which rebuilt both grades to GDS with their ECOs::

    SIGNOFF PASS shimla_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s       (each of the four)
    views check: PASS      views timing: PASS           (each grade)
    lef compare: PASS, 190 signal and 2 supply pins agree

The project's own checks passed on both 1.0 GHz layouts, and on both 1.2 GHz
layouts all but the clock report, which failed as above, so the make target
ended with status 2. The release's 1.2 GHz layout equals the record build
byte for byte. Its 1.0 GHz layout differs a little from the record build
(the record build's stages had been kept by ``make -o``), and matched every
recorded figure; the figures below are the release run's own.

Both grades
-----------

Sign-off's figures and the project's clock report and Vt share report from
the release run, and ``scripts/timing_classes.tcl`` on the layout tool's
extraction of each record build's final layout (the setup by class):

==============================================  ====================  ====================
Item                                            1.0 GHz               1.2 GHz
==============================================  ====================  ====================
period at SS                                    1.000 ns              0.833 ns
setup at SS, block and ECO                      +48.3, +23.8 ps       +15.5, +15.5 ps
hold at FF, block and ECO                       +11.8, +11.8 ps       +9.2, +9.2 ps
setup by class: lane final add                  +57.9 ps              +13.1 ps
setup by class: lane requantizer                +42.3 ps              +21.4 ps
setup by class: lane reduction                  over +60 ps           +18.3 ps
setup by class: layer 1 products                +47.7 ps              +13.5 ps
setup by class: layer 1 accumulation            +48.6 ps              +11.4 ps
setup by class: layer 2                         +43.1 ps              +13.0 ps
setup by class: clock gate enables              over +60 ps           +32.8 ps
setup by class: ports (``flow_tready``)         over +60 ps           +47.8 ps
standard cells                                  41,918                42,570
Vt before recovery (RVT, LVT, SLVT)             87.2, 12.8, 0.0%      72.5, 27.4, 0.0%
Vt after recovery                               95.7, 4.3, 0.0%       87.4, 12.6, 0.0%
leakage at TT, 25 C, before and after           10.2, 7.9 uW          14.4, 10.3 uW
standard-cell power, block and ECO              15.58, 15.51 mW       19.10, 18.93 mW
energy a cycle, standard cells (block)          15.6 pJ               15.9 pJ
clock network                                   2.49 mW               2.83 mW
clock insertion at SS, clock report             308 to 345 ps         257 to 318 ps
widest unit spread                              22.9 ps (layer 2)     33.5 ps (layer 2)
port registers about the mean                   -7.7 to +10.1 ps      -5.9 to +22.3 ps
clock slew at the registers, TT                 39.5 ps               39.7 ps
static IR drop, worst rail                      0.72%                 0.86%
==============================================  ====================  ====================

Power by unit and class on the workload at TT (``make power-breakdown`` on
the record runs' power checks, so the 1.0 GHz total is the record build's
15.53 mW), in mW:

1.0 GHz:

=======================  =====  =====  =======  =====  ======
Unit                     flops  clock  buffers  logic  total
=======================  =====  =====  =======  =====  ======
lanes 0 to 5             2.764  0.675  0.335    3.885  7.658
lane pairs               0.026  0.007  0.006    0.004  0.042
window buffer            0.109  0.175  0.077    0.055  0.416
layer 1                  1.500  0.442  0.354    1.864  4.159
layer 2                  0.610  0.216  0.069    0.475  1.370
ingress and sequencer    0.567  0.161  0.089    0.137  0.954
egress                   0.089  0.017  0.001    0.005  0.113
spares and ports         0.022  0.000  0.007    0.001  0.029
clock trunk              0.000  0.786  0.000    0.000  0.786
standard cells           5.688  2.479  0.937    6.425  15.528
=======================  =====  =====  =======  =====  ======

1.2 GHz:

=======================  =====  =====  =======  =====  ======
Unit                     flops  clock  buffers  logic  total
=======================  =====  =====  =======  =====  ======
lanes 0 to 5             3.385  0.794  0.445    4.832  9.457
lane pairs               0.033  0.008  0.006    0.009  0.056
window buffer            0.132  0.173  0.064    0.061  0.431
layer 1                  1.828  0.478  0.577    2.368  5.252
layer 2                  0.698  0.300  0.082    0.610  1.690
ingress and sequencer    0.700  0.236  0.121    0.167  1.224
egress                   0.108  0.013  0.001    0.008  0.130
spares and ports         0.026  0.000  0.008    0.002  0.036
clock trunk              0.000  0.821  0.000    0.000  0.821
standard cells           6.910  2.825  1.305    8.057  19.096
=======================  =====  =====  =======  =====  ======

Stability of the tree on the 1.2 GHz grade
------------------------------------------

As for release 1.2 (run 24), the 1.2 GHz grade was built again from its own
floorplan with the nine spare groups one row higher (placement onwards at 4
threads, in a scratch copy of the flow scripts):

==============================================  ===============  ===============
Item                                            Release          Spares one row
                                                placement        higher
==============================================  ===============  ===============
clock buffers after the tree stage              611              611
clock buffers in the final layout               701              699
clock network on the workload at TT             2.825 mW         2.828 mW
standard-cell power on the workload at TT       19.10 mW         19.15 mW
setup at SS, sign-off                           +15.5 ps         +16.5 ps
hold at FF, sign-off                            +9.2 ps          +9.4 ps
==============================================  ===============  ===============

The two agree within 0.3% in clock buffers and 0.1% in clock power.
