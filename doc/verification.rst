SHIMLA-ME verification
======================

The block is verified against a bit-exact reference model at stream level
(``model/``). The model reads a sequence of feature beats and gives the flow
vectors that ``doc/interface.rst`` predicts. A generator in ``model/`` writes each
test case as two files under ``tests/cases/NAME/``, and the self-checking
testbench (``tb/shimla_me_tb.sv``) plays the first and compares the block's
output with the second. The timing of a run (pauses on either stream, the
cycle of a reset) comes from the testbench's plusargs and never changes the
expected output.

Case files
----------

Both files are read with ``$readmemh``, one record a line, and end at the first
record of kind 0.

``stim.hex`` holds 136-bit records (34 hex digits):

==========  ==============================================================
Bits        Meaning
==========  ==============================================================
135:134     kind: 0 end, 1 feature beat, 2 reset, 3 idle
132:129     ``feat_tuser`` (kind 1)
128         ``feat_tlast`` (kind 1)
127:0       ``feat_tdata`` (kind 1), or the idle length in cycles in 15:0
            (kind 3)
==========  ==============================================================

A reset record asks the testbench to pull ``rst_n`` low for a number of cycles
that its plusargs give, once every earlier beat has been accepted, and then to
go on with the next record in the first cycle that ``feat_tready`` allows.
An idle record holds ``feat_tvalid`` low for the given number of cycles.

``expect.hex`` holds 40-bit records (10 hex digits):

==========  ==============================================================
Bits        Meaning
==========  ==============================================================
39:38       kind: 0 end, 1 flow vector, 2 reset
33          ``flow_tuser``
32          ``flow_tlast``
31:0        ``flow_tdata``
==========  ==============================================================

The vectors before a reset record are those of the stream before the reset.
Of them, the block must give a prefix, in order, before the reset takes hold.
The vectors after it must all arrive, in order and with nothing else.

Testbench
---------

The testbench instantiates the block once as ``dut`` and takes its clock period
from ``+period_ns``. It changes its inputs at the falling edge of ``clk`` and
judges every handshake at the rising edge, so it runs unchanged in a two-state
simulator, in the four-state simulator and on gate netlists. ``scan_en`` and
``scan_in`` are held at 0.

Every run starts with a reset of ``+reset_cycles`` cycles that has no record in
the case. Edges are numbered from the first rising edge of the run, and ``E``
and ``F`` are used as in the interface specification, section "Reset". No
output is judged before edge ``E + 2`` of this first reset, because a netlist
may start from a random state. From then on an unknown ``feat_tready`` or
``flow_tvalid``, or unknown flow data while ``flow_tvalid`` is high, fails the
run.

Feature beats are played in record order. A beat is held, with its data and
markers, until it is accepted. An idle record holds ``feat_tvalid`` low for its
length, and the watchdog does not count those cycles.

A reset record is handled in these steps:

#. The testbench waits until every earlier beat has been accepted, with
   ``flow_tready`` driven as usual. The block never waits for a later beat, so
   this wait ends once the flow stream drains.
#. With ``+hold_before_reset=N``, ``flow_tready`` is then held low for ``N``
   cycles, and it stays low up to edge ``E + 2``, so that vectors are still
   queued when the reset takes hold.
#. ``rst_n`` is driven low for ``+reset_cycles`` cycles.
#. ``feat_tready`` and ``flow_tvalid`` must be low in every cycle after edges
   ``E + 2`` to ``F + 1``, and ``feat_tready`` must be high in the cycle after
   edge ``F + 2``.
#. The next beat is offered in the cycle after edge ``F``, without a pause, and
   must be accepted at edge ``F + 3``. After a one-cycle reset it is offered
   one cycle later, after edge ``E + 2``, because a beat taken at edge ``E + 2``
   is discarded by the reset.

Every vector that moves on the flow stream is compared in order with
``expect.hex`` (data, ``flow_tuser`` and ``flow_tlast``). Vectors that move up
to edge ``E + 2`` of a reset are checked against the vectors before its reset
record, of which any prefix may be given, and the rest of them are skipped at
that edge. After the end record every remaining vector must arrive, and then
1,000 more cycles must pass without another. While ``flow_tvalid`` is high and
the vector is not taken, ``flow_tvalid``, ``flow_tdata``, ``flow_tuser`` and
``flow_tlast`` must hold, except in the cycles where a reset requires
``flow_tvalid`` to be low.

The run fails when no beat moves on either stream for 20,000 cycles outside an
idle record, a hold or a gap, or when it passes its cycle budget (200,000
cycles plus 64 for each record, and the lengths of all idles, gaps, holds and
resets). A failure prints ``BENCH FAIL`` with the reason, the edge and, for a
vector, the expected and the seen values. A passing run ends with
``BENCH PASS``.

==========================  =======  ============================================
Plusarg                     Default  Effect
==========================  =======  ============================================
``+test=NAME``              none     plays ``tests/cases/NAME/``
``+seed=N``                 1        seed of the pauses
``+pause=P``                0        each cycle, ``feat_tvalid`` stays low before a
                                     new beat and ``flow_tready`` is low, each with
                                     ``P`` percent probability
``+gap=N``                  0        ``flow_tready`` is held low for ``N`` cycles,
                                     once, from the first configuration beat offered
                                     after the 100th vector, and the run fails if
                                     the case has none
``+hold_before_reset=N``    0        ``flow_tready`` is held low for ``N`` cycles
                                     before each reset record
``+reset_cycles=N``         5        cycles that ``rst_n`` is held low, 1 or more
``+max_errors=N``           1        vector mismatches printed before the run stops
``+period_ns=T``            1.0      clock period in ns
==========================  =======  ============================================

The gap starts at a configuration beat because a gap elsewhere leaves the
order of configuration and vectors untouched. At that beat earlier current
pixels are still waiting for their vectors, which cannot start while the
output queue is full.

Figures
-------

Every passing run prints ``FIGURE cycles N``, the number of rising edges in the
run. A run without pauses, gap or hold also prints two throughput figures when
its case has a complete stripe of at least 4 rows after its last reset.

``FIGURE cycles_per_vector`` is the number of cycles between the first output
vectors of rows 1 and ``H - 2`` of a stripe, divided by the number of vectors
between them, summed over every complete stripe. Rows 0 and ``H - 1`` are left
out, because the first follows the priming of the reference window and the
last comes from the flush.

``FIGURE stripe_overhead_cycles`` is the number of cycles from the acceptance
of the first beat of the first complete stripe to its last output vector, less
its vectors times ``cycles_per_vector``. It counts priming and flush, and
gives the frame time together with the steady-state figure.

Runs
----

The runs below are those of ``design.json``. Each compares the whole flow
stream with the case's ``expect.hex``.

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - Run
     - What it covers
     - Finding
   * - ``+test=workload``
     - two adjacent stripes at the full-rate order, the throughput figures and the activity for power
     - R13
   * - ``+test=config_inside``
     - a configuration set between current rows 10 and 11, under the watchdog
     - R2
   * - ``+test=config_inside +gap=2000``
     - the same stream with a 2,000-cycle gap on ``flow_tready`` from that configuration set
     - R3
   * - ``+test=order_random +pause=20 +seed=3``
     - random legal orders at both bounds, with idle records and pauses on both streams
     - R4
   * - ``+test=order_illegal``
     - reference rows 0 to 10 ahead of current row 0
     - R4
   * - ``+test=reset_ingress``
     - a reset in the middle of a stripe, a reload, and a beat in the first cycle after reset
     - R5
   * - ``+test=reset_egress +hold_before_reset=300``
     - a reset with vectors queued behind a 300-cycle hold, then a reload
     - R5
   * - ``+test=reset_weights``
     - a reset just after a layer-1 weight beat, then a reload
     - R5
   * - ``+test=uniform``
     - two adjacent stripes of constant features, whose edge columns equal the interior ones
     - R1
   * - ``+test=malformed``
     - long, short and open rows, reserved and stray beats
     - R14
   * - ``+test=extremes``
     - shifts of 0, 1, 20, 21 and 31 with extreme features and weights
     - R16
   * - ``+test=backpressure +pause=40 +seed=7``
     - heavy pauses on both streams and the stability of the flow stream
     - none

``scripts/lanes_check.sh`` repeats every run on a copy of the RTL with
``LANES`` set to 4, 5 and 6 (R11, R15), or to the counts given as arguments,
and requires a workload figure of at most 42, 34 and 28 cycles per vector.
Where an order outside the legal one makes the result depend on the lane
count, the case also holds a file such as ``expect.lanes4.hex``, and the
script uses it in place of ``expect.hex``.
