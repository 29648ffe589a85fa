SHIMLA-ME units
===============

This page fixes the boundaries between the units, so that each can be
written and tested on its own. ``N`` is the lane count (parameter ``LANES`` of
``shimla_me``, 6 by default), ``W = ceil(N / 2)`` the number of weight memories and
``G = ceil(81 / N)`` the groups per vector. The sizes, tables and latencies that
more than one unit uses are in ``rtl/shimla_pkg.sv``.

Reset and test inputs
---------------------

``shimla_me`` registers ``rst_n`` once at the west edge into ``rst_west_n``. Every
unit takes ``rst_west_n`` and registers it once more as its own reset, so the
registered reset reaches every unit two edges after ``rst_n``. Every unit takes
``scan_en``, which is the test enable of each of its clock gates
(``shimla_clock_gate``).

Timing reference
----------------

A group is two cycles. In its first cycle (``A0``) every active lane reads
channels 0 to 7 of its reference pixel, and in its second (``A1``) channels 8 to
15. A cycle named ``A`` is the cycle in which the bank address and enable are at
the memory pins, so the read data is at the memory outputs in cycle ``A + 1``.

Sequencer to correlation lanes
------------------------------

=================  =====  ======  =========================================================
Signal             Width  Cycle   Meaning
=================  =====  ======  =========================================================
lane_read          N      A       lane ``i`` reads its bank in this cycle
read_half          1      A       0 for channels 0 to 7, 1 for channels 8 to 15
pixel_load         1      A       the first read of a vector; the lane pairs' registers
                                  take ``queue_pixel`` at the end of cycle ``A + 2``
bank_rdata[i]      64     A + 1   read data of bank ``i`` (from ``shimla_refbuf``)
cost[i]            8      A1 + L  cost of lane ``i`` for the group, register output
cost_valid[i]      1      A1 + L  lane ``i`` was active in the group
=================  =====  ======  =========================================================

``L`` is ``CORR_LATENCY``. The correlation shift ``s0`` is a static input. The head
of the ingress's pixel queue changes only at a pop, with a vector's last read, or
at an entry into an empty queue, so it holds the vector's pixel from its first
read until its last.

Sequencer to layer 1
--------------------

One control word per group, in cycle ``A0``:

=================  =====  ===========================================================
Signal             Width  Meaning
=================  =====  ===========================================================
group_valid        1      a group (or a flush step) starts in this cycle
group_index        5      ``g``, from 0 to ``G - 1``
group_phase        3      ``p``, so the cost of lane ``i`` belongs to class ``(i - p) mod N``
group_mask         N      lanes active in the group (the same as ``lane_read``)
group_first        1      first group of a vector
group_last         1      last group of a vector
vector_x           5      column ``x`` of the vector, or of the flushed output
vector_row_first   1      the vector is in current row 0
vector_flush       1      a flush step: no reads, no costs, one layer-2 output of the
                          stripe's last row at column ``vector_x``
=================  =====  ===========================================================

Layer 1 reads weight word ``g`` of class ``c`` one cycle ahead of its multiply and
registers it. Weight memory ``j`` holds class ``j`` at words 0 to ``G - 1`` and class
``j + W`` at words 64 onwards, in increasing displacement
(``weight_memory_of`` and ``weight_address_of``). A masked lane contributes
nothing. ``layer1_busy`` is high from a group's ``group_valid`` until its vector's
result (or flush token) has reached layer 2.

Layer 1 to layer 2
------------------

===============  =====  =====================================================
Signal           Width  Meaning
===============  =====  =====================================================
l1_valid         1      one item in this cycle
l1_data          64     ``L1(x, y)``, channel ``j`` in bits ``8j+7:8j``
l1_x             5      column ``x``
l1_row_first     1      ``y`` is 0
l1_flush         1      a flush token: emit ``F(l1_x, H - 1)``; ``l1_data`` unused
===============  =====  =====================================================

Layer 2 accepts an item in every cycle. ``layer2_busy`` is high while its input
queue holds an item or an output is being computed.

Layer 2 to egress
-----------------

===========  =====  ==================================================
Signal       Width  Meaning
===========  =====  ==================================================
out_valid    1      one output in this cycle
out_data     32     ``{F[1], F[0]}``
out_first    1      the output is ``F(0, 0)``
out_last     1      the output is ``F(31, y)``
===========  =====  ==================================================

The egress queue holds ``OUT_DEPTH`` (4) vectors and never refuses an output,
because the sequencer starts a vector or flush step only when the queue has
room for every output that started work will produce. ``out_taken`` pulses once
for each vector that leaves on the flow stream and returns one credit.

Configuration
-------------

``shimla_ingress`` applies a configuration beat only when nothing that belongs to
an earlier beat is in progress. It then pulses ``cfg_write`` for one cycle with
``cfg_target`` (4 bits), ``cfg_address`` (8) and ``cfg_data`` (64) as in the
beat. Layer 1 keeps ``b1`` and writes its weight memories, layer 2 keeps ``w2`` and
``b2``. The shifts ``cfg_shift_corr``, ``cfg_shift_l1`` and ``cfg_shift_l2`` are
registers in the ingress and change only while the pipeline is empty.
