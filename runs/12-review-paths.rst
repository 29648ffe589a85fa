12 Paths of design review items R6 and R7
=========================================

``scripts/paths_report.tcl`` times the final layout of run 11 at SS in the
functional mode, with sign-off's extracted parasitics (``parasitics/SS.spef``)
and the propagated clock tree, and reports the paths that review items R6 and
R7 are about.

R6: weight memory into its register
-----------------------------------

Each weight word is read one cycle ahead and registered, so the memory output
goes straight into a flop::

    379.8  379.8   clock network delay (propagated)
    239.8  619.6 ^ u_layer1.g_memory[1].u_weights.u_macro/rd_out[14] (fakeram7_128x64)
      2.0  621.6 ^ u_layer1.g_memory[1].weight_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           648.2   slack (MET)

The worst of these paths has 648 ps of slack. The 239.8 ps of the read is the
kit's typical figure with the 10% derate, so it is an estimate.

R7: the lane reduction stages
-----------------------------

===========================================  ==============  ===============
Stage (register at the end)                  Worst slack     Full adders
===========================================  ==============  ===============
partial products per product (product_sums)  +187.2 ps       4 levels
eight products to two rows (tree_sum)        +78.6 ps        6 levels
final add and half sum (group_sum)           +56.2 ps        carry chain
===========================================  ==============  ===============

The six-level stage runs through six FAx1 cells in RVT and one SLVT inverter::

    118.6  465.7 ^ u_corr.g_lane[2].u_lane.product_carries[0][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    126.4  592.1 v u_corr.g_lane[2].u_lane._2732_/SN (FAx1_ASAP7_75t_R)
    ...
     69.0 1164.9 ^ u_corr.g_lane[2].u_lane._2742_/SN (FAx1_ASAP7_75t_R)
           78.6   slack (MET)

About 700 ps of that path is logic in RVT, close to the plan's 640 ps for six
levels, and it meets with 79 ps to spare. The design holds 4.3% SLVT cells.
