05 Clock tree at six lanes
==========================

The clock tree of run 04's placement, with LVT buffers, the M5 wire values and
a skew limit of 30 ps, judged by the project's clock report.

Memory clocks
-------------

The memories leave the clock net while the tree is built, as in run 03. Hung
directly on the nearest leaf net, each added 25 fF to a leaf that already drove
about 20 flops, and the memories came 50 to 85 ps after the registers of their
unit::

    clock report: unit u_refbuf.g_bank[0] ... skew 97.3 ps, to u_refbuf.g_bank[0].u_bank.u_macro

Each memory now gets a BUFx12f of its own beside its clock pin, fed by the net
that feeds the nearest leaf buffer of the ungated tree. The memories then sit
within the spread of their units.

Hold of the scan chains
-----------------------

Leaving ``scan_en`` free in the functional constraints, so that repair would see
the shift paths, timed ``scan_en`` to every SE pin at 1 GHz. Repair began at
-1,071 ps on those paths and swapped 7,820 cells to a faster Vt for a path that
never toggles in either mode. The functional constraints now keep their case
analysis, and the flow repairs hold a second time with the shift mode's
constraints read over them, then reads the functional ones again. The second
pass finds the chains' hold misses that the first cannot see::

    [INFO RSZ-0046] Found 59 endpoints with hold violations.
    [INFO RSZ-0046] Found 1483 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2725 hold buffers.

Figures
-------

======================================  ==============  ==============
Figure                                  Leaf nets       Own buffers
======================================  ==============  ==============
Insertion at SS (estimate)              342 to 439 ps   318 to 355 ps
Worst skew within a unit                97 ps           31 ps
Port registers about the mean           -26 to +18 ps   -8 to +22 ps
Flops behind a clock gate               95.6%           95.6%
WNS / hold after repair (flow)          +21.8 / +9.7    +30.5 / +9.9
======================================  ==============  ==============

The estimate of the placed tree still shows units at 31 to 35 ps. On the routed
layout, with sign-off's extraction, every unit is within 19 ps (run 06). A
skew limit of 20 ps in the tree builder made the tree 40 ps longer and did not
bring the memories closer, so it was not kept.
