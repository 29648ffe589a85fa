SHIMLA-ME design review
=======================

Each finding below gives a failing case in the plan, its severity and its
fix, which the plan carries. The last column names the test or run that
covers the finding. A run that has not been made yet is marked open. Items
R18 and R19 were found after the first layout.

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
       requantizers in two stages.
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
