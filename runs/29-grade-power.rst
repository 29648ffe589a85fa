29 Standard-cell power of the 1.2 GHz grade
===========================================

The grade's goal is 19.8 mW of standard-cell power on the workload at TT, the
1.0 GHz goal of 16.5 mW at the same energy per cycle. The first routed build
of the grade (build b of run 26: synthesis at 0.833 ns, the planned tree,
sizing and buffering without Vt swaps) read 19.98 mW, and the same build with
the balance's slew guard 19.77 mW (build c). The two differ by 1.1% with no
change in the logic. That is too close to the goal to hand off.

``make power-breakdown`` on sign-off's power check of build b, beside release
1.2's (run 25) scaled to 1.2 GHz, put the excess in the lanes and layer 1,
and showed the window buffer as the largest share outside the datapath::

    power breakdown: unit                      flops    clock  buffers    logic    total
    power breakdown: lane 0                    0.558    0.122    0.105    0.813    1.597
    power breakdown: window buffer             0.241    0.229    0.424    0.386    1.280
    power breakdown: layer 1                   1.724    0.511    0.486    2.467    5.187
    power breakdown: standard cells            6.815    2.958    1.647    8.564   19.983

The window buffer's buffers and logic were the tree of the sequencer's half
select (``access_half``), which toggles in every cycle and reached the
write-data multiplexers of all six banks, 384 selects along the strip, and
the multiplexers' outputs, which followed it at the data pins of the gated
write registers. The registers take that output only in a write. The select
now reaches a bank's multiplexers only in a write (``write_high`` in
``rtl/shimla_refbuf.sv``, commit 865abc1), so the value that a register takes
is unchanged and the long net drives 12 pins. This is the net whose
buffers release 1.2 proposed to save with a copy of the phase flag at each
bank; taking its load away saved more. Gating the skid buffer's input
register, the other measure that release 1.2 left untried, was not needed. The testbench passed 12 of 12
runs on it.

Each build went to GDS at 8 threads and through sign-off's power and slack
checks:

=====================================  ========  ========  ========  ========
Build                                  b         c         d         e
=====================================  ========  ========  ========  ========
netlist                                0.833 ns  0.833 ns  1.0 ns    0.833 ns
half select only in a write            no        no        no        yes
standard cells, mW                     19.98     19.77     20.21     19.14
clock network, mW                      2.96      2.96      2.96      2.85
window buffer, mW                      1.28      1.28      1.30      0.47
repair and hold buffers, mW            1.65      1.53      1.96      1.21
setup at SS, ps                        +19.8     +20.0     +16.3     +21.5
hold at FF, ps                         +9.7      +10.5     +10.7     +11.4
=====================================  ========  ========  ========  ========

Build d placed release 1.2's netlist, synthesized at 1.0 ns, in the grade:
it closed too, but its repair added 0.43 mW more of buffers than build c,
so the grade keeps its own synthesis. Build e meets the goal with 0.66 mW
to spare, which is 15.95 pJ a cycle against 16.03 pJ at 1.0 GHz in release
1.2. A power recovery step (``repair_timing -recover_power 100``) after the
tree's setup repair resized cells without a change of Vt on build e's
placement; its power was not measured, and it is not in the flow.
