SHIMLA-ME design plan
=====================

SHIMLA-ME is the cost-volume motion estimator of a frame-rate converter. For
each pixel of a one-eighth resolution feature map it correlates the 16-channel
INT8 current feature with the 81 reference features of a window of plus or
minus 4 pixels, and decodes the 81 costs through two small convolution layers
into one flow vector of two signed 16-bit components in 1/16-pixel units. It
is an ASAP7 hard macro closed at 1.0 GHz at SS (0.63 V, 100 C). The SoC places
two copies, one for forward and one for backward flow, between the feature
extractor (north) and the frame interpolator (south).

What is seen at the ports is specified in the interface specification, and the
boundaries between the units in the unit boundaries page. This page derives the sizes, budgets and
margins of the implementation.

Frame and throughput
--------------------

A 3840 x 2160 frame gives a 480 x 270 feature map, which the block takes as 15
vertical stripes of 32 columns and 270 rows, 129,600 vectors a frame. With
``N`` correlation lanes a vector takes ``2 ceil(81 / N)`` cycles, because each lane
reads one reference pixel as two 64-bit words and the 81 displacements are
shared out over the lanes.

=======  ===================  ==============  ===================
Lanes    Cycles per vector    Memories        Frame time at 1 GHz
=======  ===================  ==============  ===================
4        42                   7               5.44 ms
5        34                   9               4.41 ms
6        28                   10              3.63 ms
=======  ===================  ==============  ===================

The block is built with 6 lanes (Sizing, below), and the four-lane derivative
with 4 (Four-lane derivative).

The frame time counts vectors only. Each stripe adds a priming and flush
overhead, which the workload run measures (``FIGURE stripe_overhead_cycles``)
and which is multiplied by 15 stripes for the frame. At 60-to-120 Hz
conversion each instance must finish a frame in 8.33 ms, so 6 lanes leave
about 56% of the frame period as margin.

Units
-----

============================  =========================================================
Unit                          Contents
============================  =========================================================
ingress                       skid buffer, beat decode, current pixel queue, reference
                              holding registers, configuration registers
sequencer                     group schedule, class rotation, lane masks, bank
                              addresses, slot hazards, credits, flush steps
reference window buffer       ``N`` banks of 256 x 64
correlation lanes             ``N`` lanes, each an eight-channel INT8 dot product a cycle
layer 1                       ``ceil(N / 2)`` weight memories, ``8 ceil(N / 2)``
                              multipliers, eight 24-bit accumulators, bias, requantizer
layer 2                       line buffer, 3x3 window, 144 weights in flops, 8
                              multipliers, requantizer
egress                        output queue of two entries, skid register and port
                              register, four vectors in all
============================  =========================================================

Reference window banking
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane owns one 256 x 64 bank. Pixel ``(c, k)`` of stripe column ``c`` and
reference row ``k`` lies in bank ``(c + s k) mod N`` at word
``slot * 2 ceil(40 / N) + 2 floor(c / N) + half``, with ``slot = k mod 10`` and the
row skew ``s`` of 1 (``N`` of 4 or 5) or 3 (``N = 6``). A displacement ``(dx, dy)``
then falls into bank ``p + class`` with the phase ``p = (x + 4 + s (y + 4)) mod N``
and the class ``(dx + s dy) mod N``, which does not depend on the pixel. At
``N = 4`` the classes hold 21, 20, 20 and 20 displacements. Plain column
interleaving (``s = 0``) would give 27, 18, 18 and 18, and 54 cycles a vector.
Lane ``i`` reads bank ``i`` and handles class ``(i - p) mod N``, so the rotation acts
on addresses and on the 8-bit costs, never on the 64-bit read data. The ten
slots take ``10 x 2 ceil(40 / N)`` words (200 at ``N = 4``), which fits the 256-word
bank.

Arithmetic widths
~~~~~~~~~~~~~~~~~

================================  ==========================================  ======
Sum                               Largest magnitude                           Bits
================================  ==========================================  ======
16-channel correlation            16 x 2^14 = 262,144                         20
layer-1 accumulator with bias     81 x 2^14 + 2^21 = 3,424,256                24
layer-1 product rows of a cycle   3 x (2^14 + 2^15 - 2^8) = 146,688           17, 16
layer-1 bias register, 6 lanes    -2^21 - 2,731,008 = -4,828,160              24
layer-2 accumulator with bias     72 x 2^14 + 2^23 = 9,568,256                25
================================  ==========================================  ======

Every requantizer clamps its shift at the width of its input, because every
larger shift rounds every input of that width to zero. The rounding add then
needs one bit more than the input, and all 32 shift values give exactly
``floor((v + 2^(s-1)) / 2^s)``.

Sizing
------

The lane count is a parameter of 4 to 6 (``LANES`` of ``shimla_me``). The plan
sets it from the first synthesis: the size whose cell count comes nearest the
planned 50,000 cells is built. The first synthesis at 4 lanes counted the
units as follows (run 02, from the working tree of commit e5f28e1, with the
project's synthesis script at SS, RVT and LVT, before scan and layout).

=======================================  ===========  ========
Unit                                     Planned      Counted
=======================================  ===========  ========
correlation lanes                        19,000       9,208
layer 1                                  10,500       7,276
layer 2                                  7,500        6,872
ingress, sequencer, buffer, egress, top  13,000       5,450
total                                    50,000       28,806
=======================================  ===========  ========

At 6 lanes the first synthesis counted 37,005 cells (run 04), the count
nearest the plan, so the block is built with 6 lanes. Every unit came out below its plan, most
of all the lanes, whose carry-save reduction is smaller than planned, and the
control, whose queues and tables are narrow. At 6 lanes the block needs a
third weight memory, because two memories deliver two weight words a cycle
and 81 words would take 41 cycles whatever the lane count. The block
therefore holds ten memories, not the seven of the requirements, and a vector
takes 28 cycles instead of 42, which the locked throughput limit (at most 42
cycles) allows. With 6 lanes the row skew is 3, which spreads the 81
displacements into classes of 14 and 13 that fit 14 groups exactly.

Memories
--------

==============  ================  ========  ==========  =======================
Instances       Macro             Words     Area um2    Use
==============  ================  ========  ==========  =======================
bank 0 to 5     fakeram_256x64    256 x 64  6 x 702.2   reference window
weight 0 to 2   fakeram7_128x64   128 x 64  3 x 361.2   layer-1 weights
line            fakeram_256x64    256 x 64  702.2       layer-2 line buffer
==============  ================  ========  ==========  =======================

The ten memories cover 5,999 um2. Each sits behind a wrapper with the
project's own behavioural model, because the kit's model of the 256 x 64
macro ORs a write into the old word and the 128 x 64 macro has none. The
macros give read data 218 ps after the clock in their typical view, the only
one the kit ships, so their arcs are derated by 10% at every corner and every
figure that rests on them is an estimate.

Lane pipeline
~~~~~~~~~~~~~

A lane takes one group of eight channels a cycle through six register stages,
so its costs come ``CORR_LATENCY`` = 6 cycles after the half-1 read.

==========  ===============================================  ======================
Stage       Work                                             Stored per lane
==========  ===============================================  ======================
bank read   the memory's access of the address               (in the memory)
operand     bank data into the reference operand, with the   64 reference bits; the
            half flag that picks the current pixel's half    pair's 128 are shared
product     each product as four radix-4 digit rows of       4 x (17 + 14) bits
            the current byte, the nine rows of a channel
            pair reduced to two in four full-adder levels
tree        eight rows to two in four levels                 19 + 17 bits
sum         final add, and the two halves of a pixel         20 bits
cost        rounding add, shift and saturation               8 bits
==========  ===============================================  ======================

A radix-4 digit of the reference byte selects 0, 1 or 2 times the current
byte for its row, inverted when the digit is negative, with its sign bit
inverted so that the row is its value plus 2^9 and needs no sign extension. The +1 of a negative digit goes into a free
low bit of the next row, and the two last ones of a pair into a ninth row.
The rows of a product then exceed it by 2^9 (1 + 4 + 16 + 64) = 43,520, and
the 16 excesses of a group are taken off once, with half 0. Every row is
non-negative and a pair's rows total at most 119,808, so 17 bits hold them
without a lost carry. Only the bits that can be one are stored, numbered from
bit 0.

The lane pair's current register holds the whole current pixel. It loads once
a vector, straight from the head of the ingress's pixel queue, in the cycle in
which the lanes load their first reference operands, because the head keeps
the vector's pixel from its first read until its last. Each lane picks the
half of its reference word through its own 64-bit multiplexer, which drives
only the lane's digit selects. Before release 1.2 the sequencer registered the
half of every read twice and the pair register loaded it at every read, so
that 64 wires along the strip and 320 flops changed every cycle.

Layer 1 builds each product from eight AND rows with inverted sign terms
(``shimla_product``), which total the product plus 2^15 - 2^8. The rows of a
channel's three products reduce to two 18-bit vectors in seven full-adder
levels without a carry add, and those two are registered. The accumulate
adds both to the running sum through one carry-save row, one 24-bit add and
the restart multiplexer. Every vector has exactly ``2 G`` multiply cycles of
``W`` products, so the bias register holds the bias less the excess of a whole
vector (2,731,008 at 6 lanes). Layer 2 uses the same product module with its
excess as a constant in the free bits of row 0, and adds the two vectors into
an exact 16-bit product in the same stage.

Clocks and budgets
------------------

There is one clock, ``clk``, at 1.0 GHz in the functional mode (``func``) and
100 MHz in the scan shift mode (``shift``). A register-to-register stage at SS has

=================================================  ========
Item                                               ps
=================================================  ========
period                                             1000
setup uncertainty                                  -30
derate (10% unshared clock, 5% data path)          -80
skew within a unit                                 -30
left for logic, wire and setup                     860
=================================================  ========

The longest planned paths are the bank read (218 ps plus 10%, then a short
wire into the lane operand register), the weight read into its register, the
current-pixel broadcast (from the pixel queue's head to a register at each
lane pair), the lane
reduction trees, the layer-1 accumulate loop (a carry-save row, a 24-bit add and the restart
multiplexer) and the requantizers (the lanes' in one stage, the
layers' in two). No stage holds more than about six
full-adder levels in RVT (about 640 ps), so that the SLVT cells stay for long
wires. The layer-1 accumulate loop is the exception. It was planned at about
660 ps in RVT, but release 1.2's netlist took about 815 ps of RVT logic
before wires (design review R41), so the loop closes in LVT.

Inputs arrive 400 ps after the mean clock arrival at the registers and
outputs must leave 450 ps before it. That leaves 600 ps less setup for an
input pin to its first register and 550 ps for a last register to its output
pin, so every input goes straight into a register and every output comes
straight from one, with the pin beside its unit.

The clock enters on the west edge and runs along the strip's centre line to a
balanced tree. The farthest sink is about 320 um from a west-edge root, so the
plan allows at most 450 ps of insertion delay at SS with LVT clock buffers and
clock wiring on M4 to M7, 30 ps of skew within a unit, and port registers within
30 ps of the mean arrival (sign-off allows 50 ps). The registers at the ports
(the ingress skid buffer, and the egress skid and port registers) are ungated
so that their arrival stays near the mean. The memories' clock pins join the
register tree.

The tree is planned from the floorplan and built once. Every register sees
the same stages below a trunk: a tap, its clock gate, the gate's driver and
a leaf. Each clock gate is placed at the centre of the registers that it
drives, with the gate's driver beside it. The placer leaves the gates beside
their enables, on average 23 um from that centre and up to 58 um (run 24).
The ungated registers (the port registers, the reset stages and the spare
flops) are gathered in groups of up to four leaves along the strip, and each
group hangs on a BUFx4 that stands in for a gate, so that these registers see
the same stages. The taps feed the gates and the stand-ins. The tree builder
adds only the trunk, from the west-edge pin along the strip to the taps, and
balances it. The levels below the trunk are kept from it, and their sizes
come from the derivation below, not from the builder's clustering, which
changed by up to 50% with the slew aim or a small move of the placement
(runs 20 to 22).

Its estimates use the kit's extraction rules, because plain wire
values put clock nets of 12 to 29 registers 11 to 21 ps too early and nets of
one to ten registers 7 to 13 ps too late, against the mean (run 14), and a
tree balanced on them spread over 35 to 48 ps within the ingress and layer 1
once it was routed (run 11, as read in run 14). The memories leave the clock net while the tree is
built. Each then hangs on a buffer of its own from the ungated tree, whose
feed net, place and size are chosen to keep its unit's spread smallest. A
greedy pass then evens out each unit by resizing, delaying or re-feeding the
clock nets of its earliest and latest registers. It runs on the placement with
a goal of 18 ps and again on the global routes with a goal of 22 ps, ahead of
hold repair, and leaves the rest of the 30 ps to routing. The pass gives a
BUFx4 only to a clock net of at most 17 registers, since one on 38 registers
put their slew at 61 ps at TT (run 26).

Clock tree sizes
~~~~~~~~~~~~~~~~

Clock slew at the registers must stay under 60 ps at TT. The leaves aim at
50 ps at their output at SS and leave about 10 ps for the wire to the farthest
register, so the slew at a register stays under 60 ps at SS, which is about
40 ps at TT. The figures below come from the kit's SS Liberty of the LVT
buffers at an input slew of 40 ps.

=============================================  ==========================
Item                                           Value
=============================================  ==========================
leaf, BUFx8, output slew 50 ps at SS           28 fF
clock pin of an SDFHx1                         0.45 fF at SS, 0.48 at TT
clock wire per register on a leaf              about 0.25 fF
registers per leaf                             40
span of a leaf's registers (half perimeter)    at most 35 um
light leaf, BUFx4, up to 17 registers          12 fF, delay 50 ps at SS
clock gate, ICGx1, output slew 60 ps at SS     3.9 fF, one driver
tap, BUFx16f, output slew 55 ps at SS          58 fF
load of a gate on a tap, pin and wire          3.8 fF, 15 gates a tap
span of a tap's gates                          at most 80 um
=============================================  ==========================

The wire per register follows from the register density. On the release
placement the units hold 0.32 to 0.38 registers per um2 in the lanes, 0.45 in
the sequencer, 0.51 in the ingress, 0.52 in layer 1 and 0.78 in layer 2
(registers over the 5 um squares that hold them). Each unit's rows are shared
by 3 to 33 groups of registers, one for each clock gate and one ungated, so the registers of one gate stand at about 0.1 to
0.2 per um2, and 40 of them cover about 270 um2, a square of about 16 um. A
Steiner tree over 40 points in that square is about 0.7 sqrt(40 x 270) =
72 um, or 13 fF at 0.18 fF per um on the clock layers, which is 0.32 fF per
register. The leaf nets of the release tree measured 0.20 to 0.30 fF per
register. A register then loads its leaf with about 0.70 fF, and 28 fF
takes 40 of them, within a span of about 2 x 16 = 32 um, rounded up to
35 um. A cluster with fewer registers, which is the remainder of a gate's
registers or the whole of a small gate, gets a BUFx4 up to 12 fF, whose
delay there (about 50 ps at SS) matches that of a full BUFx8 leaf.

A clock gate's own output drives only 3.9 fF within the slew, so it drives one
buffer beside it, a BUFx4 for one or two leaves and a BUFx8 for more, which in
turn drives the leaves. Layer 2 holds the widest spread of the planned levels
(54 ps before the greedy pass on release 1.2, 25.4 ps routed), because its
window's 576 registers hang on one BUFx8 of 15 leaves over 116 um of wire and
arrive last, while a bias word's 24 registers on a leaf of their own arrive
first (run 30). Two changes of the plan that aimed at that cause were tried
and not taken, because each made the spreads of the other units worse on
release 1.3's netlists (run 30), so the greedy pass still closes layer 2 of
the 1.0 GHz grade. The 1.2 GHz grade and the derivative build another
structure from release 1.6 (Clock structure of the 1.2 GHz grade and the
derivative). The 138 gates of release 1.1 stood about 0.006 per
um2 over the strip, which gives each about 1.7 fF of wire on a tap besides its
2.1 fF pin. A BUFx16f tap then takes 15 gates, and a tap's gates span at most
80 um, about the height of the strip. In release 1.2 the 135 gates and 14
stand-ins hang on 15 taps, the leaves number 448, and the tree builder adds 7
buffers of trunk from the west-edge pin (run 25).

Reset
-----

``rst_n`` is synchronous and active low. It is registered once at the west edge
and once more in each unit, so no reset net crosses the strip within one
cycle, and every unit is in reset two edges after ``rst_n`` is sampled low.

Test
----

Every register is a scan flop in one of 8 chains, balanced within one flop and
stitched by placement, with ``scan_in`` and ``scan_out`` on the west edge. The
clock gates sit behind a wrapper whose test enable is ``scan_en``, so every gate
is open during shift. Gates sit on each lane, on the layer-1 and layer-2
register groups, on the layer-2 weights and the configuration registers and on
the ingress holding registers. The target is 90% of the flops behind a gate.

The chains are stitched after the first placement, so that each hop joins two
flops of the same clock gate wherever it can. A hop between two gates shares
little of the clock path, and the derate on the rest needs a hold buffer in the
shift mode, which then toggles with its flop in the functional mode. The flops
of each gate form one run, in an order that keeps the hops short, and the
ungated flops are taken in spans of 20 um along the strip. The runs are strung
from west to east and cut into the 8 chains, and each chain runs from its east
end back towards the west, so that the longer of its two wires to the west edge
is the one from ``scan_in``, which is still in the functional mode.

Floorplan
---------

The die is a 4:1 strip whose long edges abut the feature extractor (north) and
the frame interpolator (south). Utilization at the start is 54% (cells, taps
and memories over the core). The plan's estimate of 7,000 um2 of cells after
scan and 4,233 um2 of memories at 4 lanes gave a core of about 20,800 um2, or
288 um by 72 um.

The outline was derived once, at RTL freeze, from the synthesized netlist at 6
lanes. Every flop was counted at the area of its scan twin, the core was
inset by four rows on each side for the taps and the pins, and a 4:1 die was
sized so that cells and memories fill 54% of the core. The result, 312.12 um by
78.03 um, is now fixed, because the SoC floorplan reserves this strip and its
pin order. The die, the core, the place and orientation of every memory and
the place of every signal pin are kept in ``flow/shimla_me.outline``, which
``scripts/outline_write.tcl`` wrote from the floorplan of the frozen RTL. The
floorplan reads them and no longer follows the netlist. It fails when the cells
of a unit would fill more than 70% of the rows that the floorplan gives that
unit (its runs of rows beside the memories and the rows above its memory
column). The floorplan check holds the placed design's die, core, memories
and pins to the outline.

=========================================  ====================
Item at 6 lanes (run 17)                   Value
=========================================  ====================
standard cells, flops as scan flops        6,715 um2
memories, seven 256 x 64, three 128 x 64   5,999 um2
die                                        312.12 um x 78.03 um
core                                       23,517 um2
utilization at the floorplan               54.5%
cells of a unit in its rows                32% to 45%
=========================================  ====================

The power changes of release 1.1 took 1,219 flops out of the frozen outline,
so its cells fill 53.0% of the core at the floorplan (run 22).

From west to east the strip holds

1. layer 2 with the line buffer and the egress, with the flow pins on the
   south edge below them;
2. bank 0 and bank 1 facing each other across lanes 0 and 1;
3. the ingress, sequencer, configuration and layer 1, with the three weight
   memories stacked in one column and the feature pins on the north edge above;
4. bank 2 and bank 3 across lanes 2 and 3;
5. bank 4 and bank 5 across lanes 4 and 5.

The memories' pins are all on their west edge, so a memory whose pins must
face east is mirrored. Each lane sits on its bank's pin side, so the bank read
crosses only the lane's own channel. The memories stand upright (42 um tall),
flush with the south edge. Neighbours either face each other across at least
14 um of rows, so that those rows get taps, or stand back to back 74 nm apart
(bank 1 and the weight column, banks 3 and 4). Clock, reset and scan pins are
on the west edge at mid-height. The
weight column (three memories of 21.6 um) needs 64.8 um of the core's height.

The placer spreads cells only until no bin of the placement stands over its
density target of 62% (``flow/place.tcl``), and the middle rows, between the
weight column and bank 2, hold 2,433 um2 of cells in 6,021 um2 of rows (40%)
in release 1.2's placement. About a third of those rows therefore stays
empty. In release 1.2 they lie where no pin pulls, far from the feature pins
on the north edge (124 um to 207 um) and from the weight memories' pins, which
face east at 124 um. The south-east corner, from 180 um to bank 2 and up to
30 um, holds 10 um2 of cells in 700 um2 of rows (1%), and the strip's lowest
10 um are nearly empty too (``make density-report``). The corner stands behind bank 2, whose pins face lane 2, so lanes 2 and 3 would
reach it only around the memory, and the first placement's fences keep them
in their channel. Layer 1's product and accumulation stages stand beside it,
and a lower target moves them in. Placed again at 0.833 ns from release 1.2's
floorplan, in three draws of the placer, the placement timing
(``scripts/timing_classes.tcl``, before the clock tree and repair) was:

=========================================  =========================  =========================
Item (three draws)                         Target 62%                 Target 50%
=========================================  =========================  =========================
cells in the south-east corner             2%, 35%, 51%               20%, 20%, 21%
worst setup slack                          -49.0, -30.9, -36.7 ps     -22.2, -16.3, -27.4 ps
total negative slack                       -875, -558, -1,022 ps      -352, -232, -597 ps
layer 1 products                           -49.0, -13.7, -10.0 ps     -3.6, +2.6, -16.5 ps
layer 1 accumulation                       -30.9, -30.9, -31.4 ps     -15.2, -16.3, -11.2 ps
lanes' final add                           -34.1, -25.1, -36.7 ps     -16.4, -7.5, -27.4 ps
lanes' reduction                           -1.6, +14.0, -8.2 ps       -16.5, +4.7, -2.1 ps
=========================================  =========================  =========================

At 62% the corner fills with the sequencer in two draws of three and stays
empty in the third, so it is slack of the target, not a pull of the
floorplan. The target stays at 62% until a routed build of both grades shows
whether the gain outlasts the clock tree and repair, and what the longer wires
cost in power (run 30).

Power grid and IR drop
----------------------

The block has one supply (VDD, VSS). M1 and M2 carry the follow-pin rails, M5
and M6 the stripes (M5 also over the memories, to reach their M4 supply pins),
and M7 the straps, which are the block's power pins. M8 and M9 belong to the
SoC, which lands its M8 straps on the M7 pins. The requirement of 2% per rail
is shared between the SoC's grid above the M7 pins and the block's grid below
them, because the two drops add, so the block's own limit is 1% per rail
measured from its pins. The analysis feeds the block only where the SoC's M8
straps cross the M7 straps, at the worst offset of the M8 pitch that
the integration notes state, and counts 4 mW for each 256 x 64 memory and 2 mW
for each 128 x 64 memory.

The plan allowed an M8 pitch of up to 36 um, two straps of each rail across
the strip. At that pitch the block dropped 4.1% at the weight column (run 07),
where three memories and layer 1 draw from a few landing points. The M7 straps were
halved to a pitch of 5.4 um and the memories' M5 stripes widened, and the M8
pitch was set at 18 um, four straps of each rail across the 78 um strip. The
drop is then 0.88% on VDD and 0.89% on VSS (run 17), and 0.88% on both in run 22.

At 1.2 GHz every current rises by about 1.2, and release 1.2's grid read
1.05% at the south weight memory, which stands wholly below the first M8
strap and takes its current through the M6 crossings next to the landing
points (run 28). That memory has a grid of its own, with M6 stripes every
2.7 um and M5 stripes of 0.408 um, and the core's M5 stripes stand every
2.7 um instead of 5.4 um, which also serves the row ends beside the memories.
Release 1.3 drops 0.72% at 1.0 GHz and 0.86% at 1.2 GHz (run 32).

Decap fills 60% of the free sites once the hold repair on the global routes
is done, and is placed before detailed routing so that the router routes
around it. The remaining 40% stays free for the hold repair on the extracted
routes and for later ECOs. The capacitance and leakage of each decap cell come
from a simulation of the kit's transistor netlist at TT, 25 C
(``scripts/decap_report.py``), without layout parasitics, so they are
estimates.

Vt plan
-------

Synthesis maps to RVT and LVT, with flops in RVT and clock buffers in LVT.
The setup repair sizes and buffers cells without a change of threshold
voltage, so the grades close with no SLVT cell and with one (run 32).
SLVT is allowed only in timing repair and must stay under 20% of cells at
closure, below the 25% ceiling, because long runs along the strip pull
repeaters toward SLVT. After closure an ECO on the routed database swaps cells
toward RVT until RVT is at least 35% of cells, with setup still met at SS and
hold at FF. It keeps 20 ps of setup at SS on every path, and on a grade 40 ps
on the paths from the six configuration registers that the packet ECO taps,
because that ECO adds wire to them and a metal-only change cannot resize
their cells (Packet ECO). The shares count every standard cell except fill, tap and decap.
Leakage at TT, 25 C is reported before and after.

Power
-----

Sign-off's power check times the workload's own gate-level activity on the
final layout at TT. Its ``power_mw`` adds three parts that are read apart
here: the standard cells, the memories by their Liberty model (2.84 mW each,
the same whether a memory reads or idles) and the requirements' allowance for
each memory in the IR analysis (4 mW for each 256 x 64 and 2 mW for each
128 x 64 memory, 34 mW in all). Release 1.0 read 81.9 mW, of which 19.52 mW
were standard cells, 28.39 mW the memories' Liberty power and 34.0 mW the
allowance. The memories' figures are estimates from typical-only views, so the
goal of the design is on the standard cells alone: at most 16.5 mW on the
block and on the ECO's layout (``power_mw - macro_power_mw``, a goal in both
sign-off configurations).

The memories' enables are already low in every cycle in which a memory is
neither read nor written, which is what a real memory of this kind needs to
draw little. No clock gate was added in front of them, because its only gain
would be in the Liberty model's charge per edge.

The standard cells' power went to the flops (8.72 mW in release 1.0), the
clock network (3.62 mW) and the other cells (7.18 mW). The lanes' flops are
clocked in 76% of the workload's cycles and cost 1.3 to 2.2 uW each. The
measures below were taken in that order, each judged on a routed build with
sign-off's power check.

================================================  ===================================  ======
Measure                                           Effect                               Run
================================================  ===================================  ======
a channel pair's products reduced to one          1,063 fewer flops, 19.52 to          18
carry-save pair, only bits that can be one        17.36 mW
stored, and the lane pair's current register
as the lanes' current operand
rounding, shift and saturation of a lane in one   156 fewer flops                      20
stage
the clock tree's leaves at a slew aim of 50 to    793 to about 500 buffers, clock      20, 21
60 ps, the aim with the fewest buffers            3.62 to about 2.7 mW
radix-4 digit rows in the lanes                   lanes 0.35 mW and repair 0.14 mW     21
                                                  lower
setup repair of failing paths only                no SLVT cell, 84% RVT before         21
                                                  recovery
layer 1's three products of a channel kept as     234 fewer flops, layer 1 4.68 to     23
one carry-save pair, with no product-sum stage    4.11 mW
the whole current pixel in each lane pair's       lane pairs and sequencer 2.11 to     23
register, loaded once a vector, each lane's       1.11 mW, lanes 0.28 mW higher
half picked by a multiplexer that holds between
reads
layer 2's requantizer clocked for finished sums   47 flops no longer free-running      23
only
scan chains stitched by clock gate                hold buffers on scan hops 1,438 to   24
                                                  68, 0.04 mW
the clock tree planned below a trunk from the     clock 2.58 to 2.43 mW, the same      24
floorplan, built once                             within 0.8% on a moved placement
the banks' write-data select seen only in a       window buffer 1.28 to 0.47 mW at     29
write, not toggling along the strip every cycle   1.2 GHz
================================================  ===================================  ======

Release 1.1 (run 22, built from commit 4381a7e) read 17.38 mW on the block
and 17.28 mW on the ECO's layout and missed the goal, because its clock tree
was picked among builds whose power differed by 0.4 to 0.8 mW. Release 1.2
started from a breakdown of that figure by unit and class
(``make power-breakdown``), in which layer 1 (4.68 mW) and the current pixel's
path through the sequencer and the lane pairs (2.11 mW) stood out, and took
those first. Release 1.2 (run 25, built from commit 3631af9) reads 16.03 mW on the block and
15.91 mW on the ECO's layout, and meets the goal. Release 1.3 (run 32, built
from commit e65ba93) reads 15.53 and 15.45 mW at 1.0 GHz, and 19.10 and
18.93 mW at 1.2 GHz against that grade's goal of 19.8 mW, which is 15.5 and
15.9 pJ a cycle.

Speed grade 1.2 GHz
-------------------

The block has a second speed grade, ``shimla_me_1200``, for SoCs that clock
the flow path at 1.2 GHz. It is built from the same RTL, outline, pin order,
memories, modes and flow as ``shimla_me`` (``make LEVEL=shimla_me_1200``), so
either grade fits the same slot. The constraints are one set for both: the
functional clock's period comes from the grade's limits (1000 or 833 ps), and
nothing else in them differs. Uncertainty, OCV, hold at FF, scan and clock
gating are as for 1.0 GHz. A register-to-register stage at SS has

=================================================  ========
Item                                               ps
=================================================  ========
period                                             833
setup uncertainty                                  -30
derate (10% unshared clock, 5% data path)          -70
skew within a unit                                 -30
left for logic, wire and setup                     703
=================================================  ========

The port budgets stay at 400 ps in and 450 ps out, because the neighbours'
own delays do not change with the grade. An input pin then keeps 403 ps to its
first register and an output 353 ps from its last, against 570 and 520 ps at
1.0 GHz. Every input already goes straight into a register, but
``flow_tready`` enabled the egress's port register, pointers and count and
missed by 66 ps on release 1.2's layout (run 26). A skid register now stands
between the egress queue and the port register, so ``flow_tready`` only picks
the next value of 37 output flops (unit description, Egress).

At 0.833 ns release 1.2's layout missed by 110 to 140 ps in every deep stage:
the lane reduction, final add and requantizer, layer 1's products and
accumulation, and layer 2 (run 26). Synthesis at the grade's period puts
about a quarter of the cells in LVT and brings its placement within 15 ps.
The rest is closed by the setup repair behind the tree, which at this grade
sizes and buffers every cell on failing paths without a change of threshold
voltage, because the repair of failing cells only, as at 1.0 GHz, made no move
when its worst ends were clock gate enables behind long wires. That leaves
one SLVT cell at closure. No stage boundary moved.

The goal for the grade's standard-cell power on the workload is 19.8 mW, the
1.0 GHz goal of 16.5 mW at the same energy per cycle (16.5 pJ). The memories'
allowance in the IR analysis scales with the access rate to 4.8 mW for each
256 x 64 and 2.4 mW for each 128 x 64 memory (40.8 mW in all), and the
standard cells draw about 19 mW, so the drop grows by about 1.2 over the
1.0 GHz figure. The block's limit of 1% per rail is met inside the block,
under the same M7 pins and the same M8 condition (Power grid and IR drop).

Packet ECO
----------

Release 1.4 adds one configuration field, ``stripe_last`` (target 0, data bit
24), for the frame interpolator of the next SoC revision. Its stream DMA closes
a buffer descriptor at each ``flow_tlast``, and with a packet per row that is a
descriptor every 128 bytes, so that revision takes one packet per stripe. The
first revision keeps a packet per row (interface specification, Flow stream).

========================  ==========================================================
``stripe_last``           ``flow_tlast`` marks
========================  ==========================================================
0, also after reset       ``F(31, y)`` of every row, as in release 1.3
1                         the stripe's last vector only, ``F(31, H - 1)``, or
                          ``F(31, y)`` of the last complete row of a flushed stripe
========================  ==========================================================

The change is made as a metal-only ECO on each grade's leakage recovery
layout, with the spare cells, so that the masks below the metal are reused and
the SoC sees the same pins and port timing. The frozen RTL stays as it is. The
RTL and model changes stand in ``eco/packet.patch``, which ``make
packet-copy`` applies to a copy in ``build/packet/``, and that copy is the
reference for the ECO's netlist. ``eco/packet.tcl`` edits the routed database
and finds by query what it connects to. These are the configuration
registers, the ingress's reset stage, layer 2's row-end register
``compute_output_last`` and the one logic gate in its next-state cone that
takes ``prep_second`` or a copy of it through repair buffers or inverters, of
either polarity, the spare groups and the scan chains. The same script therefore serves both grades, whose synthesized gate
names differ.

The field is held in a spare scan flop. It loads from the ingress's registered
configuration write (``cfg_write``, ``cfg_target`` of 0 and ``cfg_data[24]``),
one cycle after the shift register, and not from the shift register's
clock-gate enable. That enable is the 1.2 GHz grade's closest clock-gate path,
and a metal-only tap cannot resize its driver (design review, P-R23). The next
computation of a later beat reaches layer 2 many cycles after the write, so
the field is in place in time. The spare flops run on the ungated clock, so
the flop holds its value through a hold multiplexer of spare gates, and a
synchronous term from the ingress's reset stage clears it. In layer 2 one
spare gate feeds the row-end gate with ``prep_second`` and not
``stripe_last`` in place of ``prep_second`` (an AND2x2), or with its inverse
where the gate takes the inverse (a NAND2x1). While the field is 1 the end of
a row then no longer sets ``compute_output_last``, and the flush term, which
marks the stripe's last vector, still does.

The mask must change the row-end register's next state alone. Where
synthesis shares the row-end gate's output with other registers' logic, the
script takes a spare gate of the same function from the group nearest it,
moves to it only the loads whose fanout reaches no register but
``compute_output_last``, and masks the copy's pin. The gate's other inputs
lie on the shared logic's paths, which may set the clock's minimum period, so
each of the copy's other pins takes the nearest copy of its net through repair
buffers or inverters, of the same polarity, whose load leaves the worst setup
slack as it is without that pin on the placement estimate; where none does,
it takes the copy that keeps the most slack.
It stops with an error where the gate reaches the row-end register only
through shared logic. The walk from the register stops at every copy of
``prep_second``, so a repair buffer or inverter is never taken as the gate.
On the 1.2 GHz grade's layout of run 42 the earlier rule, which walked
through inverters, masked the input of a repair inverter whose NAND2 load also
feeds the line queue's control, and sign-off's equivalence check failed on
8 registers of layer 2 (run 43).

The 1.0 GHz grade uses 12 of the 243 spare cells and the 1.2 GHz grade 13,
all RVT.

==============  =========  ===================================================
Group           Cell       Role
==============  =========  ===================================================
flop's group    SDFHx1     stores ``stripe_last``, its QN drives the inverse
flop's group    AND2x2     target bits 1 and 0 zero, from the registers'
                           inverted outputs
flop's group    AND2x2     target bits 3 and 2 zero, likewise
flop's group    NAND2x1    target not 0
flop's group    NOR2x1     write of target 0
flop's group    OR2x2      no write of target 0
flop's group    NOR2x1     hold, with no write and the field set
flop's group    NOR2x1     load, with a write and data bit 24
flop's group    OAI21x1    next value inverted, the ingress reset on B
flop's group    INVx2      next value, to D
flop's group    BUFx2      repeater of the inverse toward layer 2
layer 2         AND2x2     ``prep_second`` and not ``stripe_last``, into the
                           row-end gate (1.0 GHz)
layer 2         NAND2x1    its inverse, into the row-end gate (1.2 GHz)
layer 2         NAND2x1    copy of the shared row-end gate, for the row-end
                           register's loads (1.2 GHz)
==============  =========  ===================================================

The flop's group is chosen among the groups that hold a spare flop. Seven nets
come from the configuration registers and one goes to the row-end gate, so the
group's distance to the registers counts seven times and its distance to the
gate once, and the group with the least sum is taken. The masking gate comes
from the group nearest the row-end gate, and the repeater from the flop's own
group.

=========================  ======================================  ======================================
Item (run 44)              1.0 GHz (``shimla_me``)                 1.2 GHz (``shimla_me_1200``)
=========================  ======================================  ======================================
flop's group and place     ``control``, (138.6, 56.6) um           ``control``, (139.2, 63.9) um
masking gate's group       ``layer2``                              ``layer2``
row-end gate and pin       ``u_layer2._11441_`` (OA21x2), A2       ``u_layer2._12026_`` (NAND2x1), A,
                                                                   which takes the inverse of
                                                                   ``prep_second`` and also feeds the
                                                                   line queue's control; its spare copy
                                                                   feeds the row-end register's cone
copy's other input         no copy                                 ``net2630``, from a pair of repair
                                                                   inverters that carries
                                                                   ``u_layer2._02692_`` off the line
                                                                   queue's path, for pin B
scan hop                   chain 5, ahead of                       chain 5, ahead of
                           ``u_ingress.spare_beat[7]``             ``u_ingress.spare_beat[4]``
                           at (136.8, 62.2) um                     at (145.9, 61.4) um
=========================  ======================================  ======================================

Since the control group stands at the configuration registers (Spare cells),
the flop's group is the control group at both grades, and the seven nets from
the registers are a few micrometres long. The field's wire then runs about
100 um west to layer 2. The flop's x1 output alone gave such a run an edge of
301 to 414 ps at SS (run 33), so a BUFx2 beside the flop drives the run, and
the flop drives only its neighbours.

=====================================  ========================  ========================
Edge at SS (run 44)                    1.0 GHz                   1.2 GHz
=====================================  ========================  ========================
flop, with the repeater beside it      52.1 ps                   52.3 ps
repeater, at its output                182.4 ps at 22.7 fF       237.4 ps at 29.2 fF
=====================================  ========================  ========================

The flop joins one of the shortest chains at the hop nearest to it. It takes
the chain net that fed the next flop's scan input, and the repeater's output
drives that scan input. The spare flop runs on the ungated clock and the next
flop may sit behind a gate, and fed straight from the flop such a hop missed
hold at FF by 0.26 ps on the 1.2 GHz grade's layout of release 1.6 (run 41).
The flop's scan enable comes from the branch of the ``scan_en`` tree that
serves the nearest scan flop. The next flop's branch, stretched to reach the
spare flop, had moved the 1.0 GHz grade's shift-mode ``scan_en`` arc by
17 ps (run 42).
The floorplan check and the clock report count a spare flop whose scan input
has left its group's tie net as a scan flop, and the clock report counts it as
ungated in the clock gating share (design review, P-R24).

Only the nets that the ECO touches are routed again, 24 at each grade. Besides
the new nets they are the taps on the configuration and reset registers, the
two spare groups' tie nets, the chain's net, the branch of the scan enable and
the copy of ``prep_second``. The router rips up and moves neighbouring wires
whatever their status, the clock trunk included. ``eco/packet_route.tcl``
therefore routes the touched nets in a session of their own, in which every
other net's wiring is turned into special wiring that the router only avoids.
The wires of the clock network and of the paths between the ports and their
registers are also fenced off on M3 and above by a track on each side, so
that no new wire runs beside them: unfenced, new wires beside clock nets moved
port arcs by up to 7.66 ps at 1.2 GHz (run 34).
``eco/packet_splice.py`` puts their new wiring into the start DEF and copies
its other nets as they stand. Sign-off's frozen check holds the ports, pins,
outline, placement, base layers and clock tree to the start layout, with no
cell added, removed, moved or resized. The hand-off views are rebuilt from the
packet layouts, and ``make views-compare`` holds their LEF and port arcs to
those of the leakage recovery layout (integration notes, Packet ECO).

Both new functional paths are single-cycle at both grades, with no multicycle
exception, and take the stage budget of 860 ps at 1.0 GHz and 703 ps at
1.2 GHz (Clocks and budgets, Speed grade 1.2 GHz). The slacks below come from
``eco/packet_report.tcl`` on each release layout's extraction, setup at SS and
hold at FF. Before the fences the shift gate's enable lost 2.4 ps at 1.2 GHz
through 0.7 fF of coupling on its ``config_accept`` net (run 33).

=================================================  ===================  ===================
Path (run 44)                                      1.0 GHz              1.2 GHz
=================================================  ===================  ===================
configuration write to the flop, setup             +519.1 ps            +216.6 ps
flop to the row-end register, setup                +519.8 ps            +386.0 ps
hold at the flop's D                               +45.7 ps             +57.9 ps
scan hop into the flop, hold in shift              +9.9 ps              +30.8 ps
scan hop out of the flop, hold in shift            +53.9 ps             +49.4 ps
shift gate enable, setup before the ECO            +33.7 ps             +54.2 ps
shift gate enable, setup after the ECO             +32.9 ps             +54.2 ps
paths from the six tapped registers, setup before  +238.7 ps            +46.2 ps
paths from the six tapped registers, setup after   +224.6 ps            +37.1 ps
worst path of the layout, setup before             +24.6 ps             +23.6 ps
worst path of the layout, setup after              +24.6 ps             +23.6 ps
=================================================  ===================  ===================

The rows of the six tapped registers come from the timer on each layout's
extraction at SS. The leakage recovery keeps 20 ps more than its margin on those paths at each
grade (Vt plan), and the ECO's taps took 9.1 ps of it at 1.2 GHz. The last
two rows are sign-off's. At 1.2 GHz the copy of the shared row-end gate
takes its other input from a repair inverter's output off the line queue's
path, so the worst path keeps its slack, and the packet views' minimum clock
period at SS reads 813.25 ps against 813.00 ps on the leakage recovery views
(run 44).

Four-lane derivative
--------------------

Release 1.5 adds a derivative of the block for a second SoC, a lower-cost TV
processor with the same 60-to-120 Hz conversion and the same two instances.
That SoC needs only the requirements' throughput of one vector per 42 cycles,
so the derivative is built at the planned size, with 4 lanes and the seven
memories of the requirements, in a shorter strip of its own. A frame then
takes 5.44 ms at 1 GHz (Frame and throughput), within the 8.33 ms that each
instance has.

The derivative is the level ``shimla_me_4lane`` (``make
LEVEL=shimla_me_4lane``). Its top module and cell keep the name ``shimla_me``,
because the locked testbench instantiates that module. It closes at 1.0 GHz at
SS with the 1.0 GHz grade's constraints, modes, uncertainty, OCV, port
budgets, scan and clock gating rules. It is a new mask set, so it takes the
packet ECO's RTL with the rest, and ``stripe_last`` is ordinary synthesized
logic there. The two grades stay as in release 1.4. Their RTL,
scripts, sign-off configurations and layouts are unchanged, and the
derivative's copy, outline, flow settings and configurations stand beside
them.

=====================================  ===============================  =================================
Item                                   ``shimla_me`` (release 1.4)      ``shimla_me_4lane``
=====================================  ===============================  =================================
lanes                                  6                                4
cycles per vector                      28                               42
memories                               10, 5,999 um2                    7, 4,233.5 um2
RTL                                    frozen RTL, packet field in      a copy of the frozen RTL with the
                                       spare cells                      packet patch and its own
standard cells                         41,918 at closure                33,021 at closure (run 38)
die                                    312.12 um x 78.03 um             267.84 um x 66.96 um
memories' allowance in the IR check    34 mW                            24 mW
standard-cell power on the workload    at most 16.5 mW                  at most 11.0 mW
spare cells                            243 in 9 groups                  189 in 7 groups
sign-off configurations                ``signoff/shimla_me.toml``,      ``signoff/shimla_me_4lane.toml``,
                                       ``shimla_me_eco.toml`` and the   ``shimla_me_4lane_eco.toml``
                                       packet configuration
=====================================  ===============================  =================================

Copy and patch
~~~~~~~~~~~~~~

``make lanes4-copy`` (``derivative/lanes4.mk``) builds the derivative's copy
in ``build/lanes4/``. It copies the RTL, the model and the cases, applies
``eco/packet.patch`` and then ``derivative/lanes4.patch``, and fails unless
the copy's ``LANES`` is 4. The derivative's patch sets ``LANES`` to 4 and
carries the changes that the derivative alone needs, each with its reason. No
such change goes into ``rtl/``, because the released grades' RTL and layouts
must stay as they are. The final patch holds four changes besides ``LANES``.
The first three are clock gates for power (Power goal, below, and run 36):

- The shift copies in the four lanes and in layer 2 load only while a copy
  differs from the ingress's shift register, or in reset, and layer 2's
  loaded flags only with a weight or bias write, or in reset.
- Layer 1 leaves out a vector's last multiply cycle wherever every class of
  the second slots is short, as at 4 lanes, where that cycle carries only the
  masked classes 2 and 3. The operand slots hold through it, and the bias
  register holds the excess of 41 multiply cycles.
- The fields that change only with a vector's first group, in the
  sequencer's slot pipeline and in layer 1's control line, load only when a
  first group enters a stage.
- In reset the shift copies take the ingress's reset value. After a one-cycle
  reset the ingress's register loads in the same cycle as the copies, and a
  copy that took the unknown value never opened its gate again in a
  four-state simulation of the netlists. The field's run ``packet_reset``
  with ``+reset_cycles=1`` failed on both of the derivative's netlists before
  this change and passes with it (commit 60d5f05).

Where a locked case holds 4-lane expected outputs (``expect.lanes4.hex`` of
``workload`` and ``order_illegal``), the copy's case takes them as its
``expect.hex``. ``derivative/design.py`` writes the copy's design
description, which names the copy's RTL and model and each case by a path into
the copy, so the locked testbench runs on them unchanged (verification plan,
Four-lane derivative). With ``LEVEL=shimla_me_4lane`` the flow synthesizes
the copy's RTL with ``LANES`` of 4 and reads ``flow/shimla_me_4lane.outline``.

Cell count
~~~~~~~~~~

The first synthesis of the copy (run 35) counted 28,893 cells, 7,329 of them
flops, before scan and layout. The plan's counts are those of the Sizing
table above.

=======================================  ========  ========  ========
Unit                                     Planned   Cells     Flops
=======================================  ========  ========  ========
correlation lanes (``u_corr``, 4 lanes)  19,000    8,806     1,330
layer 1                                  10,500    7,608     1,321
layer 2                                  7,500     7,160     2,658
ingress                                            2,633     1,301
sequencer                                          1,157     277
window buffer (``u_refbuf``)                       907       297
egress                                             432       144
top level                                          190       1
ingress, sequencer, buffer, egress, top  13,000    5,319     2,020
total                                    50,000    28,893    7,329
=======================================  ========  ========  ========

The estimate for the derivative is about 33,000 cells at closure, the
1.0 GHz grade's count scaled by the first syntheses at 4 and 6 lanes (28,806
and 37,005 cells, runs 02 and 04). The derivative's locked limits allow at
most 66,000 cells. The final RTL, with the changes of the patch, synthesizes
to 28,960 cells, 7,330 of them flops, and its layout places 33,021 cells
(run 38).

Outline and pins
~~~~~~~~~~~~~~~~

``scripts/outline_derive.tcl`` (``make outline-derive``) derived the outline
once, from the first synthesis (run 35), by the method of the grades' outline
(Floorplan). Every flop counts at the area of its scan twin, the core is inset
by four rows on each side, and a 4:1 die is sized so that cells and memories
fill 54% of the core. The script then places the memories and sizes the runs
of rows between them, and ``scripts/outline_write.tcl`` wrote the result into
``flow/shimla_me_4lane.outline``.

=========================================  ===============================
Item (run 35)                              Value
=========================================  ===============================
standard cells, flops as scan flops        5,099 um2
memories, five 256 x 64, two 128 x 64      4,234 um2
die                                        267.84 um x 66.96 um
                                           (17,934.6 um2)
core                                       1.08 to 266.76 um by 1.08 to
                                           65.88 um
density of the runs of rows                42%
utilization at the floorplan               54.6%
=========================================  ===============================

From west to east the strip follows the grades' floorplan at 4 lanes. Banks 0
and 1 face each other across lanes 0 and 1, the two weight memories stand back
to back with bank 1 and face layer 1, and banks 2 and 3 face each other across
lanes 2 and 3, so layer 1 has two lanes on each side. Every memory stands
upright on the south edge of the core (y = 1.104 um), and MY turns a memory's
pins to the east. Each run of rows is as wide as its units' cells need at one
density across the strip, counting the rows above the memories beside it, and
at 4 lanes that density is 42%.

================================================================  ==============  ===========
Item, west to east                                                x, um           Orientation
================================================================  ==============  ===========
rows for the west pins, counted with layer 2                      1.1 to 19.4
line buffer                                                       19.44           MY
rows of layer 2 and the egress                                    36.2 to 68.8
bank 0                                                            68.85           MY
rows of lanes 0 and 1                                             85.6 to 103.9
bank 1                                                            103.95          R0
weights 0 and 1, stacked at y = 1.104 and 23.760 um               120.744         MY
rows of the ingress, sequencer, configuration and layer 1         137.5 to 214.5
bank 2                                                            214.542         MY
rows of lanes 2 and 3                                             231.3 to 249.6
bank 3, flush with the core's east edge                           250.02          R0
================================================================  ==============  ===========

The pins keep the SoC's order (``flow/shimla_me.pins``) and the grades' sides.
The feature pins stand on the north edge on M5 from x = 137.8 to 214.2 um,
over the middle rows. The flow pins stand on the south edge on M5 from
x = 2.0 to 67.9 um, under the west rows and layer 2. Clock, reset and scan
stand on the west edge on M4 at mid-height, from y = 29.6 to 37.4 um, with
``clk`` at 33.468 um.

The SoC reserves the derivative's strip, so its outline is now fixed. It
stands in ``flow/shimla_me_4lane.outline``, which the floorplan and the
floorplan check read, and in the derivative's sign-off configurations as a
goal on ``die_area_um2`` of 17,934 to 17,935 um2, which also holds its views.
The locked limits take the outline after release 1.5.

Seven memories
~~~~~~~~~~~~~~

==============  ================  ========  =====  ===================
Instances       Macro             Words     Count  Use
==============  ================  ========  =====  ===================
bank 0 to 3     fakeram_256x64    256 x 64  4      reference window
weight 0 and 1  fakeram7_128x64   128 x 64  2      layer-1 weights
line            fakeram_256x64    256 x 64  1      layer-2 line buffer
==============  ================  ========  =====  ===================

The seven memories cover 4,233.5 um2. At 4 lanes two weight memories deliver
the 81 weight words of a vector in 41 cycles, within the vector's 42, so the
derivative holds the seven memories of the requirements and needs no third
weight memory. The IR analysis counts 4 mW for each 256 x 64 and 2 mW for each
128 x 64 memory, 24 mW in all, as the derivative's locked limits state.

Clock tree settings
~~~~~~~~~~~~~~~~~~~

The tree follows the 1.0 GHz grade's plan on the shorter strip (Clocks and
budgets, Clock tree sizes). The root is on the west edge with a trunk along
the centre line, insertion is at most 450 ps at SS, skew within a unit at
most 30 ps, and the port registers lie within 30 ps of the mean arrival. At
least 90% of the flops stand behind a gate.

On the first layout layer 2 spread over more than 30 ps, because the leaves of
its small gates came early against those of its large gates. Two settings of
the derivative alone, in ``derivative/lanes4.mk``, aim at that.
``CLOCK_BALANCE_UPPER`` lets the greedy pass also resize the drivers one level
above the leaves. ``CLOCK_LIGHT_LOAD`` gives a BUFx4 only to leaves of up to
6 fF (8 registers), against 12 fF at the grades. The grades' flow reads
neither setting, so the grades' layouts rebuild as in release 1.4.

In the tries of run 37 these settings took layer 2's spread from 36.7 ps to
31.1 ps on the first RTL, and to 20.9 ps on the RTL of run 36. The final RTL
differs from run 36's only in the shift copies' reset value, and on it layer
2 spreads over 35.0 ps again (runs 37 and 38), while every other unit stays
within 30 ps and sign-off's clocks check passes. The spread followed the path
that the greedy balance takes more than the design. From release 1.6 the
derivative builds the clock structure of the 1.2 GHz grade and the derivative
(below), with both settings still in force, and reads 23.0 ps in layer 2 on
its final RTL and 20.2 ps on the RTL before the reset change (run 40).

Power goal
~~~~~~~~~~

The goal is at most 11.0 mW of standard-cell power on the workload at TT
(``power_mw - macro_power_mw``, a goal in the derivative's locked limits). It
is the 1.0 GHz grade's goal at the same energy a vector, 16.5 mW over 28 ns or
462 pJ. The goal stands because the SoC budgets the block's energy a frame,
and the derivative does the same vectors a frame as the 1.0 GHz grade.

Each lane still does the same work a cycle, so the lanes' power falls with
their count. The work done once a vector (layer 1's products, layer 2, the
window buffer's writes) spreads over 42 cycles instead of 28, but the
registers that are clocked in nearly every cycle do not scale. Layer 1's eight
24-bit accumulators are busy 40.5 of 42 cycles, as they are 27 of 28 at 6
lanes, the ingress skid buffer is an ungated port register, and the clock
trunk runs every cycle. Counted that way, release 1.2's breakdown (lanes
1.28 mW each, layer 1 4.07 mW, layer 2 1.37 mW, window buffer 1.08 mW, ingress
and sequencer 0.97 mW) gives about 10.8 to 11.5 mW, so scaling alone does not
meet the goal (design review, D-R26).

The margin was to come from the registers that follow the vector rate, with
clock gates that close in the cycles in which no new data arrives, in the
derivative's own patch, each judged by sign-off's power check and the
breakdown by unit (``make power-breakdown``) before and after it. The first
4-lane breakdown (run 35, 11.293 mW) showed that layer 1's product,
accumulator and weight registers, layer 2's stages and the window buffer's
write registers were gated already. Run 36 therefore gated the registers
that were still clocked without new data, with the three changes of the
patch (Copy and patch), which took 0.132 mW of flop power.

On release 1.5's layouts the block read 11.09 mW, which missed the goal, and
its leakage recovery layout, which is the one handed off, 10.988 mW (run 38).
The clock structure of release 1.6 and the layouts of release 1.7 read
11.524 and 11.419 mW (runs 40 and 43), so both miss the goal, and both rows
stand open in ``tb/pending``. What the free clock
still holds is mainly the ingress skid buffer's input register and the
egress's skid and port registers, which the plan keeps ungated so that their
clock arrival stays near the mean (design review, R8).

IR condition
~~~~~~~~~~~~

The grid follows the grades' (Power grid and IR drop) on the shorter strip,
with the M7 straps every 5.4 um as the power pins, and the block's limit is 1%
per rail from those pins. The analysis feeds the block at the grades' SoC
condition, an M8 pitch of at most 18 um for each rail at its worst offset,
which lands at least three straps of each rail on the 67 um strip. The
earlier bound of 36 um would land a single strap for offsets between 31 and
36 um (design review, D-R27). The analysis counts the memories' allowance of
24 mW, and sign-off's ir check judges the final layout (runs 35 and 38).
Run 35 swept the offset and found the worst drop with the first strap at
19.06 um, the offset of the grades' analysis, which the derivative's
configurations keep. At that offset the final layout drops 0.749% on VSS and
0.685% on VDD (run 38).

Threshold voltages
~~~~~~~~~~~~~~~~~~

The derivative follows the grades' Vt plan. Synthesis maps to RVT and LVT, SLVT
stays under 20% of the cells at closure, and the leakage recovery ECO swaps
cells toward RVT until RVT is at least 35% of the cells, with setup still met
at SS and hold at FF. Leakage at TT, 25 C is reported before and after.

Spares
~~~~~~

The derivative carries its own spare cells, by the grades' rule (Spare cells,
below). Each unit's rows hold one group of the same 27 cells, so the groups
are ``layer2``, ``lane0`` to ``lane3``, ``layer1`` and ``control``, 189 cells
in 7 groups.

Figures of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of release 1.5's release run (run 38, a clean
checkout of commit d753865 built with ``THREADS=8``). Release 1.6 laid the
derivative out again with a new clock tree, and its figures stand in run 41
and in the README. Its record was made on
a build of commit 518da27 with the same build inputs and stands in
``runs/signoff.csv``. The first layout's figures are kept in run 35.

==================================================  =====================================
Item (final layout, run 38)                         Value
==================================================  =====================================
cells and flops after synthesis                     28,960, 7,330 flops
standard cells placed (sign-off placement)          33,021
cell area (sign-off placement)                      5,509.6 um2
utilization placed (sign-off placement)             57.0%
wire length                                         228,738 um
scan chains                                         8, each shifted through
floorplan check                                     PASS
setup slack at SS by sign-off                       +45.5 ps
hold slack at FF and at SS by sign-off              +10.5 ps, +39.1 ps
router violations, DRC violations judged            0, 0 (markers in stock rules not
                                                    judged)
static IR drop, M8 pitch of 18 um from 19.06 um     VSS 0.749% (5.24 mV), VDD 0.685%,
                                                    limit 1%
clock insertion at SS, 7,351 sinks                  267.6 to 314.5 ps
port registers against the mean of 292.3 ps         -4.0 to +10.4 ps
port skew by sign-off's clocks check                22.9 ps, limit 50 ps
clock slew at the registers, TT                     36.5 ps, limit 60 ps
flops behind a clock gate                           95.1% (6,969 of 7,330)
spread within layer 2                               35.0 ps, plan 30 ps, missed
spread within every other unit                      within 30 ps
Vt shares at closure                                RVT 82.7%, LVT 17.3%, SLVT 0.0%
Vt shares after recovery                            RVT 95.3%, LVT 4.7%, SLVT 0.0%
leakage at TT, 25 C, standard cells                 9.3 uW before, 6.7 uW after recovery
leakage at TT, 25 C, memories                       902.3 uW, estimate
standard-cell power on the workload at TT, block    11.09 mW, goal 11.0 mW, missed
the same after leakage recovery (handed off)        10.988 mW, goal met
setup at SS and hold at FF after recovery           +25.1 ps, +10.5 ps
cells changed by the leakage recovery               4,179 resized, none added, removed or
                                                    moved, no net routed again
power of lanes 0 to 3                               1.342, 1.362, 1.342, 1.340 mW
power of the lane pairs                             0.021 mW
power of the window buffer                          0.265 mW
power of layer 1                                    3.088 mW
power of layer 2                                    0.968 mW
power of the ingress and sequencer                  0.692 mW
power of the egress                                 0.131 mW
power of the spare cells                            0.020 mW
power of the ports                                  0.006 mW
power of the clock trunk                            0.513 mW
power by class                                      flops 4.186 mW, clock 1.773 mW,
                                                    buffers 0.617 mW, logic 4.514 mW
memories' Liberty power on the workload             19.862 mW, estimate
sign-off's ``power_mw``, with the 24 mW allowance   54.95 mW
==================================================  =====================================

The power by unit and class is that of the block, 11.090 mW in all. With the
release bars, sign-off fails the block on its power goal alone (27 checks
passed, run 38) and passed the leakage recovery layout (29 checks). In run 44
it fails both on that goal alone (28 and 29 checks passed), which stands in
``tb/pending``. The scan check, the four-state check (no unknown control
output in 200 cycles), the floorplan check and the Vt shares pass on the
derivative's layouts. The clock report failed on layer 2 alone in run 38 and
passes since the clock structure of release 1.6 (run 41).

The memories' Liberty power and leakage are estimates, because the kit ships
only typical views of them (Memories).

Clock structure of the 1.2 GHz grade and the derivative
-------------------------------------------------------

From release 1.6 the 1.2 GHz grade and the derivative build their clock tree
with ``flow/cts_structure.tcl`` and ``flow/clock_structure.tcl``, which the
Makefile selects by level. The 1.0 GHz grade keeps ``flow/cts.tcl`` and reads
none of it, so its layouts rebuild byte for byte as released. The trunk, the
memories' buffers, the greedy balance and the repairs are the same steps in
both scripts.

The planned tree of release 1.5 left a unit's branches 50 to 56 ps apart
before the balance pass. Layer 2's window gate drove 576 registers on both
sides of the line buffer through one driver of 15 to 20 leaves, and the small
groups arrived 30 ps or more earlier. The balance pass reaches only the nets
of a unit's earliest and latest registers, so the routed spread followed the
path it took (runs 30 and 37). The structure removes the long branch and adds
the delay that a short branch lacks once, at its head.

====================  ======================================================
Step                  Rule
====================  ======================================================
memory columns        the memories' x ranges, merged where they overlap; a
                      register's side is the number of column centres west
                      of it
gate clones           a gate's registers split by side, then into groups
                      within a tap's span (80 um, half perimeter); each group
                      after the first gets a clone of the gate with its
                      clock, enable and test enable, at the group's centre
drivers               at most eight leaves behind a driver at the centre of
                      their registers, a BUFx4 for one or two leaves and a
                      BUFx8 for more; leaves as in Clock tree sizes
stand-ins             the ungated registers by unit, then by side and span,
                      each group behind a BUFx4
taps                  a set of BUFx16f taps for each side of the memory
                      columns, so that a tap feeds only gates on its own side
pads                  ahead of the gates and stand-ins whose branches lack
                      more than 8 ps against their unit's longest, shared
                      by up to three heads
balance               the greedy pass of Clock tree sizes, which feeds a
                      buffer from another net only on its own side
====================  ======================================================

Every register therefore sees a tap, a gate or stand-in, a driver and a leaf.
The pads are placed after the trunk. Each branch's mean arrival at
placement's estimate is compared with its unit's longest branch before any
pad. The branches that lack more than 8 ps are grouped by the net that feeds
their heads and by the pad they need, up to three heads within 20 um, and
each group gets one pad at its centre: the slowest of BUFx4, BUFx2 and
HB1xp67 to HB4xp67 in LVT (about 12, 16, 24, 36, 60 and 76 ps in place with
one load) that passes the least lack by at most 4 ps. The branches are then
read again, and a pad that leaves one of its branches more than 8 ps after
its aim takes the next faster cell or is removed. A delay cell's slow edge
also slows the gate behind it, so the branches are read rather than the pad.
Once no shared pad stays, the remaining heads get a pad each, and the rounds
end when no branch lacks more than 8 ps. The pads run on every cycle, and
their number sets their power: a pad for every head cost the derivative
0.31 to 0.47 mW and the 1.2 GHz grade its power goal (run 40).

A unit with port registers aims no earlier than the mean arrival, so that
its port registers follow the mean as the pads raise it. An aim 10 ps before
the mean left the 1.2 GHz grade's ``flow_tready`` registers early enough to
miss the views' input budget by 8.3 ps at SS (run 40). A
port register's branch gives back its last pad while one of its port
registers lies more than 30 ps after the mean (design review R28). The pads
also put the scan chains' first flops later against the block's earliest
clock pin, from which the hand-off views hold ``scan_in``, so the structured
flow repairs the scan inputs' hold with 30 ps more than the shift mode's
constraints ask.

The clones share their gate's enable net, which then reaches both sides of a
memory. The packet ECO taps the configuration registers (``cfg_write``,
``cfg_target`` and ``cfg_data[24]``), and a metal-only change cannot resize
them. Behind an SDFHx1 its wire added 41 ps to the 1.2 GHz grade's paths from
``cfg_target[0]`` to layer 2's weight gates and their clones, 13 ps past the
period, so the structured flow gives those six registers an SDFHx4 before
timing repair (run 40).

=============================================  ==================  ==================
Item (release 1.6, runs 40 and 41)             1.2 GHz grade       Derivative
=============================================  ==================  ==================
memory columns                                 8                   6
gates cloned, clones                           42, 50              34, 34
gates with clones, stand-ins, taps             184, 36, 18         157, 25, 15
leaves, planned buffers                        440, 715            377, 600
pads                                           146                 86
worst unit at placement: before pads, after    82.9, 31.6, 22.2    53.0, 32.1, 20.5
pads, after the balance (ps)
worst unit routed (plan 30 ps)                 26.6 (layer 2)      23.0 (layer 2)
insertion at SS, routed                        258 to 333 ps       252 to 312 ps
port registers about the mean, before pads,    -28.0 to +14.8,     -13.0 to +7.3,
after the balance, routed (ps)                 -13.8 to +6.1,      -15.9 to +5.2,
                                               -14.8 to +4.9       -17.3 to +5.7
clock power on the workload, block             3.373 mW (2.825     2.105 mW (1.773
                                               in release 1.5)     in release 1.5)
=============================================  ==================  ==================

Spare cells
-----------

The block carries spare gates and scan flops for metal-only fixes after
tape-out. They are placed in nine groups, one in the rows of each unit: layer
2 with the egress, each lane with its bank's registers and holding registers
(as the floorplan fences them), layer 1, and the control (ingress and
sequencer). The window buffer's shared logic gets no group of its own,
because it lies beside its banks in the lanes' channels. Each group is placed
at the median place of its unit's cells after the placement with the chains
in, and is legalized there in a block of about 6 um by 1 um. The control
group is placed at the median of the ingress's configuration write and target
registers instead, because a change to the configuration's decoding taps
them. At the unit's median, 50 um from them on the 1.2 GHz grade's layout
of run 42, the packet ECO's wire to them cost 36 ps on the gate-enable paths
from ``cfg_write``, which then missed setup by 5.1 ps, and its rerouted taps
moved scan port arcs by up to 0.83 ps. Along the strip every cell is within
34.9 um of a group (run 42), and the strip itself is 76 um tall.

Every group holds the same set, all RVT:

==========  =====  ==========================================
Cell        Count  Use in a fix
==========  =====  ==========================================
INVx2       4      an inversion, or a repeater on a new wire
BUFx2       2      a hold delay, or a repeater
NAND2x1     3      decode and gating terms
NOR2x1      3      decode and gating terms
AND2x2      2      enables
OR2x2       2      enables
XOR2x2      2      compares and parity
AOI21x1     2      a term added to a select or an enable
OAI21x1     2      a term added to a select or an enable
MAJx2       1      a carry
FAx1        1      a bit of an adder
SDFHx1      2      a register stage or a held bit
TIELOx1     1      ties the group's inputs
==========  =====  ==========================================

The mix follows the synthesized netlist, in which inverters, full adders,
two-input gates and AND-OR cells are the most common cells. Every cell is one
that ``flow/setup.tcl`` allows. XOR2x2 is used rather than XOR2x1, because it
is the narrower of the two in the kit and the one that synthesis maps to. No
clock gate is included, because an ICG without loads would stand in the clock
tree as a branch with no sinks, and a fix to gating can act on the enable
with the gates above.

Every input of a spare is tied low to its group's TIELOx1, and every output is
left unconnected. The gates and tie cells are dont_touch, so that timing
repair neither resizes nor removes them. The flops are not, because the clock
tree builder moves their clock pins and stops on a dont_touch flop. The flops
are created after the scan chains are stitched, so they are in no chain, and
their D, SI and SE are tied low. Their clock pins hang on ``clk`` as ordinary
sinks, so that a fix can use a spare flop without a new clock route and with
its arrival already balanced. A variant with the clock pins tied low was also
built to the final layout, and it passed sign-off's timing and electrical
checks as well. The clocked form was kept for the reason above, at the cost
of 18 more clock sinks. Each group of spare flops counts as a clock unit of
its own in the tree balancing and in the clock report, because the groups lie
far apart along the strip. The clock report's gated share and the floorplan
check's count of scan flops leave out the spare flops that sit in no chain. The leakage recovery
swaps only LVT and SLVT cells, so the RVT spares keep their cells.

Spares are named ``spare_<group>_<cell>_<n>`` (for example
``spare_lane3_NAND2x1_0``), with the tie cell ``spare_<group>_TIELOx1`` on the
net ``spare_<group>_tie``. The groups are ``layer2``, ``lane0`` to ``lane5``,
``layer1`` and ``control``. ``flow/spares.tcl`` places them and prints the
count, area and spread.

The figures below come from build ``h_spares``, the release tree of commit
c5f2d04 with the spare cells added, taken to the final layout and its leakage
recovery ECO. The same tree without spares, built alongside, gave run 17's
cell count, Vt shares and leakage.

==============================================  ==============================
Item (build h_spares)                           Value
==============================================  ==============================
spare cells, tie cells included                 243 in 9 groups
spare area                                      28.3 um2, 0.12% of the core
spare leakage at TT, 25 C, after the ECO        0.03 uW
spares in the final netlists                    243 of 243, cells unchanged
setup and hold slack by sign-off                +37.8 ps, +10.0 ps
SLVT share before and after the ECO             10.8%, 1.4%
==============================================  ==============================

The spares moved the placement enough that timing repair chose more SLVT cells
than in run 17 (7.8% before the ECO), and the recovery swapped them back. The
spares' own leakage is small beside that change.

On that build the scan chains held 7 of 1,253 and 1 of 1,252 flops, the
equivalence of the placed netlist with the RTL was proved, and the project's
own checks passed (clock report, Vt shares, scan shift, four-state simulation,
floorplan check and decap report). Sign-off ran its timing and electrical
checks only on that build. The release build of run 22 carries the same 243
spares, and there sign-off's whole run passed with them, its equivalence,
rtl, DRC and LVS checks included.
