SHIMLA-ME interface
===================

SHIMLA-ME takes a stream of feature-map beats on its input and returns one flow
vector per current pixel on its output. This document gives everything that is
seen at the ports: the beat formats, the configuration map, the arithmetic, the
order in which results are produced and the behaviour under reset. The block
has one clock (``clk``), one synchronous reset (``rst_n``) and no register bus.

The two speed grades have 6 lanes. The four-lane derivative
(``shimla_me_4lane``) has the same ports, fields and rules. It differs in its
throughput (Legal order and throughput) and, because the window's banks follow
the lane count, in the results of a stream outside the legal order
(Arithmetic).

Ports
-----

===========  =========  =====  =====  ===========================================
Port         Direction  Width  Edge   Meaning
===========  =========  =====  =====  ===========================================
clk          input      1      west   clock, 1.0 GHz in func, 100 MHz in shift
rst_n        input      1      west   synchronous reset, active low
scan_en      input      1      west   scan shift enable, 0 in the functional mode
scan_in      input      8      west   scan chain inputs
scan_out     output     8      west   scan chain outputs
feat_tdata   input      128    north  feature beat
feat_tuser   input      4      north  beat type and stripe markers
feat_tlast   input      1      north  end of row
feat_tvalid  input      1      north  beat offered
feat_tready  output     1      north  beat accepted (register output)
flow_tdata   output     32     south  flow vector
flow_tuser   output     1      south  first vector of a stripe
flow_tlast   output     1      south  last vector of a packet (Flow stream)
flow_tvalid  output     1      south  vector offered (register output)
flow_tready  input      1      south  vector accepted
===========  =========  =====  =====  ===========================================

Both streams follow AXI4-Stream. ``rst_n`` is their reset, with the timing of
the Reset section. A beat moves in a cycle in which valid and
ready are both high at the rising edge of ``clk``. The block never withdraws
``flow_tvalid`` or changes ``flow_tdata`` while a vector is offered and not yet
taken. ``feat_tready`` does not depend on ``feat_tvalid`` in the same cycle.

Frames and stripes
------------------

A 3840 x 2160 frame gives a 480 x 270 feature map. The block works on
vertical stripes of 32 output columns. For each stripe the sender supplies
reference rows of 40 pixels (the 32 columns and 4 halo columns on each side)
and current rows of 32 pixels. Reference row ``k`` of a stripe is frame row
``k - 4``, and the sender also supplies the 4 padding rows above and below the
frame, so a stripe of ``H`` current rows has ``H + 8`` reference rows. The block
never pads its inputs.

Feature stream
--------------

Every beat carries one pixel of 16 channels of signed 8-bit values, channel
``i`` in ``feat_tdata[8i+7:8i]``.

============  ===============================================================
Field         Meaning
============  ===============================================================
tuser[1:0]    beat type: 0 current pixel, 1 reference pixel, 2 configuration,
              3 reserved
tuser[2]      first beat of a stripe (honoured on current and reference beats)
tuser[3]      last current row of the stripe (read on the current beat that
              carries ``tlast``)
tlast         last beat of a row (current and reference beats)
============  ===============================================================

Reference beats. The block counts reference rows ``k`` and pixels ``c`` from 0 at
the start of a stripe. Pixel ``c`` of row ``k`` is stored in the reference window
at the location ``W(c, k)`` given below. A beat with ``tlast`` ends the row, so the
next reference beat starts row ``k + 1`` at column 0. Beats past column 39 are
dropped, and a row that ends early leaves the rest of its locations as they were. A
dropped beat that carries ``tlast`` still ends its row.

Current beats. The block counts current rows ``y`` and pixels ``x`` from 0 at the
start of a stripe. Each current pixel starts one vector (below). A beat with
``tlast`` ends the row. Beats past column 31 are dropped, but their ``tlast``
and ``tuser[3]`` still act. A row that ends
before column 31 is completed with zero pixels, each of which starts a vector as
an ordinary beat would. The completed row is then row ``y`` and the next
current beat starts row ``y + 1``. If the ``tlast`` beat has ``tuser[3]`` set the
stripe ends after that row: the last row is flushed (see Layer 2) and all four
counters return to 0.

Configuration beats are described below. ``tlast``, ``tuser[2]`` and
``tuser[3]`` are ignored on them. Reserved beats are accepted and dropped,
together with their markers.

Stripe start. A current or reference beat with ``tuser[2]`` set starts a new
stripe before it is applied. If the previous stripe has a current row that is
only partly received, that row is first completed with zero pixels (a row
that has all 32 pixels but no ``tlast`` needs none). If the
previous stripe has at least one complete current row and has not ended, its
last complete row is then flushed. The four counters return to 0. The contents
of the reference window are not cleared.

The zero pads and the flush of an unfinished stripe belong to the
``tuser[2]`` beat that starts the next one, because only that beat tells the
block that the last row has ended. A configuration beat between the two
stripes is therefore applied first, and the pads and the flush use the new
values. The configuration beat does not wait for the flush, so a stripe that
is abandoned, followed by a new configuration and a restart, cannot hang the
block.

Configuration
-------------

A configuration beat writes one item. It carries its target, an address and
64 bits of data, so no state spans beats.

=============  ==========================================
Field          Meaning
=============  ==========================================
tdata[63:0]    data
tdata[71:64]   address
tdata[75:72]   target
tdata[127:76]  ignored
=============  ==========================================

======  ============  ============  ===================================================
Target  Item          Address       Data
======  ============  ============  ===================================================
0       shifts        ignored       [4:0] correlation shift ``s0``, [12:8] layer-1
                                    shift ``s1``, [20:16] layer-2 shift ``s2``,
                                    [24] ``stripe_last`` (packet ECO)
1       layer-1 bias  channel 0-7   [21:0] signed bias ``b1[ch]``
2       layer-1       displacement  byte ``j`` is ``w1[d][j]``, the signed weight of
        weights       ``d`` 0-80    displacement ``d`` for output channel ``j``
3       layer-2       ``9o + t``,   byte ``ch`` is ``w2[o][t][ch]``, the signed weight
        weights       0-17          of output ``o``, tap ``t`` and input channel ``ch``
4       layer-2 bias  output 0-1    [23:0] signed bias ``b2[o]``
5-15    none                        the beat is accepted and dropped
======  ============  ============  ===================================================

A beat whose address is out of range for its target is dropped. Bits of the
data field that are not listed are ignored.

After reset the shifts, biases, layer-2 weights and ``stripe_last`` are 0. The layer-1 weights
are unloaded after every reset, and a vector that reads an unloaded weight
gives an undefined result, so the whole configuration is reloaded after every
reset.

Arithmetic
----------

All channel values, costs, weights and layer-1 outputs are signed 8-bit
integers. Sums are exact. ``rq(v, s)`` is the requantization of ``v`` by shift ``s``:
``v`` for ``s = 0``, otherwise ``floor((v + 2^(s-1)) / 2^s)``, computed without
overflow for every ``s`` from 0 to 31. ``sat8`` and ``sat16`` clamp to the signed
8-bit and 16-bit ranges.

Displacements. Displacement ``d = 9 (dy + 4) + (dx + 4)`` covers ``dx`` and ``dy``
from -4 to 4. For current pixel ``(x, y)``, displacement ``d`` reads reference
pixel ``R(x + 4 + dx, y + 4 + dy)``, which is what location
``W(x + 4 + dx, y + 4 + dy)`` holds when the vector is computed.

Window locations. The window holds ten rows of 40 pixels in ``N`` banks, where
``N`` is the lane count (6 in the speed grades, 4 in the derivative). Pixel
``(c, k)`` lies in bank
``(c + s k) mod N`` at the word pair ``(k mod 10) 2 ceil(40 / N) + 2 floor(c / N)``,
with the row skew ``s`` of 1 for 4 or 5 lanes and 3 for 6. Within the legal
order (below) a vector reads only locations that hold the pixel it asks for.
Outside it, a later row can overwrite a location of an earlier row that is
still read. At 5 and 6 lanes that location holds the same column of the row 10
above, and at 4 lanes, because 10 is not a multiple of 4, a column 2 to the
left or right of it. The same holds for the locations that a short reference
row leaves as they were. At 4 lanes column 20 of row 10 reads location
``W(20, 10)``, bank 2 and word pair 10, which row 0 wrote as its column 22.
Results outside the legal order are therefore defined by location, not by
column, and the reference model keeps the window the same way. A stream
outside the legal order can therefore give other results on the derivative
than on the speed grades.

Cost::

    cost[d] = sat8(rq(sum over ch 0-15 of C[ch] * R(x + 4 + dx, y + 4 + dy)[ch], s0))

Layer 1, for output channel ``j`` from 0 to 7::

    L1(x, y)[j] = sat8(rq(b1[j] + sum over d 0-80 of cost[d] * w1[d][j], s1))

Layer 2 uses taps ``t = 3 (v + 1) + (u + 1)`` for ``u`` and ``v`` from -1 to 1, where
``u`` is the column offset and ``v`` the row offset (``v = -1`` is the row above).
For output ``o`` of 0 (horizontal) and 1 (vertical)::

    F(x, y)[o] = sat16(rq(b2[o] + sum over t and ch 0-7 of w2[o][t][ch] * L1(X, Y)[ch], s2))

where ``X = clamp(x + u, 0, 31)`` and ``Y = clamp(y + v, 0, H - 1)``. At the stripe's
edges and at the frame's top and bottom, layer 2 therefore repeats the nearest
layer-1 output. The stripes are padded independently, so at stripe
boundaries (columns 0 and 31 of each stripe) the result differs from a
convolution over the whole frame, which would read the neighbouring stripe's
layer-1 outputs. For a uniform layer-1 field the two agree.

Ownership and order
-------------------

The stream alone defines every result. Each computation belongs to the beat
that completes its inputs, and it uses exactly the reference pixels and
configuration of the beats before that beat.

==========================  ====================================================
Computation                 Belongs to
==========================  ====================================================
vector ``(x, y)``           current beat ``(x, y)``, or the beat that ends the
                            row when the pixel is a zero pad
output ``F(x - 1, y - 1)``  the vector ``(x, y)``, for ``x`` of 1 or more and
                            ``y`` of 1 or more
output ``F(31, y - 1)``     the vector ``(31, y)``, after ``F(30, y - 1)``
output ``F(x, H - 1)``      the beat that ends the stripe (``tuser[3]``), or the
                            ``tuser[2]`` beat that flushes it
==========================  ====================================================

Outputs appear on the flow stream in the order of their beats, and within
one beat in row order and then in increasing ``x``. So a stripe of ``H`` rows
gives ``32 H`` vectors in row order.

Where two beats meet on one resource, the outcome is as follows.

* A reference beat that writes a window location is written only after every
  vector of an earlier beat that reads that location has read it. A vector of a
  later beat reads the new pixel. ``feat_tready`` is held low while the beat
  waits.
* A configuration beat is applied once every computation that belongs to an
  earlier beat has finished, and it governs every computation that belongs to
  a later beat. An output of row ``y - 1`` that is completed by a current pixel
  of row ``y`` sent after the beat therefore uses the new layer-2 values.
* The block never waits for a later beat. So no order of the stream can
  deadlock it, and a stream outside the legal order below gives the results
  that the rules above predict from the window contents.
* Back-pressure on the flow stream delays the feature stream (through
  ``feat_tready``) but never changes a result.

Legal order and throughput
--------------------------

A stripe of ``H`` current rows is legal when

* its first beat carries ``tuser[2]``, it has ``H + 8`` reference rows of 40
  pixels and ``H`` current rows of 32 pixels, and the last current beat carries
  ``tuser[3]`` and ``tlast``;
* current pixel ``(x, y)`` comes after reference pixel ``(x + 8, y + 8)``, the last
  pixel that its vector reads;
* reference row ``k`` of 10 or more comes after the last beat of current row
  ``k - 10``, the last row that reads the slot it overwrites.

Configuration beats may stand anywhere. The order that sustains the full rate
sends reference rows 0 to 8 first, then for each current row ``y`` and each ``x``
the current pixel ``(x, y)`` followed by the pixels ``c`` of reference row ``y + 9``
with ``floor(4c / 5) = x``. At ``N`` lanes the block then starts one vector every
``2 ceil(81 / N)`` cycles while the flow stream is ready. That is 28 cycles
a vector for the speed grades and 42 for the four-lane derivative.

Flow stream
-----------

============  ============================================================
Field         Meaning
============  ============================================================
tdata[15:0]   ``F(x, y)[0]``, the horizontal component, signed, 1/16 pixel
tdata[31:16]  ``F(x, y)[1]``, the vertical component, signed, 1/16 pixel
tuser[0]      the vector is ``F(0, 0)``, the first of a stripe
tlast         the vector ends a packet (below)
============  ============================================================

The flow stream is cut into packets by ``flow_tlast``. While ``stripe_last`` is
0 every row is a packet, and ``flow_tlast`` marks ``F(31, y)`` of every row.
While it is 1 a stripe is one packet, and ``flow_tlast`` marks only the
stripe's last vector. That is ``F(31, H - 1)`` of a stripe ended by the beat
with ``tuser[3]``, or ``F(31, y)`` of the last complete row ``y`` of a stripe
that a ``tuser[2]`` beat flushes. Like the shifts, the field governs every
vector that belongs to a beat after the configuration beat that writes it, so
``F(31, y - 1)``, which belongs to current pixel ``(31, y)``, follows the value
written before that pixel. ``flow_tuser``, ``flow_tdata`` and the order of the
vectors do not depend on the field.

The field exists in the layouts built with the packet ECO, and in the
four-lane derivative, where it is ordinary logic with the same behaviour. The
design of release 1.3 ignores bit 24, which gives the packets of
``stripe_last`` = 0.

``flow_tvalid``, ``flow_tdata``, ``flow_tuser`` and ``flow_tlast`` come from
registers and do not depend on ``flow_tready`` in the same cycle. At an edge at
which a vector moves, the next waiting vector is offered in the following
cycle, so a receiver that holds ``flow_tready`` high takes one vector in every
cycle while vectors are waiting. The block holds at most four vectors that are
complete and not yet taken, and it starts no vector whose outputs would not
fit. Back-pressure therefore stops the pipeline and then the feature stream,
and never drops or reorders a vector. ``flow_tready`` reaches only the
registers of the flow stream and two flags of the egress, and at each of them
it chooses between values that are formed from registers.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. Let ``E`` be an edge at which it
is sampled low and ``F`` the first later edge at which it is sampled high. From
edge ``E + 2`` until edge ``F + 2`` every unit is in reset. ``feat_tready`` is
low in every cycle that follows one of the edges ``E + 1`` to ``F + 1``, so no
beat is accepted at the edges ``E + 2`` to ``F + 2``. ``flow_tvalid`` is low in
every cycle that follows one of the edges ``E + 2`` to ``F + 1``. The
reset discards every beat that has been accepted but not yet applied, every
vector and output in progress and every vector waiting for the flow stream,
the offered one included.
It returns the counters to 0, the shifts, biases, layer-2 weights and
``stripe_last`` to 0, and
leaves the layer-1 weights unloaded. The contents of the reference window
are undefined after a reset, so the stream must write every reference pixel
that a later vector reads, zero pads included, before that vector.
Unless ``rst_n`` is sampled low again at edge ``F + 1``, ``feat_tready`` is
high in the cycle after edge ``F + 2`` and a beat offered then is accepted.

A beat accepted at edge ``E`` or ``E + 1`` may or may not be applied before the
reset takes hold. Every output that leaves the block at or before edge ``E + 2``
is one that the stream before the reset predicts, in order.

Scan
----

In the shift mode (``scan_en`` high) the 8 chains shift from ``scan_in[i]`` to
``scan_out[i]`` at every rising edge, and every clock gate is open. The chain
lengths differ by at most one flop. In the functional mode ``scan_en`` is held
low and ``scan_out`` carries no defined value.
