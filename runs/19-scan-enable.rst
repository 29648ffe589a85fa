19 scan_en timed in the shift mode
==================================

The review of release 1.0 found that ``scan_en`` was timed in neither mode:
the functional constraints hold it at 0 and the shift constraints held it at 1.
With the shift constraints' case analysis removed, sign-off's timing of the
layout of run 17 failed hold in the shift mode at every corner, and its
electrical check failed ``port_buffers``::

    SS  scan_en setup +4039.0 ps  hold -65.6 ps  2 endpoints
    TT  scan_en setup +4685.4 ps  hold -47.8 ps  7 endpoints
    FF  scan_en setup +5030.7 ps  hold -42.7 ps  18 endpoints

Two layer-2 scan flops took their enable from the port's own net, ahead of the
buffer tree of 436 cells. The flow read the shift constraints on top of the
functional ones, and reading constraints does not clear a case analysis, so
every shift-mode repair still saw ``scan_en`` at 0. The port buffers also
pass by an input under case analysis.

The flow now lifts the case analysis on ``scan_en`` before the port buffers
are placed, before the hold repair of the shift mode at the clock tree and on
the global routes, and before the hold repair on the extracted routes
(commits 63d4132 and 31b0f9b). The build took run 18's working tree with
these changes to GDS, and sign-off ran its power, slack and electrical checks:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

===========================================  ===========  ===========
Item                                         Run 18       Run 19
===========================================  ===========  ===========
Hold at SS, shift mode                       -38.6 ps     +22.6 ps
Hold at FF, both modes                       -29.1 ps     +9.8 ps
Setup at SS                                  +44.0 ps     +18.7 ps
Clock buffers                                716          767
Standard-cell power on the workload at TT    17.36 mW     17.37 mW
Cells, RVT, LVT, SLVT                                     42,291, 77.5,
                                                          11.7, 10.9%
===========================================  ===========  ===========

Timing the gated registers in the shift mode lets the flow see their scan hops
too, which the functional mode does not time. The hold repair on the global
routes added 885 buffers in the shift mode. Setup fell by 25 ps against run
18, with a different clock tree (767 buffers against 716) on a placement that
differs only by the port buffer of ``scan_en``.
