14 Clock tree balanced within each unit
=======================================

Run 11 passed sign-off, but the project's clock report measured 47.6 ps of
skew within layer 1 and 35.6 ps within the ingress, against the plan's 30 ps.
The report read sign-off's slow-corner extraction::

    clock report: insertion at SS 331.1 to 380.8 ps over 10033 sinks
    clock report: FAIL skew in u_ingress of 34.8 ps is over 30 ps
    clock report: FAIL skew in u_layer1 of 47.6 ps is over 30 ps

Cause
-----

Arrivals at each register of a trial layout were compared between the clock
tree's placement estimate and the extraction of the routed block, net by net.
At the late ends of the failing units, clock nets of 12 to 29 registers
arrived 11 to 21 ps later than estimated, relative to the mean, and at the
early ends, mostly nets of one to ten registers, 7 to 13 ps earlier. The tree builder
had balanced on that estimate, so small gated groups (the ingress holding
registers' ``older`` flags, layer 1's control flops) came early and large
groups late once the wires were routed. Changing the clock wire values
(``set_wire_rc -clock`` on M2, M3, M5 or the platform's average) moved no
arrival, because the layout tool prices clock nets by their routing layers.
Estimates made on the same routed database from the kit's extraction rules
(``tools/set_rc.tcl``) came within 4 ps of the extraction from the placement
and within 2 ps from the global routes, one standard deviation.

The weight memories added to it. Each hung on a buffer a third of the way from
the nearest leaf buffer, and one was moved a level up the tree by a rule that
looked only at its own unit, which left memory 0 at 333 ps and memory 1 at
381 ps.

Three attempts were made, each judged by the layout flow's extraction of its
routed result (run 11 on the same extraction for comparison):

=====================================================  ===========  ===========  ===========
Attempt                                                Layer 1      Ingress      Bank 0
=====================================================  ===========  ===========  ===========
run 11                                                 47.4 ps      37.1 ps      29.1 ps
memories hung by search, units balanced on placement   36.1 ps      36.0 ps      29.6 ps
the same, then the layout tool's own tree repair       33.6 ps      37.0 ps      34.4 ps
estimates from the extraction rules, balanced twice    16.3 ps      16.4 ps      8.5 ps
=====================================================  ===========  ===========  ===========

The layout tool's own repair of a routed tree, judged by skew alone, brought
every unit of one trial layout within 22.4 ps, but on the next it changed the
overall skew only from 54.3 to 53.9 ps, and it was dropped.

Fix
---

* Every estimate of the layout flow now comes from the kit's extraction rules
  (``tools/set_rc.tcl``, read by ``flow/setup.tcl``). The tree that the builder
  makes on them spreads over 22 ps across the whole block once routed.
* Each memory hangs on a buffer of its own, whose feed net (one of the twelve
  nearest buffers of the ungated tree), place (a third, two thirds or nine
  tenths of the way to the memory) and size are chosen by the spread of every
  unit (``flow/clock_balance.tcl``).
* A greedy pass resizes, delays or re-feeds the clock nets of each unit's
  earliest and latest registers, on the placement with a goal of 18 ps and on
  the global routes with a goal of 22 ps, ahead of the hold repair. On this
  layout it found nothing to do on the placement and made four moves (larger
  buffers on four of layer 1's gated branches) on the global routes.
* The clock report now reads an extraction of the final database made by the
  layout flow (``make clock-report``). OpenROAD's own extraction of the same
  DEF read the insertion about 140 ps short, and the report had fallen back on
  it, or on sign-off's file of an earlier layout.

Result
------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 0e09592
rebuilt the block and passed::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  ir           2 of 2 items passed, 856 s
            drop/VDD: 0.86971 % (at most 1), 6.09 mV at u_layer1.g_memory[0].u_weights.u_macro
            drop/VSS: 0.878 % (at most 1), 6.15 mV at u_layer1.g_memory[0].u_weights.u_macro
    SIGNOFF PASS shimla_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    clock report: insertion at SS 377.5 to 399.4 ps over 10033 sinks
    clock report: unit u_ingress             1596 sinks, skew  16.4 ps
    clock report: unit u_layer1              1692 sinks, skew  16.3 ps
    clock report: 177 port registers from -5.9 to +9.3 ps about the mean arrival of 388.9 ps
    clock report: PASS
    vt share: 43551 cells, RVT 87.7%, LVT 6.3%, SLVT 6.0%
    floorplan check: PASS

========  ======  ===========  ===========
Mode      Corner  Setup, ps    Hold, ps
========  ======  ===========  ===========
func      SS      +13.3        +31.5
func      TT      +275.8       +14.6
func      FF      +356.9       +4.0
shift     SS      +5,525.5     +31.5
shift     TT      +5,675.8     +14.6
shift     FF      +5,756.9     +4.0
========  ======  ===========  ===========

===========================  ===========  ===========
Item                         Run 11       Run 14
===========================  ===========  ===========
Worst skew within a unit     47.6 ps      16.4 ps
Clock latency at SS (mean)   324 ps       366 ps
Clock skew (sign-off)        21.8 ps      23.0 ps
Port skew (sign-off)         16.5 ps      12.1 ps
Setup at SS                  +52.2 ps     +13.3 ps
Hold at FF                   +10.1 ps     +4.0 ps
Static drop, worst rail      0.90%        0.88%
Power on the workload        81.8 mW      81.6 mW
Cells (no fill, tap, decap)  44,478       43,551
RVT, LVT, SLVT               87.7, 8.0,   87.7, 6.3,
                             4.3%         6.0%
Cell leakage, TT 25 C        20.7 uW      26.2 uW
===========================  ===========  ===========

The balanced tree is 42 ps longer on average, and the 5% derate on its
unshared part costs setup slack: the worst path (layer 2's product to its sum)
meets with 13.3 ps. The worst hold path at FF is a scan hop in the ingress,
from a holding register to a configuration register's scan input, between two
gated branches. The repair on the global routes aims at 10 ps, and the path
lost about 6 ps to detailed routing. A margin of 16 ps was tried: it added
2,114 hold buffers and left the same path at +4.0 ps in the routing script's
report, so the margin stayed at 10 ps.

The equivalence of the final netlist with the RTL (sign-off's rtl check)
passed with a note that 402 of 30,852 compare points, all in layer 2's
products, rest on 20,000 random cycles and not on a proof.
