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
which run north to south across the whole height at a pitch of 10.8 um for
each rail. The SoC lands its horizontal M8 straps on them. The SoC's M8 pitch
must be at most 36 um for each rail, so that at least two straps of each rail
cross the strip wherever the macro sits. The requirement of 2% static drop
per rail is shared between the levels, because their drops add. The macro's
own grid is held to 1% per rail, measured from the M7 pins with the supply
fed only at the M8 landing points at the worst offset of a 36 um pitch. The
SoC's grid above the M7 pins must therefore stay within the other 1%.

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

=========================  =====================================================
View                       Use
=========================  =====================================================
GDS                        the layout, with the kit's cells as instances
LEF                        the abstract for placement and routing
Liberty at SS, TT and FF   timing, each written in a session of its own corner
netlist                    the final Verilog netlist, with scan
SPEF                       parasitics of the final layout
SDC                        the functional and scan shift constraints
``flow/shimla_me.pins``    the pin order
=========================  =====================================================
