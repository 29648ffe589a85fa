SHIMLA-ME integration notes
===========================

SHIMLA-ME is delivered as a hard macro for the SoC floorplan, where it sits
between the feature extractor (north) and the frame interpolator (south). Two
copies are placed, one for forward and one for backward flow. This page gives
what the top level needs to place, connect, supply and time the macro. Every
figure comes from run 32 in ``runs/`` (release 1.3) unless another run is
named, and the views behind them are those that ``make views`` built in that
run from the layout of each grade's leakage recovery ECO. Release 1.4 hands off
each grade's packet ECO, a metal-only change of that layout (Packet ECO).
Release 1.5 adds a four-lane derivative in a strip of its own (Four-lane
derivative), whose figures name their runs.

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
drops its open packet when ``rst_n`` resets the block. It
shares target 0 with the three shifts, so every configuration beat of target 0
writes it too. The next revision must set bit 24 in each such beat, including
the reload after every reset. Like the shifts, the field governs every vector
of a beat after the configuration beat that writes it.

The change is metal-only at both grades. The ECO keeps every cell's master and
place and the clock tree, and uses 12 of the 243 spare cells. Its flop joins
scan chain 4, which grows from 1,076 to 1,077 flops, so the chains hold 1,077
flops in five chains and 1,076 in three.

The handed-off views of both grades are now built from the packet ECO's
layouts (Views). A metal-only change keeps the abstract and the ports, so the
packet views' LEF must hold every statement of release 1.3's (only the order
of the pins follows the database that wrote it), and every port arc of their
Liberty models at SS, TT and FF in both modes must lie within 0.5 ps of
release 1.3's, with each pin's capacitance within 0.05 fF. ``make
views-compare`` checks both, and fails otherwise. The ECO routes its nets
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
``make views-compare``   builds the packet views and release 1.3's views of the leakage
                         recovery layout, and compares their LEF and Liberty port arcs
=======================  ==================================================================

Each target acts on the grade that ``LEVEL`` names (``make packet
LEVEL=shimla_me_1200``).

Port timing of the 1.2 GHz grade in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 lays the 1.2 GHz grade out again from its frozen netlist with a
new clock tree (design plan, Clock structure of the 1.2 GHz grade and the
derivative), and runs its leakage recovery and packet ECO again on the new
layout. The grade's earlier views are held by no SoC, so from release 1.6 its
packet views are compared with the views of its own new leakage recovery
layout, within 0.5 ps and 0.05 fF as above, and no longer with release
1.3's. Its LEF equals release 1.5's byte for byte, and the 1.0 GHz grade's
layouts and views are those of release 1.5.

The port arcs moved as below between release 1.5's packet views and release
1.6's, in the functional mode. An input gives its setup time at SS and its
hold time at FF, and an output its latest clock-to-output at SS and its
earliest at FF, in ps against the clock pin. The slacks are those of the port
budgets (400 ps in, 450 ps out) against the model's own clock insertion,
which now spans 208.6 to 316.1 ps at SS (231.1 to 316.0 ps in release 1.5)
and 127.3 to 177.7 ps at FF (140.3 to 196.9 ps). The shift mode moved alike.

===============  ======  ==========================  ===============  ===========================  ==============
Port             Kind    SS, setup or latest output  Setup slack, SS  FF, hold or earliest output  Hold slack, FF
===============  ======  ==========================  ===============  ===========================  ==============
``feat_tdata``   input   -5.7 to -12.4               92.7 to 99.3     115.9 to 113.0               416.4 to 406.3
``feat_tuser``   input   -20.3 to 0.6                107.3 to 86.2    106.1 to 99.7                426.2 to 419.6
``feat_tlast``   input   -15.4 to -6.5               102.4 to 93.3    96.8 to 90.8                 435.5 to 428.5
``feat_tvalid``  input   -15.1 to 22.5               102.0 to 64.4    101.9 to 87.2                430.4 to 432.0
``feat_tready``  output  554.3 to 556.8              29.8 to 4.8      286.7 to 283.6               81.8 to 97.9
``flow_tdata``   output  520.9 to 505.5              63.2 to 56.2     230.7 to 220.2               25.9 to 34.5
``flow_tuser``   output  435.6 to 431.3              148.5 to 130.4   229.3 to 222.0               24.4 to 36.3
``flow_tlast``   output  431.3 to 429.5              152.8 to 132.1   227.9 to 222.1               23.1 to 36.4
``flow_tvalid``  output  439.7 to 432.3              144.4 to 129.3   230.2 to 222.3               25.4 to 36.6
``flow_tready``  input   84.8 to 58.6                2.2 to 28.3      106.9 to 91.1                425.4 to 428.2
``rst_n``        input   -15.8 to -49.9              102.8 to 136.8   96.9 to 102.5                435.4 to 416.7
``scan_in``      input   14.9 to 56.4                72.1 to 30.4     114.2 to 108.5               418.1 to 410.7
``scan_out``     output  561.0 to 548.4              23.1 to 13.3     239.1 to 235.1               34.3 to 49.4
===============  ======  ==========================  ===============  ===========================  ==============

Every port keeps its budget. ``flow_tready`` gains 26.1 ps of setup slack,
since its registers now stand at the mean arrival, and ``feat_tready`` keeps
4.8 ps at SS.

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

The four-lane derivative's column gives the figures of its final layout from
release 1.5's release run (run 38), whose record was made on a build of
commit 518da27 with the same build inputs. Its
clock report reads an insertion of 267.6 to 314.5 ps at SS over 7,351 sinks.
Its LEF is held to ``flow/shimla_me_4lane.outline``, and its M7 straps are
those whose crossings its sign-off configurations list as feed points.

=======================================  ===========================  =============================  ================================  ==========================
Item                                     1.0 GHz (``shimla_me``)      1.2 GHz (``shimla_me_1200``)   4 lanes (``shimla_me_4lane``),    Source, runs 32 and 34
                                                                                                     final layout, run 38
=======================================  ===========================  =============================  ================================  ==========================
outline                                  312.12 um x 78.03 um         the same                       267.84 um x 66.96 um              views check, LEF against
                                         (24,354.7 um2), 4:1, long                                   (17,934.6 um2), 4:1, long         ``flow/shimla_me.outline``
                                         edges north and south                                       edges north and south
pins                                     feature stream north (M5),   the same                       the same edges and layers, at     views check, LEF compare
                                         flow stream south (M5),                                     other places (Four-lane
                                         clock, reset and scan west                                  derivative)
                                         (M4)
supply pins                              VDD and VSS straps on M7,    the same                       VDD and VSS straps on M7,         LEF compare
                                         0.544 um wide, 5.4 um                                       5.4 um pitch
                                         pitch, full height
M8 pitch that the 1% drop rests on       at most 18 um a rail         the same                       at most 18 um a rail              sign-off ir
static drop of the macro's own grid      0.72% (limit 1% a rail)      0.86%                          0.749% on VSS and 0.685% on       sign-off ir
                                                                                                     VDD (limit 1% a rail)
clock insertion, SS (0.63 V, 100 C)      272 to 344 ps                231 to 316 ps                  234 to 310 ps                     Liberty model
clock insertion, TT (0.7 V, 25 C)        206 to 260 ps                173 to 240 ps                  176 to 231 ps                     Liberty model
clock insertion, FF (0.77 V, 0 C)        168 to 214 ps                140 to 197 ps                  142 to 186 ps                     Liberty model
standard cells                           41,918                       42,570                         33,021                            Vt share report
Vt shares before recovery                RVT 87.2%, LVT 12.8%,        RVT 72.5%, LVT 27.4%,          RVT 82.7%, LVT 17.3%,             Vt share report
                                         SLVT 0.0%                    SLVT 0.0%                      SLVT 0.0%
Vt shares after recovery (handed off)    RVT 95.7%, LVT 4.3%,         RVT 87.4%, LVT 12.6%,          RVT 95.3%, LVT 4.7%,              Vt share report
                                         SLVT 0.0%                    SLVT 0.0%                      SLVT 0.0%
leakage at TT, 25 C, standard cells      10.2 uW before, 7.9 uW       14.4 uW before, 10.3 uW        9.3 uW before, 6.7 uW after       Vt share report
                                         after recovery               after recovery                 recovery
leakage at TT, 25 C, decap               0.28 uW (27,971 cells,       0.28 uW (28,035 cells,         0.195 uW (21,571 cells,           decap report, estimate
                                         67.0 pF)                     66.3 pF)                       46.5 pF)
leakage at TT, 25 C, memories            1,289 uW                     1,289 uW                       902.3 uW                          Vt share report, estimate
standard cells on the workload at TT     15.58 mW before, 15.51 mW    19.10 mW before, 18.93 mW      11.09 mW before recovery          sign-off power, ``power_mw``
                                         after recovery, 15.51 mW     after recovery, 18.94 mW       against 11.0 mW, 10.988 mW        less ``macro_power_mw``
                                         with the packet ECO          with the packet ECO            after recovery (handed off)
memories on the workload at TT           28.4 mW, 2.84 mW each        33.9 mW, 3.39 mW each          19.86 mW, 2.84 mW each            sign-off power, Liberty
                                                                                                                                       model, estimate
memories' allowance in the IR analysis   34.0 mW (4 and 2 mW a        40.8 mW (4.8 and 2.4 mW a      24.0 mW (4 and 2 mW a             limits, for the IR
                                         memory)                      memory)                        memory)                           analysis only
spare cells                              243 in 9 groups, 28.3 um2    the same                       189 in 7 groups                   ``flow/spares.tcl``
spare cells used by the packet ECO       12 of 243, all RVT           the same                       no packet ECO                     ``eco/packet.tcl``, run 34
nets routed again by the packet ECO      24                           the same                       no packet ECO                     sign-off frozen, run 34
port arcs against release 1.3            within 0.37 ps               within 0.40 ps                 no earlier release                ``make views-compare``,
                                                                                                                                       run 34
=======================================  ===========================  =============================  ================================  ==========================

The clock insertion is the range of the model's clock tree paths from ``clk``
to the registers, at a clock transition of 20 ps. The power of the macro on
the workload is the standard cells' figure plus the memories' Liberty figure,
43.9 mW after recovery at 1.0 GHz and 52.8 mW at 1.2 GHz, and 30.85 mW after
recovery for the derivative. Sign-off's ``power_mw`` (77.9 and 93.6 mW, and
54.95 mW on the derivative's block) adds to these the
IR allowance of each memory, which is a figure for the drop analysis and not
a power, so it is not the macro's power. Three kinds of figure are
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
memory (run 32). The 1.2 GHz grade's analysis counts 19.1 mW of standard
cells, 33.9 mW of the memories' Liberty power and 4.8 mW for each 256 x 64
and 2.4 mW for each 128 x 64 memory (40.8 mW), against 15.5, 28.4 and 34.0 mW
at 1.0 GHz. The south weight memory has a grid of its own and the core's M5
stripes stand every 2.7 um, because release 1.2's grid read 1.05% on the
1.2 GHz grade's currents (run 28). With the first grid (M7 straps every
10.8 um) and a pitch of 36 um the block dropped 4.10% on VDD and 4.29% on VSS
(run 07), so the SoC's M8 pitch over the macro is a condition of its use for
either grade. At the 1.2 GHz grade's currents the worst of five offsets
sampled on release 1.2's netlist with this grid put the first strap at
y = 8.5 um and read 0.946% (run 28), still within the 1%. The SoC's grid above the M7 pins must stay within the other 1%.

Decap fills 60% of the free sites inside the macro: 27,971 cells of the kit's
RVT decap at 1.0 GHz and 28,035 at 1.2 GHz, about 67 pF in all, with 0.28 uW of
leakage at TT, 25 C (run 32). The
rest of the free sites carries fill.

Clock and reset
---------------

``clk`` enters on the west edge and drives one balanced tree inside the macro.
The ten memories' clock pins hang on the register tree. The top level sees a
single clock pin with the insertion delay that the timing views state (see the
data sheet). Routed, the tree reaches its 8,640 sinks at SS between 308 and
345 ps at 1.0 GHz and between 257 and 318 ps at 1.2 GHz by the project's
clock report, and the 173 port registers lie within -7.7 and +10.1 ps and
within -5.9 and +22.3 ps of the mean arrival (run 32). The clock report reads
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
model of the 1.0 GHz grade in run 32 states at a clock and data transition of 20 ps and a load of
5 fF: the setup and hold requirement of an input group against the rising edge
at the ``clk`` pin, and the earliest and latest clock-to-output delay of an
output group. The tables were produced by ``scripts/views_timing.py``, which
``make views`` runs, and are copied here from its output. A negative setup
requirement means that an input may change after the edge at the ``clk`` pin,
because the clock reaches the registers some 180 to 385 ps later.

Inputs, with the setup and hold requirement at the ``clk`` pin and the slacks
of an input 400 ps after the clock and of one at the budget's minimum of 0 ps:

===============  ======  =========  ========  ===========  ==========  ==================
Group            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``feat_tdata``   SS      -47.5      195.5     273.6        469.0       69.0
``feat_tdata``   TT      -62.2      161.3     372.2        437.1       37.1
``feat_tdata``   FF      -64.3      140.9     420.0        419.6       19.6
``feat_tuser``   SS      -51.7      177.7     277.8        486.8       86.8
``feat_tuser``   TT      -63.1      147.5     373.1        450.9       50.9
``feat_tuser``   FF      -63.0      130.8     418.7        429.7       29.7
``feat_tlast``   SS      -74.3      176.4     300.3        488.1       88.1
``feat_tlast``   TT      -74.3      146.7     384.3        451.6       51.7
``feat_tlast``   FF      -71.2      131.2     426.9        429.2       29.2
``feat_tvalid``  SS      -50.5      184.9     276.5        479.6       79.6
``feat_tvalid``  TT      -57.7      150.3     367.6        448.0       48.0
``feat_tvalid``  FF      -58.6      131.7     414.3        428.8       28.8
``flow_tready``  SS      101.0      143.0     125.1        521.6       121.6
``flow_tready``  TT      41.7       129.8     268.2        468.6       68.6
``flow_tready``  FF      12.3       122.2     343.4        438.2       38.2
``rst_n``        SS      -70.0      179.5     296.1        485.0       85.0
``rst_n``        TT      -76.6      147.0     386.6        451.4       51.4
``rst_n``        FF      -77.1      127.2     432.8        433.3       33.3
``scan_in``      SS      26.4       240.5     199.7        424.1       24.1
``scan_in``      TT      -1.2       174.8     311.2        423.6       23.6
``scan_in``      FF      -18.0      141.4     373.7        419.0       19.0
===============  ======  =========  ========  ===========  ==========  ==================

Outputs, with the earliest and latest clock-to-output delay and the slacks of
an output captured 450 ps before the next edge:

===============  ======  ============  ==========  ===========  ==========
Group            Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``feat_tready``  SS      620.6         672.0       120.5        268.6
``feat_tready``  TT      444.8         474.9       251.4        176.7
``feat_tready``  FF      345.0         364.1       324.3        122.7
``flow_tdata``   SS      434.9         541.3       251.2        82.9
``flow_tdata``   TT      321.3         387.0       339.4        53.3
``flow_tdata``   FF      256.4         299.7       388.8        34.0
``flow_tuser``   SS      445.3         477.3       315.3        93.4
``flow_tuser``   TT      327.9         347.8       378.5        59.8
``flow_tuser``   FF      261.3         274.5       414.0        39.0
``flow_tlast``   SS      435.2         467.7       324.9        83.2
``flow_tlast``   TT      321.9         341.9       384.4        53.9
``flow_tlast``   FF      257.3         270.5       417.9        35.0
``flow_tvalid``  SS      438.1         472.8       319.7        86.2
``flow_tvalid``  TT      323.9         345.0       381.4        55.8
``flow_tvalid``  FF      258.6         272.7       415.8        36.3
``scan_out``     SS      456.2         682.0       110.5        104.2
``scan_out``     TT      333.5         481.2       245.1        65.4
``scan_out``     FF      263.4         365.4       323.0        41.1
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
24.1 ps at SS and 19.0 ps at FF on ``scan_in``, the least of the groups.

The shift models time the scan ports against the tester budgets, with inputs
4 ns after the clock, outputs captured 4 ns before the next edge at 10 ns, and
the same 30 ps and 8 ps of uncertainty. The figures below come from the shift
models of the 1.0 GHz grade in run 32, in the same conditions as the tables above:

===============  ======  =========  ========  ===========  ==========  ==================
Input            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``scan_en``      SS      1379.2     156.9     4246.9       4107.6      107.6
``scan_en``      TT      913.5      137.9     4796.5       4060.4      60.4
``scan_en``      FF      663.7      124.8     5092.0       4035.7      35.7
``scan_in``      SS      26.4       240.5     5599.7       4024.1      24.1
``scan_in``      TT      -1.2       174.8     5711.2       4023.6      23.6
``scan_in``      FF      -18.0      141.4     5773.7       4019.0      19.0
===============  ======  =========  ========  ===========  ==========  ==================

===============  ======  ============  ==========  ===========  ==========
Output           Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``scan_out``     SS      456.2         682.0       5560.5       104.2
``scan_out``     TT      333.5         481.2       5695.1       65.4
``scan_out``     FF      263.4         365.4       5773.0       41.1
===============  ======  ============  ==========  ===========  ==========

The requirements of ``scan_in`` and ``scan_out`` equal those of the functional
models, because a model's arcs do not depend on the period. ``scan_en`` drives
every scan flop and clock gate through a buffer tree, and needs 1.38 ns of
setup at SS, more than a functional period. It is therefore timed at the shift
clock only. It meets hold when it changes at the budget's minimum of 0 ps, by
107.6 ps at SS and 35.7 ps at FF. On the layout of release 1.0,
which the flow had repaired with ``scan_en`` held high in the shift mode, it
missed hold by 65.6 ps at SS by sign-off's timing (run 19).

The 1.2 GHz grade's functional models, in the same conditions, with the
budgets counted against 833 ps. ``flow_tready`` meets setup by 2.2 ps at SS,
the least of the groups, since the egress's skid register leaves it one
multiplexer into 37 flops (run 31); before that change it missed by 66 ps on
release 1.2's layout (run 26). Its shift models equal the 1.0 GHz grade's in
their budgets.

===============  ======  =========  ========  ===========  ==========  ==================
Group            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``feat_tdata``   SS      -5.7       159.8     92.7         463.3       63.3
``feat_tdata``   TT      -31.4      131.6     194.2        433.8       33.8
``feat_tdata``   FF      -44.2      115.9     250.4        416.4       16.4
``feat_tuser``   SS      -20.3      141.7     107.3        481.4       81.4
``feat_tuser``   TT      -33.4      118.0     196.2        447.3       47.3
``feat_tuser``   FF      -37.2      106.1     243.4        426.2       26.2
``feat_tlast``   SS      -15.4      118.0     102.5        505.0       105.0
``feat_tlast``   TT      -32.4      103.9     195.2        461.4       61.4
``feat_tlast``   FF      -37.8      96.8      244.0        435.5       35.5
``feat_tvalid``  SS      -15.4      138.7     102.5        484.4       84.4
``feat_tvalid``  TT      -31.1      115.3     193.9        450.0       50.0
``feat_tvalid``  FF      -37.9      101.9     244.0        430.5       30.5
``flow_tready``  SS      84.8       153.6     2.2          469.5       69.5
``flow_tready``  TT      40.8       123.3     122.1        442.0       42.0
``flow_tready``  FF      19.6       106.9     186.6        425.4       25.4
``rst_n``        SS      -15.8      124.6     102.8        498.5       98.5
``rst_n``        TT      -36.6      107.2     199.5        458.1       58.1
``rst_n``        FF      -44.0      96.9      250.1        435.4       35.4
``scan_in``      SS      14.8       200.5     72.1         422.6       22.6
``scan_in``      TT      -6.9       142.8     169.8        422.5       22.5
``scan_in``      FF      -11.1      114.2     217.2        418.1       18.1
===============  ======  =========  ========  ===========  ==========  ==================

===============  ======  ============  ==========  ===========  ==========
Group            Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``feat_tready``  SS      505.3         554.3       29.8         181.3
``feat_tready``  TT      365.6         398.5       127.8        117.5
``feat_tready``  FF      286.7         310.7       182.6        81.8
``flow_tdata``   SS      409.3         520.9       63.2         85.3
``flow_tdata``   TT      295.5         364.5       161.8        47.4
``flow_tdata``   FF      230.7         276.6       216.7        25.9
``flow_tuser``   SS      405.5         435.5       148.5        81.5
``flow_tuser``   TT      293.2         310.4       215.9        45.1
``flow_tuser``   FF      229.3         240.4       252.9        24.4
``flow_tlast``   SS      405.8         431.2       152.8        81.8
``flow_tlast``   TT      292.4         308.2       218.1        44.3
``flow_tlast``   FF      227.9         238.6       254.7        23.1
``flow_tvalid``  SS      411.0         439.6       144.4        87.0
``flow_tvalid``  TT      295.7         313.0       213.3        47.6
``flow_tvalid``  FF      230.2         241.7       251.7        25.4
``scan_out``     SS      434.6         561.1       23.0         110.6
``scan_out``     TT      310.6         405.0       121.3        62.5
``scan_out``     FF      239.1         315.8       177.5        34.3
===============  ======  ============  ==========  ===========  ==========

Views
-----

``make views`` writes the hand-off views into ``build/views/LEVEL/`` from the layout
of the grade's packet ECO (``build/LEVEL_packet/``), which is the layout that
is handed off, and then checks them with ``scripts/views_check.py`` and
``scripts/views_timing.py``, for the grade that ``LEVEL`` names
(``make views LEVEL=shimla_me_1200``). ``make views-reference`` writes release
1.3's views of the leakage recovery ECO's layout into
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
