01 Flow trial on a stand-in netlist
===================================

The flow was first run on a throwaway netlist with the block's ports, the seven
memories behind their wrappers and about 4,300 flops of pipelined products, while
the RTL was being written. It was never committed. The run settled how the flow
handles flops and memories, not any figure of the design.

Findings
--------

Timing-driven placement swapped flops into LVT to win slack::

    gen_lane[1].u_lane.sum_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The plan keeps flops and clock gates in RVT, so the layout setup now bars the
LVT and SLVT flops, scan flops and clock gates for every step.

The floorplan placed the line buffer 11.3 um west of bank 0, and the floorplan
check failed it::

    floorplan check: FAIL gen_lane\[0\].u_lane.u_bank.u_macro has 11.31 um of rows on its west side

Rows under 14 um beside a memory get no taps. The floorplan now walks the
memory columns from west to east and keeps 14 um of rows plus both 2.16 um
keep-outs between neighbours.

The first floorplan check traced chains of 1 to 357 flops, because it stopped
at the buffers that repair had put behind some flops, while the stitch had made
chains of 544 and 543. The check now follows buffers and inverters, and finds
the eight chains whole.

Figures
-------

=========================  ========  ============
Item                       Before    After
=========================  ========  ============
LVT flops after placement  present   none
Placed WNS at SS (ideal)   +0.9 ps   +34.2 ps
Chains (flops)             --        544, 7 x 543
Floorplan check            FAIL      PASS
=========================  ========  ============

Nothing of the stand-in reached the clock tree or routing.
