18 Lane flops cut for power
===========================

Release 1.0 (run 17) spent 19.52 mW of standard-cell power on the workload at
TT (sign-off's ``power_mw`` less ``macro_power_mw``). Sign-off's
``power/instances.tsv`` of run 17 put 8.72 mW of it in the 10,023 flops and
3.62 mW in the clock network. A flop clocked in every cycle costs about
1.1 uW at TT before its data toggles, and the lanes' clock gates are open in
76% of the workload's cycles, so the lanes' flops cost 1.3 to 2.2 uW each:

::

    u_corr.g_lane[].u_lane.product_sums[][]      768 flops  1.279 mW
    u_corr.g_lane[].u_lane.product_carries[][]   720 flops  0.928 mW
    u_corr.g_lane[].u_lane.current_operand[]     384 flops  0.837 mW
    u_corr.g_lane[].u_lane.reference_operand[]   384 flops  0.724 mW
    u_layer1.products[][][]                      384 flops  0.675 mW

The activity file showed that 291 of the carry flops and 48 of the sum flops
never toggle: a carry-save row of non-negative partial products has bits that
can never be one, and synthesis keeps every register. The current-operand
registers held a copy, in each lane, of the lane pair's broadcast register.

Two changes went into this run (the lane part of commit 9da6653, without its
one-stage requantizer):

- Each lane's product stage reduces the two products of a channel pair to one
  carry-save pair, which adds two full-adder levels (six in all, the plan's
  limit), and stores only the bits that can be one. A bit analysis of the rows
  marked the bits that can never be one, and a model of the reduction matched
  the exact dot product on 200,000 random and extreme groups. The tree stage
  then reduces 8 rows instead of 16.
- The lane pair's current register is the current operand of both lanes, so
  it loads with the reference operands, and the sequencer gets a second 64-bit
  stage ahead of it.

The build took the working tree to GDS and sign-off ran its power and slack
checks on it (``--only power,slack``):

===========================================  ===========  ===========
Item                                         Run 17       Run 18
===========================================  ===========  ===========
Flops                                        10,023       8,960
Clock buffers                                793          716
Standard-cell power on the workload at TT    19.52 mW     17.36 mW
of it clock network                          3.62 mW      2.85 mW
of it flops                                  8.72 mW      6.89 mW
of it other cells                            7.18 mW      7.63 mW
Setup at SS (sign-off)                       +11.0 ps     +44.0 ps
Hold at FF, functional mode                  +9.3 ps      +9.4 ps
===========================================  ===========  ===========

The lanes' flops fell from 4.84 to 2.87 mW and their other cells rose from
3.07 to 3.40 mW, because the pair register now drives 16 gate inputs over two
lanes and the product stage is deeper. At placement the product stage kept
44 ps of setup slack from the pair register and the tree stage 260 ps.

The run failed sign-off's slack check in the shift mode, by 38.6 ps of hold at
SS, from ``scan_en`` to ``u_layer2.window_center[0][51]``. The shift
constraints of the working tree no longer held ``scan_en`` at 1 (run 19), and
the flow did not yet repair it.

The change went to a review by a reviewer who had no part in it (design
review R25 to R29). It found that the carry rows were stored from bit 2 and
bit 1 up, the naming that made run 08's rtl check fail, and the rows are now
numbered from 0.
