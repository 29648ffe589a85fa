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

The egress holds ``OUT_DEPTH`` (4) vectors and never refuses an output,
because the sequencer starts a vector or flush step only when the egress has
room for every output that started work will produce. ``out_taken`` pulses in
the cycle after each edge at which a vector moves on the flow stream, and
returns one credit.

Egress
------

The egress keeps the outputs of layer 2 in a queue of two entries, a skid
register and the port register, which drives ``flow_tdata``, ``flow_tuser``,
``flow_tlast`` and ``flow_tvalid``. The head of the queue leaves whenever the
skid register is empty. At that edge it goes to the port register if the port
register is free, and to the skid register otherwise. The port register is
free when ``flow_tvalid`` is low or ``flow_tready`` is high. A free port register
takes the skid register's vector when there is one, because that vector is
older than the head, and the head otherwise. So the port register always takes
the oldest waiting vector.

The queue's pop, pointers and count therefore depend only on registers. The
skid register copies the head at every pop, and its flag ``skid_valid`` records
whether it must keep the copy. ``flow_tready`` reaches only the port register,
``skid_valid`` and ``out_taken``, 37 flops in all. For each of them the RTL forms
two candidates from registers, one for ``flow_tready`` high (``ready_next``) and
one for low (``waiting_next``), and ``flow_tready`` selects between them at the
flop. The candidates are kept as nets, so that synthesis does not fold the
choice back into an enable computed after ``flow_tready``. Its path is then the
buffering of its 37 loads and one multiplexer. This matters at the 1.2 GHz
grade, where ``flow_tready`` keeps about 403 ps after its 400 ps input budget
and the 30 ps of setup uncertainty.

The next state follows from the registers and ``flow_tready``, where ``vector``
stands for ``{flow_tuser, flow_tlast, flow_tdata}``::

    offer         = skid_valid or count > 0
    pop           = count > 0 and not skid_valid
    port_source   = skid if skid_valid, else the head
    port_free     = not flow_tvalid or flow_tready
    vector'       = port_source if offer and port_free, else vector
    skid_valid'   = offer and not port_free
    flow_tvalid'  = offer or not port_free
    out_taken'    = flow_tvalid and flow_tready

==============================================  ====  ==========  ============================================
Register                                        Bits  Clock gate  Contents
==============================================  ====  ==========  ============================================
``reset_n``                                     1     none        the unit's registered reset
``g_entry[i].value``, ``i`` of 0 and 1          34    one each    ``{out_first, out_last, out_data}``, written
                                                                  at a push to the entry
``write_pointer``                               1     none        entry of the next push
``read_pointer``                                1     none        entry at the head of the queue
``count``                                       2     none        vectors in the queue, 0 to 2
``skid``                                        34    none        the head, copied at every pop
``skid_valid``                                  1     none        the skid register holds a vector
``flow_tdata``, ``flow_tuser``, ``flow_tlast``  34    none        the offered vector
``flow_tvalid``                                 1     none        the port register holds a vector
``out_taken``                                   1     none        a vector moved at the previous edge
==============================================  ====  ==========  ============================================

The skid and port registers stay ungated, as every register at a port does,
so that their clock arrival stays near the mean.

Throughput. With ``flow_tready`` held high the port register is free at every
edge, so the skid register stays empty and one vector moves in every cycle
while vectors are waiting. After a stall the skid register's vector goes to
the port register first, and the queue pops again from the next cycle on, so
every cycle with ``flow_tready`` high moves a vector as long as one is waiting.

Latency. A vector that layer 2 gives with ``out_valid`` in cycle ``t`` is written
to a queue entry at the end of cycle ``t``. When nothing else waits it moves to
the port register at the end of cycle ``t + 1``, so ``flow_tvalid`` is high from
cycle ``t + 2``. The egress of release 1.2, three queue entries ahead of the port
register with ``flow_tready`` in the pop, had the same latency. Both take the
oldest waiting vector into a free port register and hold four vectors, so the
flow stream is the same, cycle for cycle, under any pattern of ``flow_tready``.

Capacity. The egress holds at most four vectors, two in the queue and one each
in the skid and port registers. The credits bound the vectors in layer 2 and
the egress that have not yet moved to four, and a credit returns only in the
cycle after its vector moved, so a push into a full queue always comes with a
pop.

Reset. While ``reset_n`` is low, ``count``, both pointers, ``skid_valid``,
``flow_tvalid``, ``flow_tuser``, ``flow_tlast`` and ``out_taken`` are cleared and
no output is pushed. Every vector in the queue, the skid register and the port
register is discarded, and ``flow_tvalid`` is low after every edge at which
``reset_n`` is low. The queue entries, ``skid`` and ``flow_tdata`` are not
cleared, and their bits are not used again before they are written.

Assertions in ``shimla_egress`` check that a push into a full queue comes with a
pop (``queue_overflow``), that the skid register holds a vector only while the
port register does (``skid_behind_port``), and that an offered vector holds
until it is taken (``port_held``). Each is judged only at edges where the
egress's sampled reset is high.

Configuration
-------------

``shimla_ingress`` applies a configuration beat only when nothing that belongs to
an earlier beat is in progress. It then pulses ``cfg_write`` for one cycle with
``cfg_target`` (4 bits), ``cfg_address`` (8) and ``cfg_data`` (64) as in the
beat. Layer 1 keeps ``b1`` and writes its weight memories, layer 2 keeps ``w2`` and
``b2``. The shifts ``cfg_shift_corr``, ``cfg_shift_l1`` and ``cfg_shift_l2`` are
registers in the ingress and change only while the pipeline is empty.
