26 Timing picture of the 1.2 GHz grade
=======================================

The first look at the grade timed release 1.2's routed layout (run 25's
build of commit 3631af9, with the layout tool's extraction) against the
grade's constraints: 0.833 ns at SS, 30 ps of setup uncertainty, 5% OCV,
propagated clocks, scan flops and clock gates in, the port budgets of 400 and
450 ps. The endpoints were sorted into classes by ``scripts/timing_classes.tcl``
(the register behind each endpoint, or the port)::

    class                     worst  failing     near  worst path from
    lane_reduction            -79.8      367      678  u_corr.g_lane.u_lane.operand_half
    lane_final_add           -117.5       33       93  u_corr.g_lane.u_lane.tree_half
    lane_requant             -133.4       42       42  u_corr.g_lane.u_lane.shift_local
    bank_read                     -        0        0
    layer1_product           -129.7      159      232  u_layer1.multiply_cost
    layer1_accumulate        -134.8       63      112  u_layer1.product_restart
    weight_read                   -        0        0
    layer1_requant            -57.0       70      213  u_ingress.cfg_shift_l1
    layer2                   -137.1      103      422  u_layer2.product
    clock_gate_enable        -113.4        9       23  u_ingress.first_fields
    port_in                   -66.0       40      102  in:flow_tready
    port_out                  -66.6        2       26  u_corr.pair_current
    other                     -91.6       38      296  u_ingress.g_hold.group_end
    worst slack max -137.1
    tns max -43948.5

(``near`` counts the endpoints within 150 ps of failing; the bank and weight
reads had more than 150 ps to spare.) The deep stages all missed by 110 to
140 ps, as the plan expected from release 1.2's +36.5 ps at 1.0 GHz with 81%
RVT cells. The port class is ``flow_tready`` into the egress output stage
(-66 ps, design review R19) and one scan output, which ends a chain on the
current pixel register.

The release netlist placed again at 0.833 ns read -49 ps before the tree,
with an ideal clock. Synthesis at 0.833 ns put 10,329 of 37,891 cells in LVT
(4,348 of 36,397 at 1.0 GHz), 1.1% more area, and its placement read -13 ps.

Repair behind the tree
----------------------

After the planned tree the grade read -119 ps, and the setup repair of
release 1.2, which changes only the cells of failing paths a few at a time,
made no move at all::

       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -119.202 |    -1615.4 |    103 | u_ingress.u_shift_gate.u_icg/ENA
    final |       0 |       0 |        0 |      0 |     0 |    +0.0% | -119.202 |    -1612.6 |    103 | u_ingress.u_shift_gate.u_icg/ENA

Its worst ends were clock gate enables in the ingress (-127, -102 and
-101 ps), behind long wires from the sequencer's ``group_valid`` and from
layer 1 and layer 2's busy flags: the sequencer's flop drove 19.8 fF with a
slew of 312 ps (220 ps from clock to output) and the next AND4 drove 17.9 fF
(187 ps). The deep stages came next, lane pair sums at -58 ps. Three repairs
were tried on that database, each timed on placement parasitics:

=========================================  ===========  ==============  =====================
Repair                                     Worst slack  LVT cells       Area
=========================================  ===========  ==============  =====================
none (after the tree)                      -126.8       10,946          12,740 um2
LVT on the worst paths of the datapath      -100.0       11,479          12,970 um2
classes (533 cells), then few-cell repair
sizing and buffering, no Vt swaps          +20.8        10,978          13,100 um2
every move, SLVT barred                    +10.6        13,089          12,973 um2
=========================================  ===========  ==============  =====================

Sizing and buffering without a change of threshold voltage closed with the
fewest low-Vt cells, and it left SLVT unused. The flow uses it at the grade's
period in the tree and routing stages (``repair_setup`` in ``flow/setup.tcl``);
the 1.0 GHz grade keeps the few-cell repair.

Routed, build b (commit e455b9c) passed sign-off's slack check at 0.833 ns
(+19.8 ps at SS, +9.7 ps at FF) and failed its clocks check on slew::

    fail slew/func/TT: 61.143 ps (at most 60), u_ingress.cfg_data[22]$_DFF_P_/CLK; 28 of 8632 pins over

The plan gave that leaf of 38 configuration registers a BUFx8, and the balance
pass had swapped it to a BUFx4 to delay it. The pass now gives a BUFx4 only to
a net of at most 17 registers (commit cd67671), and build c, the same flow
with that rule, passed the clocks check (10 of 10) with +20.0 ps of setup and
+10.5 ps of hold. The layer 2 spread of build b was 28.9 ps by the clock
report, the closest unit to the 30 ps of the plan (run 30).
