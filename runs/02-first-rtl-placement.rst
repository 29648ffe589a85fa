02 First synthesis and placement of the RTL
===========================================

The first run of ``make ci-flow`` on the RTL at N = 4, from the working tree
of commit e5f28e1 (layer 1, layer 2 and the egress were not yet committed).
Synthesis mapped to SS RVT and LVT, placement ran at SS with the scan flops,
clock gates, 5% derates (10% on the memories) and 30 ps of uncertainty in, with
ideal clocks.

Synthesis
---------

28,806 cells, of which 8,252 registers, and 8,848 um2 with the memories
(4,613 um2 of cells). By unit, from the instance paths of the netlist:

=======================================  ==========  =============
Unit                                     Cells       Planned
=======================================  ==========  =============
Correlation (lanes and array)            9,208       19,000
Layer 1                                  7,276       10,500
Layer 2                                  6,872       7,500
Ingress                                  2,764
Sequencer                                1,292
Reference window buffer                  899
Egress                                   300
Top (reset register, ties)               195
Ingress, sequencer, buffer, egress, top  5,450       13,000
Total                                    28,806      50,000
=======================================  ==========  =============

The total is 58% of the plan's estimate. The sizing rule of the plan picks N
from this count.

Floorplan and placement
-----------------------

::

    floorplan: cells 5321 um2, memories 4234 um2, die 271.080 x 67.770 um
    floorplan check: die 271.08 x 67.77 um, utilization 54.6% at the floorplan and 55.4% placed, 7 memories, chains 1032 1032 1032 1032 1031 1031 1031 1031
    worst slack max 62.6
    tns max 0.0

Placed cells are 88.1% RVT and 11.9% LVT, with no SLVT. The early sign-off run
passed (lock, placement taps, exceptions, constrained, sdc).

Worst paths
-----------

All ten worst endpoints are in layer 1: the 24-bit accumulate loop
(``sum_restart`` to ``accumulators[c][23]``, 867 ps of arrival against 930 ps
required, +62.6 ps) and the product and product-sum registers behind the weight
registers (``products[1][5][14]``, ``product_sums[5][15]``, +71 to +77 ps). The
loop takes 29 cells, mostly full adders and majority gates, about 790 ps of
logic. It meets with ideal clocks, and its margin must now cover the skew of the
clock tree.
