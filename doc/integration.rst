SHIMLA-ME integration notes
===========================

SHIMLA-ME is delivered as a hard macro for the SoC floorplan, where it sits
between the feature extractor (north) and the frame interpolator (south). Two
copies are placed, one for forward and one for backward flow. This page gives
what the top level needs to place, connect, supply and time the macro. Every
figure comes from run 44 in ``runs/`` (release 1.8) unless another run is
named, and the views behind them are those that ``make views`` built in that
run from each grade's packet layout and the derivative's leakage recovery
layout. The packet layout is a metal-only change of the grade's leakage
recovery layout (Packet ECO). Release 1.5 added a four-lane derivative in a
strip of its own (Four-lane derivative).

Speed grades
------------

The macro comes in two speed grades, built from the same RTL, outline, pin
order, memories and flow. Their LEFs agree in outline, signal pins and supply
pins (``make lef-compare``), so either grade fits the same slot, and the
SoC picks the grade by the clock of its flow path. The four-lane derivative
does not fit this slot (Four-lane derivative).

==================  ====================  ==================  ===========================
Grade               SoC clock             Period at SS        Views
==================  ====================  ==================  ===========================
``shimla_me``       up to 1.0 GHz         1.000 ns            ``build/views/shimla_me``
``shimla_me_1200``  up to 1.2 GHz         0.833 ns            ``build/views/shimla_me_1200``
==================  ====================  ==================  ===========================

The port budgets are the same in ns for both grades (400 ps in, 450 ps out),
and so are the M8 condition of the IR analysis, the scan shift mode and the
reset. The 1.2 GHz grade draws more power, and its IR analysis counts 4.8 mW
for each 256 x 64 memory and 2.4 mW for each 128 x 64 memory (Power).

Packet ECO
----------

Release 1.4 adds the configuration field ``stripe_last`` (target 0, data bit
24), which sets how the flow stream is cut into packets (interface
specification, Configuration and Flow stream). The frame interpolator of the
next SoC revision closes a buffer descriptor at each ``flow_tlast`` and takes
one packet per stripe.

====================  ================  ===================================
SoC revision          ``stripe_last``   Packets on the flow stream
====================  ================  ===================================
first                 never set, 0      one per row, as with release 1.3
next                  1                 one per stripe
====================  ================  ===================================

The field resets to 0, so a reset alone restores the packets per row. A
reset sends no ``flow_tlast`` for the packet that it cuts, so the receiver
drops its open packet when ``rst_n`` resets the block. The field
shares target 0 with the three shifts, so every configuration beat of target 0
writes it too. The next revision must set bit 24 in each such beat, including
the reload after every reset. Like the shifts, the field governs every vector
of a beat after the configuration beat that writes it.

The change is metal-only at both grades. The ECO keeps every cell's master and
place and the clock tree, and uses 12 of the 243 spare cells at 1.0 GHz and
13 at 1.2 GHz (design plan, Packet ECO). Its flop joins scan chain 5, which
grows from 1,076 to 1,077 flops, so the chains hold 1,077 flops in five
chains and 1,076 in three.

The handed-off views of both grades are built from the packet ECO's layouts
(Views). A metal-only change keeps the abstract and the ports, so the packet
views' LEF must hold every statement of the views of the grade's leakage
recovery layout (only the order of the pins follows the database that wrote
it), and every port arc of their Liberty models at SS, TT and FF in both modes
must lie within 0.5 ps of those views', with each pin's capacitance within
0.05 fF. ``make views-compare`` checks both, and fails otherwise. The ECO routes its nets
with the clock network and the port paths fenced off, since new wires beside
them had moved port arcs by up to 7.66 ps (run 34).

=======================  ==================================================================
Target                   What it does
=======================  ==================================================================
``make packet-copy``     applies ``eco/packet.patch`` to a copy of the RTL and model in
                         ``build/packet/`` and writes the copy's ``design.json``
``make packet``          synthesizes the patched copy and makes the grade's packet ECO on
                         its leakage recovery layout, with its GDS, in
                         ``build/LEVEL_packet/``
``make packet-signoff``  runs sign-off on the grade's packet configuration, then the
                         project's checks on the packet layout
``make views-compare``   builds the packet views and the views of the leakage recovery
                         layout, and compares their LEF and Liberty port arcs
=======================  ==================================================================

Each target acts on the grade that ``LEVEL`` names (``make packet
LEVEL=shimla_me_1200``).

Port timing in release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 lays out both grades and the derivative again, because the
ingress now drops ``feat_tready`` one edge earlier in a reset (interface
specification, Reset). The control group of spare cells now stands at the
configuration registers (design plan, Spare cells), and each grade's leakage
recovery and packet ECO run again on the new layout. Every grade's pins, pin
order and outline stay as they were, and its LEF holds the same statements.
The port arcs change, so the SoC must time the new views. From this release
each grade's packet views are compared with the views of its own leakage
recovery layout, within 0.5 ps and 0.05 fF as above.

The port arcs moved as below between release 1.6's packet views and release
1.7's, in the functional mode. An input gives its setup time at SS and its
hold time at FF, and an output its latest clock-to-output at SS and its
earliest at FF, in ps against the clock pin. The slacks are those of the port
budgets (400 ps in, 450 ps out) against the model's own clock insertion. At
1.0 GHz that insertion now spans 320.0 to 395.8 ps at SS (272.5 to 343.9 ps in
release 1.6) and 187.7 to 239.3 ps at FF (168.4 to 214.3 ps). The shift mode
moved alike. Release 1.6's views were rebuilt from its commit d698b37 for this
comparison (run 42).

===============  ======  ==========================  ===============  ===========================  ==============
Port             Kind    SS, setup or latest output  Setup slack, SS  FF, hold or earliest output  Hold slack, FF
===============  ======  ==========================  ===============  ===========================  ==============
``feat_tdata``   input   -47.5 to -99.5              273.6 to 273.7   140.9 to 160.1               419.6 to 419.6
``feat_tuser``   input   -51.7 to -99.6              277.7 to 273.8   130.7 to 155.5               429.7 to 424.2
``feat_tlast``   input   -74.3 to -131.7             300.3 to 305.9   131.2 to 154.3               429.2 to 425.4
``feat_tvalid``  input   -50.5 to -109.3             276.5 to 283.5   131.7 to 150.3               428.8 to 429.4
``feat_tready``  output  672.0 to 579.3              120.5 to 260.7   345.0 to 297.5               122.7 to 50.2
``flow_tdata``   output  541.3 to 583.5              251.2 to 256.5   256.4 to 279.5               34.0 to 32.1
``flow_tuser``   output  477.3 to 531.6              315.3 to 308.4   261.3 to 284.1               38.9 to 36.8
``flow_tlast``   output  467.7 to 523.7              324.9 to 316.3   257.3 to 281.0               35.0 to 33.6
``flow_tvalid``  output  472.8 to 527.4              319.7 to 312.6   258.6 to 282.0               36.3 to 34.6
``flow_tready``  input   101.0 to 51.7               125.0 to 122.5   122.2 to 141.8               438.2 to 437.9
``rst_n``        input   -70.1 to -95.3              296.1 to 269.5   127.2 to 137.3               433.3 to 442.4
``scan_in``      input   26.4 to 22.1                199.7 to 152.1   141.4 to 150.7               419.0 to 429.0
``scan_out``     output  682.0 to 803.3              110.5 to 36.7    263.4 to 288.8               41.1 to 41.4
===============  ======  ==========================  ===============  ===========================  ==============

At 1.2 GHz the insertion spans 302.8 to 375.0 ps at SS (208.6 to 316.1 ps in
release 1.6) and 189.3 to 234.5 ps at FF (127.3 to 177.7 ps).

===============  ======  ==========================  ===============  ===========================  ==============
Port             Kind    SS, setup or latest output  Setup slack, SS  FF, hold or earliest output  Hold slack, FF
===============  ======  ==========================  ===============  ===========================  ==============
``feat_tdata``   input   -12.4 to -49.6              99.3 to 77.7     113.0 to 152.5               406.3 to 428.9
``feat_tuser``   input   0.6 to -64.7                86.2 to 92.7     99.7 to 145.4                419.6 to 435.9
``feat_tlast``   input   -6.5 to -65.7               93.3 to 93.7     90.8 to 143.8                428.5 to 437.5
``feat_tvalid``  input   22.5 to -41.4               64.4 to 69.4     87.2 to 143.3                432.0 to 438.0
``feat_tready``  output  556.8 to 572.7              4.8 to 83.1      283.6 to 302.2               97.9 to 59.7
``flow_tdata``   output  505.5 to 583.5              56.2 to 72.3     220.2 to 274.4               34.5 to 32.0
``flow_tuser``   output  431.3 to 502.8              130.4 to 152.9   222.0 to 274.0               36.3 to 31.5
``flow_tlast``   output  429.5 to 501.4              132.1 to 154.4   222.1 to 273.6               36.4 to 31.1
``flow_tvalid``  output  432.3 to 502.1              129.3 to 153.6   222.3 to 274.2               36.6 to 31.8
``flow_tready``  input   58.6 to -4.7                28.3 to 32.7     91.1 to 140.8                428.2 to 440.5
``rst_n``        input   -49.9 to -88.9              136.8 to 116.9   102.5 to 141.8               416.7 to 439.6
``scan_in``      input   56.4 to -20.1               30.4 to 48.1     108.5 to 137.7               410.7 to 443.6
``scan_out``     output  548.4 to 609.7              13.3 to 46.1     235.1 to 292.1               49.4 to 49.6
===============  ======  ==========================  ===============  ===========================  ==============

Every port keeps its budget at both grades. The least setup slack is now
36.7 ps on ``scan_out`` at 1.0 GHz and 32.7 ps on ``flow_tready`` at 1.2 GHz.

Four-lane derivative
--------------------

Release 1.5 adds a four-lane derivative, ``shimla_me_4lane``, for a SoC that
needs one vector per 42 cycles (design plan, Four-lane derivative). It closes
at 1.0 GHz at SS and has the 1.0 GHz grade's ports, pin order, stream
behaviour, modes, port budgets, scan and reset, and ``stripe_last`` behaves
as with the packet ECO (interface specification, Flow stream). It is not a
third grade of the same slot. Its strip is shorter and its pins stand at
other places, so the SoC reserves the derivative's own strip from its outline,
``flow/shimla_me_4lane.outline``, and places and connects it from its own
views.

=======================================  ===============================  ================================
Item                                     Speed grades                     Four-lane derivative
=======================================  ===============================  ================================
cycles per vector                        28                               42
outline                                  312.12 um x 78.03 um             267.84 um x 66.96 um
                                                                          (17,934.6 um2), 4:1
feature pins, north, M5                  x = 124.5 to 206.5 um            x = 137.8 to 214.2 um
flow pins, south, M5                     x = 1.8 to 54.8 um               x = 2.0 to 67.9 um
clock, reset and scan, west, M4          y = 35.1 to 42.9 um              y = 29.6 to 37.4 um
SoC's M8 pitch over the macro            at most 18 um a rail             the same, at least three straps
                                                                          of each rail on the strip
memories' allowance in the IR analysis   34.0 mW at 1.0 GHz               24 mW
views                                    ``build/views/shimla_me`` and    ``build/views/shimla_me_4lane``
                                         ``build/views/shimla_me_1200``
layout behind the views                  the packet ECO's                 the leakage recovery ECO's
=======================================  ===============================  ================================

The pins keep the order of ``flow/shimla_me.pins`` and the grades' edges,
layers and sizes, spread along the shorter strip. The feature pins stand over
the middle of the strip, above the ingress and layer 1, the flow pins under
layer 2 at the west end, and the west pins at mid-height, with ``clk`` at
y = 33.468 um. The views check holds the derivative's LEF to its outline file
and to the die area of 17,934 to 17,935 um2 that its sign-off configurations
set.

The macro's own grid is held to 1% per rail from its M7 pins, fed only where
the SoC's M8 straps cross them, as at the grades (Power). The SoC's M8 pitch
over the derivative must be at most 18 um for each rail, and the analysis
takes the worst offset of that pitch. On the 67 um strip every offset then
lands at least three straps of each rail, where a pitch of 36 um would land a
single one for some offsets (design review, D-R27). The IR analysis counts
4 mW for each of the five 256 x 64 memories and 2 mW for each of the two
128 x 64 memories, 24 mW in all.

The derivative has no packet ECO, so its leakage recovery layout
(``build/shimla_me_4lane_eco/``) is the one handed off. ``make
LEVEL=shimla_me_4lane views`` writes its views into
``build/views/shimla_me_4lane/``, the same set as the grades' (Views). They
are the GDS, the LEF, the netlist, the pin order, the SDC of both modes, the
SPEF at SS, TT and FF, and the Liberty models of ``func`` and ``shift`` at SS,
TT and FF. The files carry the level's name (``shimla_me_4lane.lef`` and so
on). The views check and the views timing passed on them, with the LEF at
267.84 um x 66.96 um and its 190 signal pins held to the outline.
The cell in them is named ``shimla_me``, as at the grades, because the locked
testbench instantiates that module, so a SoC uses the derivative's views in
place of a grade's and never beside them.

Data sheet
----------

Every figure of the table comes from run 44, on the layout that each column
hands off: the packet layout of a grade and the leakage recovery layout of
the derivative, with the figures before recovery where a row names them. The
derivative's clock report reads an insertion of 237.3 to 311.1 ps at SS over
7,351 sinks. Its LEF is held to ``flow/shimla_me_4lane.outline``, and its M7
straps are those whose crossings its sign-off configurations list as feed
points.

=======================================  ===========================  =============================  ================================  ==========================
Item                                     1.0 GHz (``shimla_me``)      1.2 GHz (``shimla_me_1200``)   4 lanes (``shimla_me_4lane``)     Source, run 44
=======================================  ===========================  =============================  ================================  ==========================
outline                                  312.12 um x 78.03 um         the same                       267.84 um x 66.96 um              views check, LEF against
                                         (24,354.7 um2), 4:1, long                                   (17,934.6 um2), 4:1, long         the outline file
                                         edges north and south                                       edges north and south
pins                                     feature stream north (M5),   the same                       the same edges and layers, at     views check, LEF compare
                                         flow stream south (M5),                                     other places (Four-lane
                                         clock, reset and scan west                                  derivative)
                                         (M4)
supply pins                              VDD and VSS straps on M7,    the same                       VDD and VSS straps on M7,         LEF compare
                                         0.544 um wide, 5.4 um                                       5.4 um pitch
                                         pitch, full height
M8 pitch that the 1% drop rests on       at most 18 um a rail         the same                       at most 18 um a rail              sign-off ir
static drop of the macro's own grid      0.716% on VDD and 0.689%     0.857% on VDD and 0.825%       0.685% on VDD and 0.749%          sign-off ir
                                         on VSS (limit 1% a rail)     on VSS                         on VSS
clock insertion, SS (0.63 V, 100 C)      320.0 to 395.8 ps            302.8 to 375.0 ps              215.0 to 303.7 ps                 Liberty model
clock insertion, TT (0.7 V, 25 C)        234.6 to 296.0 ps            230.4 to 284.9 ps              162.9 to 223.9 ps                 Liberty model
clock insertion, FF (0.77 V, 0 C)        187.7 to 239.3 ps            189.3 to 234.5 ps              132.0 to 179.0 ps                 Liberty model
standard cells                           41,947                       43,830                         33,563                            Vt share report
Vt shares before recovery                RVT 77.6%, LVT 22.4%,        RVT 71.7%, LVT 28.3%,          RVT 81.9%, LVT 18.1%,             Vt share report
                                         SLVT 0.0%                    SLVT 0.0%                      SLVT 0.0%
Vt shares handed off                     RVT 94.2%, LVT 5.7%,         RVT 88.1%, LVT 11.9%,          RVT 95.5%, LVT 4.5%,              Vt share report
                                         SLVT 0.0%                    SLVT 0.0%                      SLVT 0.0%
leakage at TT, 25 C, standard cells      12.5 uW before, 8.3 uW       14.9 uW before, 10.2 uW        9.6 uW before, 6.7 uW after       Vt share report
                                         after recovery               after recovery                 recovery
leakage at TT, 25 C, decap               0.28 uW (29,772 cells,       0.27 uW (28,112 cells,         0.19 uW (21,371 cells,            decap report, estimate
                                         67.2 pF)                     65.5 pF)                       46.2 pF)
leakage at TT, 25 C, memories            1,289 uW                     1,289 uW                       902.3 uW                          Vt share report, estimate
standard cells on the workload at TT     15.559 mW before, 15.408     19.578 mW before, 19.394       11.524 mW before recovery         sign-off power, ``power_mw``
                                         mW after recovery, 15.408    mW after recovery, 19.394      and 11.419 mW after (handed       less ``macro_power_mw``
                                         mW with the packet ECO       mW with the packet ECO         off), against 11.0 mW
memories on the workload at TT           28.4 mW, 2.84 mW each        33.9 mW, 3.39 mW each          19.8 mW, 2.83 mW each             sign-off power, Liberty
                                                                                                                                       model, estimate
memories' allowance in the IR analysis   34.0 mW (4 and 2 mW a        40.8 mW (4.8 and 2.4 mW a      24.0 mW (4 and 2 mW a             limits, for the IR
                                         memory)                      memory)                        memory)                           analysis only
spare cells                              243 in 9 groups              the same                       189 in 7 groups                   ``flow/spares.tcl``
spare cells used by the packet ECO       12 of 243, all RVT           13 of 243, all RVT             no packet ECO                     ``eco/packet.tcl``
nets routed again by the packet ECO      24                           28                             no packet ECO                     ``eco/packet.tcl``
arcs against the leakage recovery views  within 0.04 ps               within 0.46 ps                 no packet ECO                     ``make views-compare``
=======================================  ===========================  =============================  ================================  ==========================

The clock insertion is the range of the model's clock tree paths from ``clk``
to the registers, at a clock transition of 20 ps. The power of the macro on
the workload is the standard cells' figure plus the memories' Liberty figure,
43.8 mW handed off at 1.0 GHz, 53.3 mW at 1.2 GHz and 31.3 mW for the
derivative. Sign-off's ``power_mw`` (77.8, 94.1 and 55.3 mW) adds to these
the IR allowance of each memory, which is a figure for the drop analysis and
not a power, so it is not the macro's power. Three kinds of figure are
estimates. The memories have typical-only views, so their leakage, their
power, their share of the IR drop and every timing arc through a memory are
estimates. The memories' Liberty model charges every clock edge, read or
idle, although their enables are low in every cycle in which they neither
read nor write. The decap figures come from a simulation of the kit's
transistor netlists without layout parasitics.

Outline and pins
----------------

The macro is a 4:1 strip of 312.12 um by 78.03 um. Its long edges face north
and south. The outline, the memories' places and the place of every signal
pin were frozen at RTL freeze and are kept in ``flow/shimla_me.outline``. The
pin order file ``flow/shimla_me.pins`` gives each port's edge and order.

=====  ==================================================  ======================
Edge   Ports, in order                                     Where
=====  ==================================================  ======================
north  ``feat_tvalid``, ``feat_tready``, ``feat_tlast``,   above the ingress and
       ``feat_tuser[0:3]``, ``feat_tdata[0:127]``, west    layer 1, x = 124.5 to
       to east                                             206.5 um
south  ``flow_tdata[0:31]``, ``flow_tuser``,               below layer 2, x = 1.8
       ``flow_tlast``, ``flow_tvalid``, ``flow_tready``,   to 54.8 um
       west to east
west   ``scan_in[0:7]``, ``rst_n``, ``clk``, ``scan_en``,  mid-height, y = 35.1
       ``scan_out[0:7]``, south to north                   to 42.9 um
=====  ==================================================  ======================

Signal pins are on M5 (north and south edges, 24 nm by 240 nm) and M4 (west
edge, 240 nm by 24 nm). Signal and clock routing inside the macro uses M1 to
M7, so the top level may route over the macro on M8 and M9 only.

The views check of run 32 held each grade's LEF to the outline. The LEF's size equals
the frozen die, its area lies within the limits' die area of 24,354 to
24,355 um2, every one of its 190 signal pins stands on its frozen edge, layer
and place, and each edge holds the pin order file's ports in that file's
order::

    views check: LEF 312.12 x 78.03 um, 190 signal pins
    views check: LEF pins against the frozen outline of flow/shimla_me.outline
    views check: PASS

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
offsets analysed in run 07, the worst puts the first strap 18 um above the
core's south edge (M8 at y = 19.06, 37.06, 55.06 and 73.06 um). There the
1.0 GHz grade drops 0.72% and the 1.2 GHz grade 0.86%, at the middle weight
memory, on each of their three layouts. The 1.2 GHz grade's analysis of its
packet layout counts 19.4 mW of standard cells, 33.9 mW of the memories'
Liberty power and 4.8 mW for each 256 x 64 and 2.4 mW for each 128 x 64
memory (40.8 mW), against 15.4, 28.4 and 34.0 mW at 1.0 GHz. The south weight memory has a grid of its own and the core's M5
stripes stand every 2.7 um, because release 1.2's grid read 1.05% on the
1.2 GHz grade's currents (run 28). With the first grid (M7 straps every
10.8 um) and a pitch of 36 um the block dropped 4.10% on VDD and 4.29% on VSS
(run 07), so the SoC's M8 pitch over the macro is a condition of its use for
either grade. At the 1.2 GHz grade's currents the worst of five offsets
sampled on release 1.2's netlist with this grid put the first strap at
y = 8.5 um and read 0.946% (run 28), still within the 1%. The SoC's grid above the M7 pins must stay within the other 1%.

Decap fills 60% of the free sites inside the macro: 29,772 cells of the kit's
RVT decap at 1.0 GHz (67.2 pF) and 28,112 at 1.2 GHz (65.5 pF), with 0.28 and
0.27 uW of leakage at TT, 25 C. The rest of the free sites carries fill.

Clock and reset
---------------

``clk`` enters on the west edge and drives one balanced tree inside the macro.
The ten memories' clock pins hang on the register tree. The top level sees a
single clock pin with the insertion delay that the timing views state (see the
data sheet). Routed, the tree reaches its 8,640 sinks at SS between 365 and
411 ps at 1.0 GHz and between 343 and 389 ps at 1.2 GHz by the project's
clock report, and the 173 port registers lie within -10.1 and +1.8 ps and
within -9.7 and +3.8 ps of the mean arrival. The clock report reads
the late arrival at each register, with the 5% late derate of the
constraints, so its range lies above the model's, whose earliest end carries
the early derate.

``rst_n`` is synchronous and active low. It must meet the same 400 ps input
budget as the streams, and it is registered at the west edge before it fans
out, so no special routing is needed. The block accepts no beat from the
second edge after ``rst_n`` is sampled low, is in reset from that edge on, and
accepts its first beat three edges after ``rst_n`` is sampled high (interface
specification, Reset).

Timing budgets
--------------

Every input is budgeted to arrive 400 ps after the clock and every output
must be captured 450 ps after it leaves, both in the functional mode and both
counted from the mean clock arrival at the macro's registers. In the scan
shift mode (100 MHz) the budgets are 4 ns for every port. ``scan_en`` must be
held low in the functional mode, so the functional models give it no arc. In
the shift mode it is timed as an input like the others, to the scan enable of
every scan flop and the test enable of every clock gate, so that its change
between shift and capture is covered by the shift models.

The tables give, for each port group and corner, what the functional Liberty
model of the 1.0 GHz grade in run 42 states at a clock and data transition of 20 ps and a load of
5 fF: the setup and hold requirement of an input group against the rising edge
at the ``clk`` pin, and the earliest and latest clock-to-output delay of an
output group. The tables were produced by ``scripts/views_timing.py``, which
``make views`` runs, and are copied here from its output. A negative setup
requirement means that an input may change after the edge at the ``clk`` pin,
because the clock reaches the registers some 190 to 400 ps later.

Inputs, with the setup and hold requirement at the ``clk`` pin and the slacks
of an input 400 ps after the clock and of one at the budget's minimum of 0 ps:

===============  ======  =========  ========  ===========  ==========  ==================
Group            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``feat_tdata``   SS      -99.5      245.6     273.7        466.4       66.4
``feat_tdata``   TT      -92.6      190.0     366.6        436.6       36.6
``feat_tdata``   FF      -84.4      160.1     415.1        419.6       19.6
``feat_tuser``   SS      -99.6      237.4     273.8        474.6       74.6
``feat_tuser``   TT      -92.2      184.5     366.2        442.1       42.2
``feat_tuser``   FF      -83.4      155.5     414.0        424.2       24.2
``feat_tlast``   SS      -131.7     235.3     305.9        476.7       76.7
``feat_tlast``   TT      -110.6     182.7     384.6        443.9       43.9
``feat_tlast``   FF      -95.0      154.3     425.7        425.4       25.4
``feat_tvalid``  SS      -109.3     241.9     283.5        470.1       70.1
``feat_tvalid``  TT      -95.3      182.7     369.3        444.0       44.0
``feat_tvalid``  FF      -83.7      150.3     414.4        429.4       29.4
``flow_tready``  SS      51.7       196.3     122.5        515.7       115.7
``flow_tready``  TT      11.0       161.2     263.0        465.4       65.4
``flow_tready``  FF      -7.7       141.8     338.3        437.9       37.9
``rst_n``        SS      -95.3      222.7     269.5        489.3       89.3
``rst_n``        TT      -85.0      165.2     359.0        461.4       61.4
``rst_n``        FF      -76.7      137.3     407.4        442.4       42.4
``scan_in``      SS      22.1       257.1     152.1        454.9       54.9
``scan_in``      TT      -11.3      186.2     285.3        440.5       40.5
``scan_in``      FF      -31.8      150.7     362.4        429.0       29.0
===============  ======  =========  ========  ===========  ==========  ==================

Outputs, with the earliest and latest clock-to-output delay and the slacks of
an output captured 450 ps before the next edge:

===============  ======  ============  ==========  ===========  ==========
Group            Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``feat_tready``  SS      537.6         579.3       260.7        133.8
``feat_tready``  TT      384.1         407.5       347.1        80.1
``feat_tready``  FF      297.5         312.2       395.5        50.2
``flow_tdata``   SS      489.4         583.5       256.5        85.6
``flow_tdata``   TT      355.6         413.1       341.5        51.6
``flow_tdata``   FF      279.5         317.2       390.5        32.1
``flow_tuser``   SS      501.6         531.6       308.4        97.8
``flow_tuser``   TT      362.7         380.6       374.1        58.6
``flow_tuser``   FF      284.1         295.7       412.0        36.8
``flow_tlast``   SS      492.2         523.7       316.3        88.4
``flow_tlast``   TT      357.5         375.8       378.8        53.5
``flow_tlast``   FF      281.0         292.8       414.9        33.6
``flow_tvalid``  SS      494.5         527.4       312.6        90.7
``flow_tvalid``  TT      358.9         378.3       376.4        54.9
``flow_tvalid``  FF      282.0         294.5       413.2        34.6
``scan_out``     SS      515.4         803.3       36.7         111.6
``scan_out``     TT      371.0         557.3       197.4        67.0
``scan_out``     FF      288.8         423.7       284.0        41.4
===============  ======  ============  ==========  ===========  ==========

The slacks show that the budgets are met with the model's own insertion. An
input arrives at the pin 400 ps after the clock reaches the registers, that is
at the latest insertion plus 400 ps for setup and at the earliest insertion
plus 400 ps for hold. An output is captured 450 ps before the next edge at the
registers, that is at the earliest insertion plus 1,000 ps less 450 ps for
setup and, with the budget's minimum of 0 ps, at the latest insertion for
hold. The 30 ps and 8 ps of uncertainty are taken off each check. Every check
is met, setup at SS and hold at SS and FF. An input that changes as early as
the clock edge itself (the budget's minimum of 0 ps) still meets hold, by
19.6 ps at FF on ``feat_tdata``, the least of the groups.

The shift models time the scan ports against the tester budgets, with inputs
4 ns after the clock, outputs captured 4 ns before the next edge at 10 ns, and
the same 30 ps and 8 ps of uncertainty. The figures below come from the shift
models of the 1.0 GHz grade in run 42, in the same conditions as the tables above:

===============  ======  =========  ========  ===========  ==========  ==================
Input            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``scan_en``      SS      1005.7     218.7     4568.5       4093.3      93.3
``scan_en``      TT      653.6      173.4     5020.4       4053.3      53.3
``scan_en``      FF      466.3      150.1     5264.3       4029.6      29.6
``scan_in``      SS      22.1       257.1     5552.1       4054.9      54.9
``scan_in``      TT      -11.3      186.2     5685.3       4040.5      40.5
``scan_in``      FF      -31.8      150.7     5762.4       4029.0      29.0
===============  ======  =========  ========  ===========  ==========  ==================

===============  ======  ============  ==========  ===========  ==========
Output           Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``scan_out``     SS      515.4         803.3       5486.7       111.6
``scan_out``     TT      371.0         557.3       5647.4       67.0
``scan_out``     FF      288.8         423.7       5734.0       41.4
===============  ======  ============  ==========  ===========  ==========

The requirements of ``scan_in`` and ``scan_out`` equal those of the functional
models, because a model's arcs do not depend on the period. ``scan_en`` drives
every scan flop and clock gate through a buffer tree, and needs 1.01 ns of
setup at SS, more than a functional period. It is therefore timed at the shift
clock only. It meets hold when it changes at the budget's minimum of 0 ps, by
93.3 ps at SS and 29.6 ps at FF. On the layout of release 1.0,
which the flow had repaired with ``scan_en`` held high in the shift mode, it
missed hold by 65.6 ps at SS by sign-off's timing (run 19).

The 1.2 GHz grade's functional models, in the same conditions, with the
budgets counted against 833 ps. ``flow_tready`` meets setup by 32.7 ps at SS,
the least of the groups, since the egress's skid register leaves it one
multiplexer into 37 flops (run 31); before that change it missed by 66 ps on
release 1.2's layout (run 26). Its shift models equal the 1.0 GHz grade's in
their budgets.

===============  ======  =========  ========  ===========  ==========  ==================
Group            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``feat_tdata``   SS      -49.6      209.8     77.7         485.0       85.0
``feat_tdata``   TT      -65.9      172.8     184.0        449.6       49.6
``feat_tdata``   FF      -69.2      152.5     237.8        428.9       28.9
``feat_tuser``   SS      -64.7      194.6     92.7         500.2       100.2
``feat_tuser``   TT      -69.2      163.8     187.3        458.6       58.6
``feat_tuser``   FF      -69.6      145.4     238.2        435.9       35.9
``feat_tlast``   SS      -65.7      192.8     93.7         502.0       102.0
``feat_tlast``   TT      -70.7      161.4     188.8        461.0       61.0
``feat_tlast``   FF      -71.0      143.8     239.5        437.6       37.5
``feat_tvalid``  SS      -41.4      202.5     69.4         492.3       92.3
``feat_tvalid``  TT      -54.8      164.5     173.0        458.0       58.0
``feat_tvalid``  FF      -59.4      143.3     228.0        438.1       38.1
``flow_tready``  SS      -4.7       196.4     32.7         498.4       98.4
``flow_tready``  TT      -33.5      159.2     151.6        463.2       63.2
``flow_tready``  FF      -45.3      140.8     213.9        440.6       40.6
``rst_n``        SS      -88.9      197.6     116.9        497.3       97.3
``rst_n``        TT      -88.2      163.1     206.3        459.3       59.3
``rst_n``        FF      -87.4      141.8     255.9        439.6       39.6
``scan_in``      SS      -20.1      221.6     48.1         473.2       73.2
``scan_in``      TT      -35.5      164.0     153.6        458.5       58.5
``scan_in``      FF      -44.6      137.7     213.1        443.7       43.7
===============  ======  =========  ========  ===========  ==========  ==================

===============  ======  ============  ==========  ===========  ==========
Group            Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``feat_tready``  SS      527.5         572.7       83.1         144.5
``feat_tready``  TT      384.4         410.1       173.3        91.5
``feat_tready``  FF      302.2         318.3       224.1        59.7
``flow_tdata``   SS      469.9         583.5       72.3         86.9
``flow_tdata``   TT      345.1         413.9       169.6        52.2
``flow_tdata``   FF      274.4         319.6       222.7        32.0
``flow_tuser``   SS      469.3         502.8       153.0        86.4
``flow_tuser``   TT      344.6         364.8       218.6        51.7
``flow_tuser``   FF      274.0         287.2       255.1        31.5
``flow_tlast``   SS      467.8         501.4       154.4        84.8
``flow_tlast``   TT      343.8         364.1       219.4        50.9
``flow_tlast``   FF      273.6         286.9       255.4        31.1
``flow_tvalid``  SS      472.1         502.1       153.7        89.1
``flow_tvalid``  TT      345.6         365.1       218.3        52.7
``flow_tvalid``  FF      274.2         287.6       254.8        31.8
``scan_out``     SS      515.1         609.7       46.2         132.1
``scan_out``     TT      373.1         444.2       139.3        80.2
``scan_out``     FF      292.1         349.6       192.7        49.6
===============  ======  ============  ==========  ===========  ==========

Views
-----

``make views`` writes the hand-off views into ``build/views/LEVEL/`` from the layout
of the grade's packet ECO (``build/LEVEL_packet/``), which is the layout that
is handed off, and then checks them with ``scripts/views_check.py`` and
``scripts/views_timing.py``, for the grade that ``LEVEL`` names
(``make views LEVEL=shimla_me_1200``). ``make views-reference`` writes the
views of the leakage recovery ECO's layout into
``build/views/LEVEL_eco/``, and ``make views VIEWS_SOURCE=build/LEVEL`` writes
the views of the layout before recovery. The leakage recovery swaps cells
between threshold voltages only, and the packet ECO changes only connections and
the wires of the nets that it touches, so the three layouts have the same
outline, pins and placement.

=======================================================  ===================================================
File                                                     Content
=======================================================  ===================================================
``shimla_me.gds``                                        the layout, a copy of its GDS, with the kit's
                                                         cells as instances and the memories as empty cells
``shimla_me.lef``                                        the abstract: size, signal pins, the M7 supply
                                                         straps as VDD and VSS pins, M1 to M7 closed
``shimla_me_func_SS.lib`` and five more                  the timing models, one for each mode and corner
                                                         (see below)
``shimla_me.v``                                          the final netlist, with scan, without fill, taps
                                                         and decap
``shimla_me_SS.spef``, ``_TT.spef``, ``_FF.spef``        parasitics of the final layout
``shimla_me_func.sdc``, ``shimla_me_shift.sdc``          the constraints of the two modes
``shimla_me.pins``                                       the pin order, a copy of ``flow/shimla_me.pins``
=======================================================  ===================================================

The files of the 1.2 GHz grade are named ``shimla_me_1200.gds`` and so on.
The six Liberty models of either grade share the cell name ``shimla_me``, and
each library is named after its file (``shimla_me_shift_SS``,
``shimla_me_1200_shift_SS`` and so on). The SoC times each
mode with that mode's models and SDC.

==========================  =====  ==================  ==========================================
Model                       Mode   Corner              What it times
==========================  =====  ==================  ==========================================
``shimla_me_func_SS.lib``   func   SS (0.63 V, 100 C)  the streams and ``rst_n`` against the
                                                       grade's budgets, with ``scan_en`` held low
                                                       and given no arc
``shimla_me_func_TT.lib``   func   TT (0.7 V, 25 C)    as at SS
``shimla_me_func_FF.lib``   func   FF (0.77 V, 0 C)    as at SS
``shimla_me_shift_SS.lib``  shift  SS (0.63 V, 100 C)  ``scan_en``, ``scan_in`` and ``scan_out``
                                                       against the 100 MHz tester budgets, and
                                                       the other ports with the same budgets
``shimla_me_shift_TT.lib``  shift  TT (0.7 V, 25 C)    as at SS
``shimla_me_shift_FF.lib``  shift  FF (0.77 V, 0 C)    as at SS
==========================  =====  ==================  ==========================================

Each Liberty model is written in a session that loads only its own corner's
libraries, because with several corners loaded every arc of the model takes
the slow corner's clock to output, which would hide hold misses at the top
level. Each model is written from its mode's constraints with the
``set_driving_cell`` line taken out, because the model would otherwise count
the input driver into every arc. The SoC's own driver is then timed at the
top level. The memories have typical views only, so
every arc through a memory is an estimate. The kit's extraction rules have a
single process corner, so the three SPEF files hold the same extraction. The
SDC files are the project's constraints as read on the final layout, so each
port budget is stated against the clock pin of a register at the mean clock
arrival, and they need no other script.

The views check holds the views to one another and to the outline. The GDS
must equal that of the layout it comes from, the LEF's size must equal the die
of the final DEF and of the frozen outline and lie within the limits' die area, every LEF pin must
stand at its frozen place, and the LEF, each Liberty model and the pin order
file must name exactly the netlist's ports, with the netlist's directions.
Each Liberty model must be at its corner's temperature and voltage and carry
its mode and corner in its library name, each SPEF must be of ``shimla_me``,
and each SDC must define ``clk`` at its mode's period. The functional SDC must
hold ``scan_en`` at 0, and the shift SDC must leave it free.

``scripts/views_timing.py`` reads all six models. Every pin of a group that a
mode times (the streams and ``rst_n`` in func, ``scan_en``, ``scan_in`` and
``scan_out`` in shift) must have its setup and hold arcs, or its earliest and
latest clock-to-output arcs, and ``scan_en`` must have no arc in a functional
model. Each group that has arcs is then held to its mode's budgets, setup at
SS and hold at SS and FF, as the tables above show.
