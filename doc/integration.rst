SHIMLA-ME integration notes
===========================

SHIMLA-ME is delivered as a hard macro for the SoC floorplan, where it sits
between the feature extractor (north) and the frame interpolator (south). Two
copies are placed, one for forward and one for backward flow. This page gives
what the top level needs to place, connect, supply and time the macro.

Outline and pins
----------------

The macro is a 4:1 strip of 312.12 um by 78.03 um. Its long edges face north
and south. The pin order file ``flow/shimla_me.pins`` fixes each port's edge
and order, and the LEF gives the shapes.

=====  =============================================================  ===============
Edge   Ports, in order                                                Where
=====  =============================================================  ===============
north  ``feat_tvalid``, ``feat_tready``, ``feat_tlast``,                 above the ingress
       ``feat_tuser[0:3]``, ``feat_tdata[0:127]``, west to east          and layer 1
south  ``flow_tdata[0:31]``, ``flow_tuser``, ``flow_tlast``,             below layer 2, at
       ``flow_tvalid``, ``flow_tready``, west to east                    the west end
west   ``scan_in[0:7]``, ``rst_n``, ``clk``, ``scan_en``,                mid-height
       ``scan_out[0:7]``, south to north
=====  =============================================================  ===============

Signal pins are on M5 (north and south edges) and M4 (west edge). Signal and clock routing inside the macro uses
M1 to M7, so the top level may route over the macro on M8 and M9 only.

Power
-----

The macro has one supply, VDD and VSS. Its power pins are the M7 straps,
0.544 um wide, which run north to south across the whole height (y from
1.071 um to 76.959 um). The VDD straps stand at x = 4.104 + 5.4 k um (k from 0
to 56) and the VSS straps at x = 3.080 + 5.4 k um (k from 0 to 57). The SoC
lands its horizontal M8 straps on them.

The requirement of 2% static drop per rail is shared between the levels,
because their drops add. The macro's own grid is held to 1% per rail,
measured from the M7 pins with the supply fed only where the SoC's M8 straps
cross them. The SoC's M8 pitch over the macro must be at most 18 um for each
rail, so that at least four straps of each rail cross the strip. Of the
offsets analysed, the worst puts the first strap 18 um above the core's south
edge (M8 at y = 19.06, 37.06, 55.06 and 73.06 um), and it gives 0.87% on VDD
and 0.88% on VSS, at the bottom weight memory (``runs/``, run 16). At a pitch
of 36 um the same grid drops 4.1% (run 07), so the SoC's M8 pitch over the
macro is a condition of its use. The SoC's grid above the M7 pins must
stay within the other 1%.

Clock and reset
---------------

``clk`` enters on the west edge and drives one balanced tree inside the macro.
The ten memories' clock pins hang on the register tree. The top level sees a
single clock pin with the insertion delay that the timing views state.

``rst_n`` is synchronous and active low. It must meet the same 400 ps input
budget as the streams, and it is registered at the west edge before it fans
out, so no special routing is needed. The block is in reset two edges after
``rst_n`` is sampled low, and accepts its first beat three edges after it is
sampled high (``interface.rst``, Reset).

Timing budgets
--------------

Every input is budgeted to arrive 400 ps after the clock and every output
must be captured 450 ps after it leaves, both in the functional mode and both
counted from the mean clock arrival at the macro's registers. In the scan
shift mode (100 MHz) the budgets are 4 ns. ``scan_en`` is a static signal in
the functional mode and must be held low there.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the layout
of the leakage recovery ECO (``build/shimla_me_eco/``), which is the layout that
is handed off, and then checks them with ``scripts/views_check.py``.
``make views VIEWS_SOURCE=build/shimla_me`` writes the same views from the
layout before recovery. The ECO swaps cells between threshold voltages only,
so both layouts have the same outline, pins, placement and wires.

=======================================================  ===================================================
File                                                     Content
=======================================================  ===================================================
``shimla_me.gds``                                        the layout, a copy of the ECO's GDS, with the kit's
                                                         cells as instances and the memories as empty cells
``shimla_me.lef``                                        the abstract: size, signal pins, the M7 supply
                                                         straps as VDD and VSS pins, M1 to M7 closed
``shimla_me_SS.lib``                                     timing at SS (0.63 V, 100 C)
``shimla_me_TT.lib``                                     timing at TT (0.7 V, 25 C)
``shimla_me_FF.lib``                                     timing at FF (0.77 V, 0 C)
``shimla_me.v``                                          the final netlist, with scan, without fill and taps
``shimla_me_SS.spef``, ``_TT.spef``, ``_FF.spef``        parasitics of the final layout
``shimla_me_func.sdc``, ``shimla_me_shift.sdc``          the constraints of the two modes
``shimla_me.pins``                                       the pin order, a copy of ``flow/shimla_me.pins``
=======================================================  ===================================================

Each Liberty model is written in a session that loads only its own corner's
libraries, because with several corners loaded every arc of the model takes
the slow corner's clock to output, which would hide hold misses at the top
level. The models are written from the functional constraints with the
``set_driving_cell`` line taken out, because the model would otherwise count
the input driver into every arc. The SoC's own driver is then timed at the
top level. The memories have typical views only, so every arc through a
memory is an estimate. The kit's extraction rules have a single process
corner, so the three SPEF files hold the same extraction. The SDC files are
the project's constraints as read on the final layout, so each port budget is
stated against the clock pin of a register at the mean clock arrival, and
they need no other script.

The check holds the views to one another. The GDS must equal the ECO's, the
LEF's size must equal the die of the final DEF, and the LEF, each Liberty
model and the pin order file must name exactly the netlist's ports, with the
netlist's directions. Each Liberty model must be at its corner's temperature
and voltage, each SPEF must be of ``shimla_me``, and each SDC must define
``clk`` at its mode's period.
