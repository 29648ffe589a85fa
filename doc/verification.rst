SHIMLA-ME verification
======================

The block is checked against a bit-exact reference model at stream level
(``model/``). The model reads a sequence of feature beats and gives the flow
vectors that the interface specification predicts. A generator in ``model/`` writes each
test case as two files under ``tests/cases/NAME/``, and the self-checking
testbench (``tb/shimla_me_tb.sv``) plays the first and compares the block's
output with the second. The timing of a run (pauses on either stream, the
length and cycle of a reset) comes from the testbench's plusargs and from the
timing records of the case, and never changes the expected vectors.

Case files
----------

Both files are read with ``$readmemh``, one record a line, and end at the first
record of kind 0.

``stim.hex`` holds 136-bit records (34 hex digits):

==========  ==============================================================
Bits        Meaning
==========  ==============================================================
135:134     kind: 0 end, 1 feature beat, 2 reset, 3 idle or settle
132:129     ``feat_tuser`` (kind 1)
128         ``feat_tlast`` (kind 1)
127:0       ``feat_tdata`` (kind 1)
16          1 for a settle record (kind 3)
15:0        the delay in cycles (kind 2), or the idle length in cycles
            (kind 3 without bit 16)
==========  ==============================================================

A reset record asks the testbench to pull ``rst_n`` low for a number of cycles
that its plusargs give, once every earlier beat has been accepted and the
record's delay ``D`` has passed, and then to go on with the next record in the
first cycle that ``feat_tready`` allows. When the previous beat is accepted at
edge ``A``, ``rst_n`` is first sampled low at edge ``A + 1 + D``. An idle record
holds ``feat_tvalid`` low for the given number of cycles. A settle record holds
``feat_tvalid`` low until every vector that ``expect.hex`` gives before the
matching settle point has arrived, so that those vectors are checked in full
even when a reset follows soon after.

``expect.hex`` holds 40-bit records (10 hex digits):

==========  ==============================================================
Bits        Meaning
==========  ==============================================================
39:38       kind: 0 end, 1 flow vector, 2 reset, 3 marker
37          marker: 0 settle point, 1 throughput limit
33          ``flow_tuser``
32          ``flow_tlast``
31:0        ``flow_tdata``, or the limit in cycles per vector in 15:0
==========  ==============================================================

The vectors before a reset record are those of the stream before the reset.
Of them, the block must give a prefix, in order, before the reset takes hold.
The vectors after it must all arrive, in order and with nothing else. A
settle point stands where the stream has its settle record, and a vector
that arrives while the testbench waits at a settle point fails the run.

A throughput limit can only be the first record. It gives the steady-state
rate of the specification at the lane count of the file, ``2 ceil(81 / N)``
cycles per vector, and the run fails when its ``cycles_per_vector`` figure
(section "Figures") is higher or cannot be measured.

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
#. It then waits the record's delay, with ``feat_tvalid`` low and
   ``flow_tready`` driven as usual.
#. With ``+hold_before_reset=N``, ``flow_tready`` is then held low for ``N``
   cycles, and it stays low up to edge ``E + 2``, so that vectors are still
   queued when the reset takes hold.
#. ``rst_n`` is driven low for ``+reset_cycles`` cycles.
#. ``feat_tready`` and ``flow_tvalid`` must be low in every cycle after edges
   ``E + 2`` to ``F + 1``, no beat may be accepted at edges ``E + 2`` to
   ``F + 2``, and ``feat_tready`` must be high in the cycle after edge
   ``F + 2``.
#. The next beat is offered in the cycle after edge ``F``, without a pause, and
   must be accepted at edge ``F + 3``. After a one-cycle reset that cycle
   comes before edge ``E + 2``, so the beat waits through the reset.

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
idle record, a reset delay, a hold or a gap, or when it passes its cycle budget
(200,000 cycles plus 64 for each record, and the lengths of all idles, delays,
gaps, holds and resets). A failure prints ``BENCH FAIL`` with the reason, the edge and, for a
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

The runs below are those of ``design.json`` and, last, one run of the same
testbench that the sign-off configuration adds as an extra bench
(``signoff/block.toml``), because ``design.json`` already holds the twelve runs
that a bench may have. Each compares the whole flow stream with the case's
``expect.hex``.

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - Run
     - What it covers
     - Finding
   * - ``+test=workload``
     - two adjacent stripes at the full-rate order, the throughput figures against the limit in
       ``expect.hex`` (28 cycles per vector at 6 lanes), and the activity for power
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
     - reference rows 0 to 10 ahead of current row 0, then a stripe in which reference rows 10 and
       11 run one column ahead of current rows 0 and 1, so that each reference beat must wait for
       a queued vector that reads its location and the next vector must read the new pixel
       (interface specification, section "Ownership and order"), with idles that empty the
       pipeline ahead of such a pair in every bank; last, a stripe whose reference rows 10 and 11
       end at 20 and 30 pixels, so that current rows 2 and 3 read what rows 0 and 1 left in their
       slots, which at 4 lanes are other columns (``expect.lanes4.hex``)
     - R4, R19
   * - ``+test=reset_ingress``
     - a reset in the middle of a stripe, a reload, and a beat in the first cycle after reset
     - R5
   * - ``+test=reset_egress +hold_before_reset=300``
     - a reset with vectors queued behind a 300-cycle hold, then a reload
     - R5
   * - ``+test=reset_weights``
     - a reset just after a layer-1 weight beat, then a reload; then a weight beat behind one
       running vector and a reset at each delay from 0 to 99 cycles after its acceptance, which
       spans the wait of under 80 cycles until it is applied at 6 lanes, each followed by a full reload and a stripe whose
       first outputs are settled and checked
     - R5
   * - ``+test=uniform``
     - two adjacent stripes of constant features, whose edge columns equal the interior ones
     - R1
   * - ``+test=malformed``
     - long, short and open rows, reserved and stray beats; then two stripes abandoned without
       ``tuser[3]``, one after a complete row and one inside a row, each followed by new layer-1 or
       layer-2 values and a restart, whose pads and flush must use the new values
     - R14, R18
   * - ``+test=extremes``
     - shifts of 0, 1, 20, 21 and 31 with extreme features and weights
     - R16
   * - ``+test=backpressure +pause=40 +seed=7``
     - heavy pauses on both streams and the stability of the flow stream
     - none
   * - ``+test=reset_bias`` (extra bench)
     - the layer-1 biases are never written after a reset, so every vector after one adds the bias
       register's reset value. The testbench's own reset is followed by a load of everything else
       and two stripes. Then come twelve resets, each after a load with nonzero biases and each
       followed by the same reload and stripes. They have delays of 0 to 44 cycles after a current
       pixel, and at 4, 5 and 6 lanes each takes hold before the output that the pixel completes has
       left the block. The second stripe of each pair has a correlation shift of 31 and no later
       shift, so every cost is 0 and every layer-1 output equals its channel's bias. A bias register
       one step off on any channel then changes each flow vector of that stripe, which the generator
       confirms with the model.
     - R37
   * - ``+test=reset_ingress +reset_cycles=1`` (extra bench)
     - the stream of ``reset_ingress`` with a one-cycle reset, so that the beat after the reset is
       offered in the cycle before edge ``E + 2`` and must wait until edge ``F + 3``
     - R5

The packet ECO's configurations add the runs of the ``stripe_last`` field as a
second extra bench on the patched copy (``build/packet``). Their cases come
from the patched model's generator, and ``make packet-cases-check`` confirms
them with every other case. Each case also passes the generator's own check
that the same stream with bit 24 cleared changes only ``flow_tlast``, and
each run fails on release 1.3's RTL at its first masked row end.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Content
   * - ``+test=packet_stripe``
     - the field set before a stripe, so ``flow_tlast`` marks only ``F(31, H - 1)``; a reserved
       beat that carries a target-0 word, and beats of targets 1 to 15 with bit 24 set, which
       change nothing; a target-0 beat with bits 25 to 63 set and bit 24 clear
   * - ``+test=packet_rows``
     - the field set and cleared between rows of one stripe, once between current pixels
       ``(30, y)`` and ``(31, y)``, so that ``F(31, y - 1)`` follows the value written before
       pixel ``(31, y)``
   * - ``+test=packet_flush``
     - a stripe ended by ``tuser[3]``, one flushed by a ``tuser[2]`` beat after a padded partial
       row, and a configuration beat that sets the field between the two stripes
   * - ``+test=packet_reset``
     - a reset in mid-stripe with the field set, after which it reads 0, each reset preceded by a
       target-0 beat that sets it, and a beat in the first cycle after each reset ends
   * - ``+test=packet_reset +reset_cycles=1``
     - the same with one-cycle resets
   * - ``+test=packet_backpressure +pause=40 +seed=11``
     - pauses on both streams over the stripe's last vectors
   * - ``+test=packet_backpressure +gap=300``
     - a 300-cycle gap on ``flow_tready`` over the stripe's last vectors

These runs, like the block's two extra runs, are not made by sign-off's bench and gate
simulation checks, nor by its coverage and mutant checks at a release. ``make
packet-gatesim``, one of the packet ECO's checks, makes them on the patched
copy's synthesized netlist and on the packet layout's netlist of each grade in
the four-state simulator, from unknown registers, and release 1.3's netlist
fails ``packet_rows`` there. Sign-off's rtl and equiv checks prove the ECO's
netlist equal to the patched RTL and to its synthesized netlist. Twelve faults of the new logic, each in a copy of the patched RTL
outside the repository (reset lost or set, the load without the write or for
any target, another target or data bit, the layer-2 mask inverted, lost, moved
to ``F(30, y)`` or applied to the flush), each failed at least one of these
runs. No mutant of the sign-off draw falls in the new logic.

``scripts/lanes_check.sh`` repeats every run, the extra bench's included, on a
copy of the RTL with ``LANES`` set to 4, 5 and 6 (R11, R15), or to the counts
given as arguments, and requires a workload figure of at most 42, 34 and 28
cycles per vector. Where an order outside the legal one makes the result
depend on the lane count, or where the case holds a throughput limit, the case
also holds a file such as ``expect.lanes4.hex``, and the script uses it in
place of ``expect.hex``. ``make lanes-check`` runs it on the RTL.
``make packet-lanes-check`` runs it on the packet ECO's patched copy
(``build/packet``, with the copy's RTL and cases), adding the runs of
``signoff/shimla_me_packet.toml`` and of the files it includes, so the field's
seven runs and the block's two extra runs are made at 4, 5 and 6 lanes as well. The
field's cases hold only ``expect.hex``, because the patched model predicts
the same vectors for them at 4 and 5 lanes and none of them holds a throughput
limit.

Four-lane derivative
--------------------

The four-lane derivative (``shimla_me_4lane``) is verified on its own copy of
the design (design plan, Four-lane derivative). ``make lanes4-copy`` builds
the copy in ``build/lanes4/`` from the frozen RTL, ``eco/packet.patch`` and
``derivative/lanes4.patch``, with the model and the cases. Where a locked case
holds 4-lane expected outputs, which ``workload`` and ``order_illegal`` do in
``expect.lanes4.hex``, the copy's case takes them as its ``expect.hex``.
``derivative/design.py`` writes the copy's design description. It names the
copy's RTL and model, and each run names its case by a path into the copy
(``+test=../../build/lanes4/tests/cases/NAME``), so the locked testbench reads
the copy's cases unchanged.

Both of the derivative's sign-off configurations add the run ``reset_bias``
and the seven runs of the ``stripe_last`` field as an extra bench, on the
copy's cases. Sign-off's bench check does not make them, and its coverage and
mutant checks count them only outside a release. ``make lanes4-lanes-check``
and ``make lanes4-gatesim`` make them at every ``make signoff`` instead, on
the copy's RTL and on both of the derivative's netlists. In the derivative
``stripe_last`` is ordinary synthesized logic, so the field's runs hold its
function in the RTL and in the netlists, and sign-off's rtl and equiv checks
hold the netlists to that RTL.

The block's configuration (``signoff/shimla_me_4lane.toml``) also adds the
run ``+test=order_trailing +gap=300`` to its extra bench, so ``make
lanes4-lanes-check`` and ``make lanes4-gatesim`` make it too. It holds the
hazard test of the reference hold registers at the last column of each group
of four (Known weaknesses). Its case holds only ``expect.hex``, because no
vector reads a location after a trailing reference pixel has overwritten it,
and the model predicts the same vectors at 4, 5 and 6 lanes.

The figures of the derivative's checks below are those of release 1.5's
release run (run 38), whose record was made on a build of commit 518da27 with
the same build inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Check
     - Runs and design
     - Where it is made
   * - sign-off's bench check
     - the twelve runs of the copy's design description on the copy's RTL,
       12 of 12 passing, with the workload at 42.00 cycles per vector against
       the limit of 42
     - ``make signoff``, and the CI step ``lanes4_function`` with the lock
       and design checks
   * - sign-off's gatesim check
     - the same twelve runs on the derivative's synthesized netlist and on
       the netlist of its layout, in each configuration (the block and the
       leakage recovery ECO), 24 of 24 passing
     - ``make signoff``
   * - sign-off's coverage and mutant checks
     - the twelve runs on the copy's RTL, and outside a release the extra
       bench as well. Coverage reached 99.2% of lines and 98.2% of branches,
       and 27 of 30 mutants of all kinds and 19 of 20 control mutants were
       caught.
     - ``make signoff`` at a release, a sign-off run without ``--release``
       for the extra bench
   * - ``make lanes4-lanes-check``
     - every run of the copy, the extra bench's included, on the copy's RTL
       at 4 lanes, 20 of 20 passing
     - ``make signoff``, for the derivative
   * - ``make lanes4-gatesim``
     - the extra bench's eight runs on the derivative's synthesized netlist
       and on the netlist of its layout, in the four-state simulator, 16 of
       16 passing
     - ``make signoff``, for the derivative
   * - ``make packet-lanes-check``
     - every run of the packet ECO's copy, the extra bench's included, at 4,
       5 and 6 lanes, all passing, with the workload at 42.00, 34.00 and
       28.00 cycles per vector
     - its own target, outside sign-off and CI

The lane check runs on the packet ECO's copy (``build/packet``), which is the
derivative's copy without ``derivative/lanes4.patch``. It holds the shared RTL
at 4 lanes, and a change that only the derivative's patch carries is held by
the runs on the derivative's own copy above.

``make signoff`` takes the derivative through the same steps as a grade,
without the packet ECO. Sign-off runs on the block
(``signoff/shimla_me_4lane.toml``), and the project's own checks then run on
its layout (clock report, Vt shares, scan check, four-state check, floorplan
check and decap report). The leakage recovery ECO is held to the Vt targets
before and after, signed off with ``signoff/shimla_me_4lane_eco.toml``, whose
frozen check holds the ports, pins, pin order, outline, placement, logic and
clock tree to the block's layout, and the project's checks run on that layout
as well (clock report, scan check, four-state check and decap report). The
views are then built from the leakage recovery layout and checked (views
check and views timing). On the layouts of run 38 the scan check shifted
through all 8 chains, the four-state check found no unknown control output
in 200 cycles, and the floorplan check and the Vt shares passed. The clock
report failed on layer 2 alone, with a spread of 35.0 ps against the plan's
30 ps, which stood open until the clock structure of release 1.6 (run 41).

The four-state runs of ``make lanes4-gatesim`` found one fault that the runs
on the RTL did not show. In the derivative's patch the shift copies' gates
open only while a copy differs from the ingress's shift register.
After a one-cycle reset the ingress's register loads in the same cycle as the
copies, so a copy that took the unknown value never opened its gate again,
and the run ``packet_reset`` with ``+reset_cycles=1`` failed on both netlists
(``flow_tdata`` unknown while ``flow_tvalid`` was high). The copies now take
the ingress's reset value in reset (commit 60d5f05), and the run passes.

``make ci`` adds four steps for the derivative. ``lanes4_copy`` builds the
copy, ``lanes4_function`` runs sign-off's lock, design and bench checks on
``signoff/shimla_me_4lane.toml``, ``lanes4_flow`` runs the placed design's
checks and the floorplan check, and ``lanes4_early`` runs the early sign-off
on the derivative's placement.

Known weaknesses
----------------

Sign-off's bench check makes only the runs of ``design.json``, so the run
``+test=reset_bias`` is not among its items. The command's help names the
extra bench only for the coverage and mutant checks, and not at a release, so
at a release the run is made only by ``scripts/lanes_check.sh``, on the RTL
and on the patched copy.

For the four-lane derivative sign-off's checks do not count the extra bench
at a release. Its bench and gatesim checks do not make it, and its coverage
and mutant checks count it only outside a release. The project's own targets
make it at a release instead, ``make lanes4-lanes-check`` on the copy's RTL
at 4 lanes alone and ``make lanes4-gatesim`` on both netlists in the
four-state simulator.

Four mutants of the derivative's copy survived in run 36, in code that its
patch leaves as it is:

* bit 0 of the ingress's ``reference_group_end`` multiplexer stuck at 0
* the sequencer's test ``flush_gap >= L2_CYCLES`` stuck at 1
* the reset value of the correlation unit's ``pixel_load_q`` inverted
* a constant in the reset of layer 1's ``product_valid`` inverted

The last three are the faults of the grades' survivors below. With the first,
every pixel of a reference row after its first keeps a group end one less in
its hold register. The sequencer then takes the pixel to be read by a queued
vector at columns ``group_end - 12`` to ``group_end - 1`` in place of
``group_end - 11`` to ``group_end``, and misses the vector at the group's last
column. At 4 lanes pixel ``(4g + 1, y + 10)`` overwrites the location of pixel
``(4g + 3, y)``, which vector ``(4g + 3, y)`` reads. If a bank is free for
the write while that vector is queued and not started, in the last group of
the vector before it or while it waits for output credits, the pixel is
written before the read. At 6 lanes a pixel of row ``y + 10`` lands
on its own column of row ``y``, and ``order_illegal`` already meets the missed
test there, as a copy of the RTL with the same fault outside the repository
showed.

The case ``order_trailing`` gives the 4-lane stream twice. Its first stripe
sends reference rows 10 and 11 four columns behind current rows 0 and 1,
outside the legal order, so the pixel is written in the idle banks of the last
group of vector ``(4g + 2, y)``. Its second stripe is legal, with each
reference row ``y + 10`` after the whole of current row ``y``. A settle point
and a configuration beat before pixel ``(28, 1)`` start the run's gap, and
vector ``(31, 1)`` waits for output credits while reference row 11 is
written. Each stripe alone fails with the fault. With the run
``+test=order_trailing +gap=300`` in the derivative's extra bench, sign-off's
mutant check outside a release caught it, with 28 of 30 mutants of all kinds
and 19 of 20 control mutants caught (run 39).

The mutants of the sign-off check are changes of the RTL that the runs must
catch at the ports. In run 17 three of them change nothing that a cycle-level
run can see, and they stay as survivors. Run 25 drew the last two of the list
below again and, in place of the first, the reset value of the correlation
unit's ``pixel_load_q`` set to 1. With ``rst_n`` sampled low at edge ``E``
and high again at edge ``F``, the lane pair registers then take the pixel
queue's head at every edge from ``E + 3`` to ``F + 2``, before any vector has
read a bank. The first beat after the reset is accepted at edge ``F + 3`` at
the earliest, the first read of every vector loads the registers again two
cycles before its operands are used, and a lane's product stage loads only
with its operands, so the extra loads are never seen.

* The clock pin of the layer-1 requantizer's clock gate
  (``u_layer1.u_requant_gate``) inverted. The two requantizer stages then load
  at the falling edge inside the cycle in which their enable is high, instead of
  at the rising edge that ends it. Without delays the accumulators and the
  shift are steady through that cycle, so each stage loads the same value half
  a cycle early, and ``l1_data`` holds the new result before layer 2 takes it
  with ``l1_valid``. The next result follows no sooner than one vector period
  later, so no stream can read the early value. The fault is a half-cycle path
  for timing analysis, and only a gate-level simulation with delays could show
  it at the ports.
* The reset value of ``product_valid`` in layer 1 set to 1. Layer 1 then adds
  the stale products to its accumulators at every edge from ``E + 3`` to
  ``F + 2``, through the reset and once after it. The first group of every
  vector loads the accumulators from the bias, and layer 1 requantizes only at
  the end of a vector, so the stale sum is never requantized.
* The spacing of flush steps in the sequencer (``flush_gap``, one step per 18
  cycles of layer 2) removed. Flush steps are then issued as fast as the output
  credits allow. The credits already bound the outputs in flight to the four
  vectors that the egress holds, and the layer-2 input queue holds four items, so
  no output is lost or reordered, and the outputs still leave at the rate of
  layer 2. Only the flush entry leaves the pixel queue earlier, by about one
  step. In the streams that were tried it did so only where the flush started
  with an empty pipeline, as after an abandoned stripe and an idle, or where
  the credits came back together after the flow stream was held. On a copy of the derivative's RTL with the fault
  outside the repository, no port differed in any cycle in any of the 21 runs
  of its configuration. A port differs only when a current beat waits behind
  the flush entry. With the workload's stream and ``flow_tready`` held low for
  the 200 cycles after edge 8950, inside the first stripe's flush, by a copy of
  the testbench, ``feat_tready`` rose in the cycle after edge 9662 in place of
  9682. Every vector of the second stripe then left 20 cycles earlier, and the
  flush's own vectors left in the same cycles. A stripe abandoned after an
  idle and followed by a stripe that starts with current beats gave a lead of
  16 cycles. The interface specification bounds neither the cycle in which
  ``feat_tready`` rises after a flush nor a vector's latency, and the
  throughput still holds, so no run checks this timing.
