SHIMLA-ME design review
=======================

Each finding below gives a failing case in the plan, its severity and its
fix, which the plan carries. The last column names the test or run that
covers the finding. A run that has not been made yet is marked open. Items
R18 and R19 were found after the first layout. Items R20 to R24 come from the
review of release 1.0, items R25 to R35 from the reviews of the power
changes of release 1.1, and items R36 to R43 from the reviews of release 1.2's
layer-1 products and lane pair register, each made by a reviewer who had no
part in the change and was given the requirements, this plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Zeros at stripe edges in layer 2. With zero padding a uniform flow of
       +32 reads about +21 at 28 of 480 columns.
     - serious
     - Layer 2 repeats the nearest layer-1 output at stripe and frame edges
       (interface specification, Arithmetic).
     - bench run ``test=uniform``, two adjacent stripes whose edge columns
       must equal the interior ones, and every column against the model
   * - R2
     - A configuration beat after current row 10 waited for layer-2 outputs
       that need current pixels behind it, and the block deadlocked.
     - serious
     - Each computation belongs to the beat that completes its inputs, and a
       configuration beat waits only for computations of earlier beats.
     - bench run ``test=config_inside`` under the watchdog
   * - R3
     - Whether a configuration applied to a vector depended on back-pressure.
     - serious
     - Stream order alone defines every result.
     - bench runs ``test=config_inside`` with and without ``+gap=2000``, both
       against the same expected output
   * - R4
     - Stream orders outside the ten-slot window deadlocked or read stale
       rows.
     - serious
     - The legal order is specified, the block never waits for a later beat,
       and an illegal order gives the results that the model predicts from
       the slot contents.
     - bench runs ``test=order_random`` (both bounds) and ``test=order_illegal``
   * - R5
     - A reset lost configuration accepted long before.
     - serious
     - A reset discards every beat not yet applied, configuration takes reset
       values, the layer-1 weights count as unloaded, and the whole
       configuration is reloaded after every reset.
     - bench run ``test=reset_weights``, which resets at each of 100 cycles
       after a weight beat and then reloads, and the first-cycle access after
       reset in every reset run
   * - R6
     - The weight memory output fed the layer-1 multipliers in the same
       cycle, about 1,045 ps in RVT.
     - serious
     - Weight words are read one cycle ahead and registered.
     - placed and routed timing at SS from the weight memories' outputs
       (``runs/``, run 12)
   * - R7
     - One lane stage reduced all eight products to carry-save, ten 3:2
       levels or about 1,310 ps in RVT.
     - serious
     - No stage deeper than about six full-adder levels in RVT, and the
       requantizers in two stages (the lanes' in one since release 1.1, R30).
     - synthesis in RVT and LVT, placed WNS at SS and the Vt-share script
       after repair (``runs/``, stage slacks in run 12 on run 11's layout,
       and 7.8% SLVT before recovery and 1.7% after in run 17)
   * - R8
     - A clock plan of 350 ps insertion did not fit the 320 um strip, and
       gated port registers would leave the port window.
     - serious
     - At most 450 ps at SS with LVT buffers and M5 clock wiring, ungated
       port registers, 80 ps of derate in the stage budget.
     - sign-off slack and clocks checks at SS and FF on the routed block
       (``runs/``, run 17: sign-off's clocks check reads a mean arrival of
       303 ps at its 193 port registers at SS, all within 12.1 ps of it), and
       the project's clock report (311 to 338 ps at SS, 25.3 ps within a unit
       at most)
   * - R9
     - The IR plan spent the whole 2% at the block's pins and rested on an
       open SoC pitch.
     - serious
     - The block's share is 1% per rail, fed only at the M8 landing points of
       a pitch of at most 18 um (integration notes, Power).
     - sign-off ir check with the landing points of an 18 um M8 pitch as
       sources (``runs/``, runs 07, 11 and 17: 0.88%, 0.90% and 0.89% on the
       worse rail)
   * - R10
     - The sizing rule could pick 5 or 6 lanes, which two weight memories
       cannot feed.
     - serious
     - At 5 or 6 lanes a third weight memory is added and the departure from
       seven memories is stated.
     - the floorplan check counts memory instances against ``LANES``
   * - R11
     - The phase taken in current coordinates puts every read in the wrong
       bank at 5 and 6 lanes.
     - minor
     - The phase is taken in reference coordinates.
     - ``scripts/lanes_check.sh`` (run 17) runs every bench run at 4, 5 and 6 lanes
       against the model
   * - R12
     - Lanes with no displacement left in a group must not read or feed a
       cost.
     - minor
     - Such lanes are masked.
     - an assertion in the sequencer, active in every bench run
   * - R13
     - The steady-state figure hides the stripe turnaround.
     - minor
     - The workload also prints ``FIGURE stripe_overhead_cycles``.
     - bench run ``test=workload``
   * - R14
     - A 41st reference pixel overwrote the next slot, and a missing last-row
       marker lost the last row.
     - minor
     - Extra beats are dropped, and a first-of-stripe beat flushes an
       unfinished stripe.
     - bench run ``test=malformed``
   * - R15
     - At 5 or 6 lanes a row end asks for two layer-2 outputs in one vector
       period.
     - minor
     - A small queue of layer-1 results ahead of layer 2.
     - ``scripts/lanes_check.sh`` (run 17) at 5 and 6 lanes (the block is built with 6),
       and the queue's overflow assertion
   * - R16
     - A shift above the sum's width made the rounding add wrap.
     - minor
     - Full-width rounding.
     - bench run ``test=extremes`` with shifts of 0, 1, 20, 21 and 31
   * - R17
     - The stage budget read 870 ps.
     - minor
     - 1000 less 30, 80 and 30 is 860 ps.
     - design plan, Clocks and budgets
   * - R18
     - A stripe abandoned after a row without ``tuser[3]``, then a
       configuration beat, then a first-of-stripe beat. If the configuration
       waited for the flush it would block the beat that starts the flush,
       and if the flush counted as earlier work it would need the old values.
     - serious
     - The pads and the flush belong to the ``tuser[2]`` beat and use the
       configuration in force then (interface specification, Feature stream). The
       RTL already behaved so.
     - bench run ``test=malformed``, also at 4 and 5 lanes by
       ``scripts/lanes_check.sh`` (run 17); the case generator shows that the expected
       flush changes when the configuration moves behind the ``tuser[2]`` beat
   * - R19
     - At 4 lanes a short reference row 10 leaves row 0's pixels in its slot
       under columns shifted by two banks, so a model that keeps rows of 40
       pixels disagrees with the block.
     - minor
     - The window is defined by bank and word, and the model reads and
       writes by the same formula (interface specification, Arithmetic).
     - bench run ``test=order_illegal`` with ``expect.lanes4.hex``, run by
       ``scripts/lanes_check.sh`` (run 17)
   * - R20
     - The data sheet gave sign-off's ``power_mw`` (81.9 mW) as the block's
       power, which adds the requirements' IR allowance for each memory
       (34 mW) on top of the memories' own Liberty power (28.4 mW).
     - minor
     - The data sheet and README give the standard cells, the memories by
       their Liberty model and the IR allowance apart.
     - integration notes, Data sheet, with the figures of run 22
   * - R21
     - The hand-off models held the functional mode only, so the SoC could not
       time ``scan_en`` into 10,023 scan flops and 138 clock gates, nor the
       chains at 100 MHz.
     - serious
     - One model for each mode and corner, and the views checks extended to
       them.
     - ``make views`` (views check and views timing, each seen to fail on a
       cut arc and on a tight budget)
   * - R22
     - ``scan_en`` was held at 1 in shift and 0 in func, so its change between
       shift and capture was timed in neither mode. Timed, it missed hold by
       65.6 ps at SS on release 1.0, into two layer-2 flops fed ahead of its
       buffer tree.
     - serious
     - The shift mode times ``scan_en`` with the tester budget, and the flow
       lifts the functional case analysis before each shift-mode repair and
       before buffering the ports.
     - sign-off slack and electrical checks in the shift mode (runs 19 and
       22), and views timing of the shift models (run 22)
   * - R23
     - Sign-off's rtl check settled 402 of 30,852 compare points by random
       cycles only, in the products of layers 1 and 2 and layer 2's channel
       sum, because synthesis builds a multiply from radix-4 digits.
     - minor
     - The products and the channel sum are written as AND rows and a
       carry-save tree.
     - sign-off rtl check, every register's next state proved (run 22)
   * - R24
     - The macro carried no spare cells for metal-only fixes.
     - minor
     - 243 spare cells in nine groups, one for each unit (design plan, Spare
       cells).
     - scan check, four-state check, equivalence of the placed netlist and
       sign-off in run 22
   * - R25
     - The lanes' new carry rows were stored from bit 2 and bit 1 up, the
       naming that made run 08's rtl check pair 732 registers one bit off.
     - serious
     - Every stored row is numbered from bit 0.
     - sign-off rtl check (run 22)
   * - R26
     - The unit page still gave ``cur_half`` in cycle ``A`` after the pair
       register moved to ``A + 2``, so a unit test written from it would
       multiply bank channels 0 to 7 by current channels 8 to 15.
     - minor
     - The unit page gives ``cur_half`` in ``A + 1``.
     - unit boundaries page, Sequencer to correlation lanes
   * - R27
     - ``scripts/paths_report.tcl`` still looked for ``product_sums``, so the
       six-level product stage, now the lanes' tightest, went unreported.
     - minor
     - It reports ``pair_sums``, ``pair_carries``, ``tree_sum`` and
       ``group_sum``, and fails on a stage that matches no register.
     - ``scripts/paths_report.tcl`` on the release layout
   * - R28
     - Bit 18 of ``tree_sum`` may be always zero (it stayed zero in 22,000
       random and extreme groups of the radix-4 rows), so 6 flops may be
       constant.
     - minor
     - None: the bit can be one, so the flops stay. An exact enumeration
       (``scripts/tree_bit.c``), written from the lane's bit-level
       expressions, builds the nine rows of a channel pair for all 2^32
       reference and current byte pairs. It confirms that every pair's stored
       sum and carry rows add up to its two products plus their excess, with
       the three low carry bits zero. Bit 18 of the tree's sum row depends only
       on bits 15 and up of the eight stored rows, which the program derives
       from the tree's full-adder levels, and those bits take 6 patterns per
       pair. The four pairs take disjoint operands, so all 1,296 choices of one
       pattern per pair are reachable, and 48 of them give a one. One such
       group has the reference bytes 96, 96, -128, -128, 0, 32, 0, 32 against
       the current bytes 96, 96, -128, -128, 0, -128, 0, -128 in channels 0 to
       7 (rows totalling 391,168), and a simulation of the lane's RTL on that
       group stores bit 18 as one.
     - ``scripts/tree_bit.c`` built with ``cc -O2 -fopenmp`` and run with
       the argument 18 (a witness, exit 1), and the lane's RTL simulated on
       that witness
   * - R29
     - The product stage grew to six full-adder levels behind a pair register
       that drives 16 gate inputs over two lanes, with 44 ps at placement.
     - minor
     - None beyond the plan's limit of six levels; the radix-4 rows of
       release 1.1 (R33) take four levels.
     - sign-off slack at SS (runs 18 to 20 and 22)
   * - R30
     - A one-stage round, shift and saturate in the lanes was estimated at
       about 1,000 ps at SS, over the 860 ps stage budget.
     - serious
     - None: the placed and routed runs met it, with the lanes' requantizer
       paths at 5 to 15 ps at placement and positive by sign-off.
     - sign-off slack at SS (runs 20 and 22)
   * - R31
     - The static correlation shift crossed the strip from the ingress into
       every lane's result register in one cycle once ``shift_q`` was gone.
     - serious
     - Each lane keeps a copy of the shift (``shift_local``), loaded every
       cycle.
     - sign-off slack at SS (run 22)
   * - R32
     - The plan and R7 still gave two-stage requantizers, and the
       verification plan's weight beat of ``test=reset_weights`` still waited
       78 cycles, one more than with the shorter lane.
     - minor
     - R7 and the verification plan name the lanes' one-stage requantizer and
       77 cycles.
     - this table, and the verification plan
   * - R33
     - With the radix-4 digits taken from the current byte, the digit encoder
       sat behind the shared pair register and its longer wire, which made
       the path from it about 50 ps longer than with AND rows (780 against
       726 ps in a lane-only synthesis), and each odd current bit drove the
       inversion of a whole row, 26 to 32 gate inputs over the lane pair.
     - serious
     - The digits come from the lane's own reference register, so the shared
       register drives only the selects.
     - sign-off slack at SS (runs 21 and 22)
   * - R34
     - The pair's ``rows`` array was written by two ``always_comb`` blocks and
       a continuous assignment, which the language forbids for a variable
       written in ``always_comb``.
     - minor
     - Each product writes its own four digit rows, which continuous
       assignments gather.
     - elaboration of the RTL without warnings
   * - R35
     - The model behind the change checked one pair group and only bit 0 of
       the carry row.
     - minor
     - The digit rows were checked over all 65,536 operand pairs, and the pair
       and group sums over 1.48 million pair rows and 369,633 groups in a
       simulation of the lane.
     - none beyond that simulation and the testbench
   * - R36
     - Layer 1's stored carry vector was numbered from bit 1, the form that
       failed run 08. The rtl check of a netlist of the change, run on its
       floorplan, found 312 of 8,578 registers' next states different from
       the RTL (the stored carries and the accumulators above bit 0).
     - serious
     - The stored carry bits are numbered from 0, and the same check then
       passed.
     - sign-off's rtl check (run 25)
   * - R37
     - The bias register's reset value now holds the excess of a vector
       (-2,731,008 at 4 and 6 lanes, -3,316,224 at 5). A reset value of 0
       puts every vector after a reset 2,731,008 off, yet every run of
       ``design.json`` passes, because each one writes all eight biases after
       every reset.
     - minor
     - None in the design. The case ``reset_bias`` writes no layer-1 bias
       after any reset, and its stripes of zero costs show a register that
       is one step off.
     - bench run ``test=reset_bias``, an extra bench of the sign-off
       configuration, at 4, 5 and 6 lanes; it failed on copies of the RTL
       with a reset value of 0, of another lane count's excess, one step
       off, and with the reset left out of the register's clock enable.
       Sign-off's bench check does not make it (verification plan, Known
       weaknesses).
   * - R38
     - Bit 17 of the stored sum vector and bit 1 of the carry vector can
       never be one, so 16 of the 280 new flops were constant.
     - minor
     - They are not stored.
     - synthesis netlist and the rtl check (run 25)
   * - R39
     - The first assertions checked only that ``first`` goes with group 0 and
       ``last`` with group ``G - 1``. A vector with groups 0, 1, 2, 2, 3 to 13
       passes them and takes off one excess too few.
     - minor
     - Two more assertions: each capture but the first follows one two cycles
       earlier with the index less one, and each capture but the last is
       followed by one two cycles later. A copy with the wrong step failed
       the bench.
     - every bench run
   * - R40
     - The plan, the unit page and the verification plan still described the
       product-sum stage and the 64-bit current half.
     - minor
     - All three updated.
     - this table, the plan, ``doc/units.rst`` and ``doc/verification.rst``
   * - R41
     - In a netlist of the change without layout, the layer-1 accumulate loop
       took 815.3 ps against 795.3 ps before, and the new path from
       ``cfg_data`` through the excess subtraction into the bias register
       missed by 42.1 ps, behind one inverter with 25 loads.
     - minor
     - None in the RTL; layout repair buffers the inverter's net.
     - sign-off slack at SS (run 25)
   * - R42
     - The pair register takes the pixel from the queue's head two cycles
       after the first read, with no stage between. A copy that loads one
       cycle earlier failed the bench, so the margin is exactly one cycle.
     - minor
     - An assertion holds the head still from a vector's first read until
       the pair registers have loaded. A copy whose head loads at every entry
       failed it.
     - every bench run
   * - R43
     - The placer puts the pair registers of pairs 0 and 2 about 60 to 75 um
       from their lanes, toward the middle of the strip, so the wire to the
       lanes falls in the product stage.
     - minor
     - None. The product stage met timing with the half multiplexer folded
       into the digit selects.
     - sign-off slack at SS (run 25)

Speed grade 1.2 GHz
-------------------

The plan of the 1.2 GHz grade and its limits were reviewed against the
budgets by a reviewer who had no part in them. Items 1.2-R18 to 1.2-R20 are
that review's findings, numbered as the plan numbers them. Item 1.2-R21 comes
from the review of the egress change that 1.2-R19 asked for, made by another
reviewer with the requirements, the plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1.2-R18
     - Every current of the IR analysis rises by about 1.2 at 1.2 GHz, so
       the 0.88% of release 1.2 becomes about 1.05% against the block's 1%.
       The grade's first layout read 1.04% on VDD and 1.05% on VSS at the
       bottom weight memory.
     - serious
     - A stronger grid where the drop is worst, under the same M7 pins and
       SoC M8 condition; the integration notes give the grade's analysis
       power.
     - sign-off ir on release 1.2's layout with the grade's limits, then on
       the grade's layout (run 28)
   * - 1.2-R19
     - With the port budgets held in ns an input keeps 403 ps, and
       ``flow_tready``, which enabled the egress output stage, its pointers
       and count, failed by 66 ps on release 1.2's routed layout at
       0.833 ns.
     - serious
     - A skid register between the egress queue and the port register. The
       queue pops on registered state alone, and ``flow_tready`` only chooses
       the next value of 37 output flops (design plan, Units; unit
       description, Egress).
     - the grade's sign-off timing in the functional mode, and the locked
       testbench's back-pressure and reset runs on the changed egress, at
       both grades (run 31)
   * - 1.2-R20
     - The grade named the 25% SLVT ceiling while the project holds SLVT
       under 20% at closure, and the leakage recovery leaves SLVT cells as
       they are, so what closure uses is handed off.
     - minor
     - SLVT under 20% at closure at both grades. The grade's setup repair
       sizes and buffers without a change of threshold voltage, and the
       grade closes with one SLVT cell.
     - Vt share report on the grade's closure and ECO layouts (runs 26 and
       31)
   * - 1.2-R21
     - The egress assertion ``port_held`` failed falsely when a one-cycle
       reset met a stalled vector. Its disable condition reads the reset
       after the edge, when it is high again, while the reset rightly clears
       ``flow_tvalid``. The four-state simulator showed it in the locked
       testbench with ``+test=reset_egress +hold_before_reset=300
       +reset_cycles=1``, and the sign-off bench, whose resets last five
       cycles, did not.
     - minor
     - The stall is sampled with the reset (``reset_n && flow_tvalid &&
       !flow_tready``).
     - the same four-state run, with no failure of ``port_held``


Packet ECO
----------

The plan of the packet ECO was reviewed once with the requirements and the
release 1.3 design, apart from the work on the change, for failures in
operation, at limits and mode changes, and against the budgets. Items P-R22
to P-R25 are that review's findings. Their numbers follow those of the speed
grade's review, because 1.2-R21 is taken by the egress review.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P-R22
     - The shared sign-off settings that every configuration includes named
       the design, and included files cannot override one another, so a
       packet configuration would run rtl, bench, gatesim, coverage and
       mutants on the frozen RTL and the locked bench. After a target-0 beat
       with bit 24 set, a two-row stripe ends vector ``(31, 1)`` with
       ``flow_tlast`` on ``F(31, 0)`` in the frozen RTL and without it in the
       ECO's netlist. The rtl check then fails outright, and no gate-level
       run ever sets the field.
     - serious
     - ``signoff/block.toml`` names no design, and each configuration names
       its own. The four configurations of release 1.3 name
       ``design.json``, and the two packet configurations name
       ``build/packet/design.json``, which ``make packet-copy`` writes for
       the patched copy. No locked case sets bit 24, so the locked bench runs
       unchanged on the patched RTL.
     - sign-off's rtl, equiv, bench and gatesim checks of both packet
       configurations passed at the release, rtl and equiv with 36 of 36
       outputs proved equal to the patched RTL and its netlist (run 34)
   * - P-R23
     - A tap on the shift register's clock-gate enable (``config_accept``
       with target 0, or reset) loads the 1.2 GHz grade's closest enable
       path, its worst endpoint before repair. A 30 um branch adds about
       6 fF to a driver that a metal-only ECO cannot resize, at 5 to 10 ps a
       fF.
     - serious
     - The flop loads from the registered ``cfg_write``, ``cfg_target`` and
       ``cfg_data[24]``, a cycle after the shift register, and the enable
       keeps its pins and wire.
     - the field's seven runs (``tests/cases/packet_*``) on the patched RTL
       and, by ``make packet-gatesim``, on both grades' packet netlists, 14
       of 14 each. The enable's setup slack at SS stays +32.0 ps at 1.0 GHz
       and goes from +24.1 to +23.9 ps at 1.2 GHz (run 34); before the
       routing fences it lost 2.4 ps there to coupling on its net (run 33).
   * - P-R24
     - The floorplan check counted scan flops without the spare name, so with
       the field's flop in a chain it would read 8,613 chained flops against
       8,612 and fail.
     - minor
     - ``scripts/floorplan_check.tcl`` and ``scripts/clock_report.tcl`` count
       a spare flop whose scan input has left its group's tie net as a scan
       flop, and the clock report counts it as an ungated flop in the clock
       gating share.
     - the floorplan check on both packet layouts passed with chains of
       1,077 x 5 and 1,076 x 3 (run 34); release 1.3's check failed the
       1.0 GHz one with 8,613 chained flops against 8,612 (run 33)
   * - P-R25
     - With every signal layer free and only the LEF compared, a reroute that
       moved the clock trunk or a port net would change the Liberty port
       arcs unseen, although the ECO promises no timing change at the ports.
     - serious
     - Only the nets that the ECO touches are routed again, in a session of
       their own in which every other net's wiring is held as special wiring
       that the router only avoids. Their wiring is spliced into the start
       DEF, whose other nets are copied as they stand. ``make views-compare``
       requires the packet views' LEF to hold every statement of release
       1.3's, pins in any order, and every Liberty port arc at SS, TT and FF in both modes to lie
       within 0.5 ps of release 1.3's, each pin's capacitance within 0.05 fF.
       ``scripts/liberty_compare.py`` failed on a 1 ps change and passed on
       one of 0.4 ps. The ECO routes with the clock network's and the port
       paths' wires fenced off, since unfenced new wires beside clock nets
       moved port arcs by up to 7.66 ps in the first release run (run 34).
     - sign-off's frozen check on both packet layouts: 24 nets rerouted,
       no cell added, removed, moved or resized, clock tree, pins and base
       layers unchanged; ``make views-compare`` passed at both grades,
       largest port-arc difference 0.37 and 0.40 ps (run 34)

Four-lane derivative
--------------------

The plan of the four-lane derivative was reviewed once with the requirements
and the release 1.4 design, apart from the work on the derivative, for
failures in operation, at limits and mode changes, and against the budgets.
The review also worked the throughput (classes of 21, 20, 20 and 20
displacements, so 42 cycles a vector), the bank writes, the weight reads,
layer 2's row end, the pins on the shorter edges, the memory area and the
outline estimate, and found no failure there. Items D-R26 and D-R27 are its
findings. Their numbers follow those of the packet review's.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D-R26
     - The power estimate did not support the 11.0 mW goal. Scaling the
       lanes by their count and the layers by 28/42 gives 10.1 to 10.8 mW,
       not the 10.6 mW stated. Layer 1's eight 24-bit accumulators are busy
       40.5 of 42 cycles, the same share as at 6 lanes, the ingress skid
       buffer is an ungated port register, and the clock trunk runs every
       cycle, so none of them scales. Counted that way the estimate is about
       10.8 to 11.5 mW.
     - serious
     - The estimate is corrected and the goal of 11.0 mW kept, because the
       SoC budgets the block's energy a frame (462 pJ a vector, as the
       1.0 GHz grade's 16.5 mW at 28 cycles). The margin comes from clock
       gates that follow the vector rate, in the derivative's own patch,
       starting from the first 4-lane gate-level breakdown (``make
       power-breakdown``). A goal set from that measurement was not taken,
       because a goal read off the design holds nothing (design plan,
       Four-lane derivative).
     - sign-off's power check on the derivative and ``make power-breakdown``
       before and after each change (runs 35, 36 and 38). The first layout
       read 11.293 mW (run 35), and three gating changes of the derivative's
       patch took it to 11.145 mW (run 36). The final block reads 11.09 mW
       against 11.0 mW, a miss that stood in the open items, and the
       leakage recovery layout, which is handed off, reads 10.988 mW and
       meets the goal (run 38).
   * - D-R27
     - The plan first bounded the M8 pitch at 36 um, which landed a second
       strap of each rail on the 67 um strip only for offsets up to 31 um, and
       a single strap for offsets between 31 and 36 um.
     - minor
     - The derivative is analysed at the grades' SoC condition, an M8 pitch
       of at most 18 um at its worst offset, which lands at least three
       straps of each rail, and the integration notes state it for the
       derivative (integration notes, Four-lane derivative).
     - sign-off's ir check on the derivative's final layout with the landing
       points of that condition as sources. Run 35 swept the offset and found
       the worst at a first strap of 19.06 um, 0.749% on the first layout.
       The final layout drops 0.749% on VSS and 0.685% on VDD at that
       offset (run 38).

Clock structure
---------------

The plan's clock structure of the 1.2 GHz grade and the derivative was
reviewed once with the requirements, the run records of release 1.5 and the
packet and derivative plans, for its effect on the handed-off views, the
power goals and the figures that the plan repeats. Items C-R28 to C-R31 are
its findings. Their numbers follow those of the derivative review's.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C-R28
     - A new 1.2 GHz layout would fail its own packet ECO's port-arc check.
       The packet views were held within 0.5 ps of release 1.3's, and padding
       a short branch by up to about 30 ps moves a port register's arcs by as
       much.
     - major
     - The grade was never signed off, so its new leakage recovery layout is
       the base of the packet views' 0.5 ps comparison, the change of its
       port arcs from release 1.5 is tabulated in the integration notes, and
       padding may move a port register only while it stays within 30 ps of
       the mean arrival. Byte-for-byte rebuilds are asked of the 1.0 GHz grade
       alone.
     - The packet views against the new leakage recovery views, and the clock
       report's port-register line before and after (runs 40 and 41; figures
       in the integration notes, Port timing of the 1.2 GHz grade in release
       1.6).
   * - C-R29
     - The derivative's power remedy named registers that are busy nearly
       every cycle (layer 1's weight and product registers load in about 41
       of 42 cycles).
     - minor
     - None to the structure. The power row stays pending with the new
       figure, and the new tree's clock power is read on the workload.
     - The derivative's power breakdown before and after the new tree (runs
       40 and 41): clock 1.773 mW in release 1.5 and 2.105 mW with the new
       tree, of it 0.231 mW in 86 pads, and 11.425 mW on the block in all
       (11.327 mW after leakage recovery). The row in the open items
       (``tb/pending`` since release 1.7) carries the new figures.
   * - C-R30
     - The power grid section still stated an M8 pitch of 36 um, where the
       integration notes give 18 um for every variant.
     - minor
     - The plan states 18 um, and the design plan and this review give the
       36 um bound only as superseded.
     - Sign-off's ir check at that condition (run 41).
   * - C-R31
     - Two timing-plan figures disagreed with the plan: 1000 - 30 - 80 - 30
       ps leaves 860 ps, not 840 ps, and the layer-1 loop was given as 660 ps
       in RVT against the 815 ps that release 1.2 measured.
     - minor
     - Both figures corrected. The design plan (Clocks and budgets) gives
       860 ps and the loop's 815 ps beside its planned 660 ps.
     - None. The figures are the records' own.

Release 1.7
-----------

These findings come from the tests and runs of release 1.7, not from a
review. Their numbers follow those of the clock structure's.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F-R32
     - A feature beat offered in the cycle after edge E + 1 of a reset was
       accepted at edge E + 2 and lost in the ingress's reset, so the stream
       after the reset was one beat short.
     - serious
     - ``feat_tready`` is also cleared while the ingress's reset input is
       low (interface specification, Reset).
     - The locked bench's runs at ``+reset_cycles=1``: ``reset_ingress``,
       ``reset_egress``, ``reset_weights`` and ``reset_bias`` on the frozen
       RTL and ``packet_reset`` on the patched and four-lane copies failed
       before the mend and pass after it (run 42); sign-off's bench on every
       configuration (run 43).
   * - F-R33
     - On the 1.2 GHz grade's layout the packet ECO took a repair inverter
       as the row-end gate, and the NAND2 that it feeds also drives the line
       queue's control, so the mask changed 8 other registers of layer 2.
     - serious
     - The walk stops at every copy of ``prep_second``, and a row-end gate
       that feeds other registers is copied from the spares for the
       row-end register's loads (design plan, Packet ECO).
     - Sign-off's equiv and rtl checks and the packet gate simulation failed
       on the earlier layout and pass on the new one (run 43).
   * - F-R34
     - The floorplan check traced scan chains through buffers and inverters
       only, and reported a chain broken where a scan input's buffer is a
       hold cell, on both grades' packet layouts.
     - minor
     - The check traces hold cells too.
     - The floorplan check on both packet layouts (run 43), with the scan
       shift simulation through all 8 chains.
   * - F-R35
     - On the 1.2 GHz grade's layout the packet ECO's copy of the shared
       row-end gate took its other input from the AND2 on the line queue's
       path, and the packet views' minimum clock period at SS read 830.7 ps
       against 813.0 ps on the leakage recovery views, beyond the views
       compare's 0.5 ps.
     - serious
     - Each other input of the copy takes the nearest copy of its net, of the
       same polarity, whose load leaves the worst setup slack as it is
       (design plan, Packet ECO).
     - ``make views-compare`` failed on the earlier packet layout (run 43)
       and passes on the new one, with sign-off's equivalence checks and the
       packet gate simulation (run 44).
