SHIMLA-ME integration notes
===========================

SHIMLA-ME is delivered as a hard macro for the SoC floorplan, where it sits
between the feature extractor (north) and the frame interpolator (south). Two
copies are placed, one for forward and one for backward flow. This page gives
what the top level needs to place, connect, supply and time the macro. Every
figure comes from run 17 in ``runs/`` (release 1.0) unless another run is
named, and the views are those
that ``make views`` builds from the layout of the leakage recovery ECO.

Data sheet
----------

=======================================  ================================================  ============================
Item                                     Value                                             Source, run 17
=======================================  ================================================  ============================
outline                                  312.12 um x 78.03 um (24,354.7 um2), 4:1,         views check, LEF against
                                         long edges north and south                        ``flow/shimla_me.outline``
pins                                     feature stream north (M5), flow stream south      views check
                                         (M5), clock, reset and scan west (M4)
supply pins                              VDD and VSS straps on M7, 0.544 um wide,          LEF
                                         5.4 um pitch for each rail, full height
M8 pitch that the 1% drop rests on       at most 18 um for each rail                       sign-off ir
static drop of the macro's own grid      0.88% VDD, 0.89% VSS (limit 1% per rail)          sign-off ir
clock insertion, SS (0.63 V, 100 C)      270 to 327 ps                                     Liberty model
clock insertion, TT (0.7 V, 25 C)        207 to 255 ps                                     Liberty model
clock insertion, FF (0.77 V, 0 C)        171 to 214 ps                                     Liberty model
Vt shares before recovery                RVT 84.4%, LVT 7.8%, SLVT 7.8% of 43,351 cells    Vt share report
Vt shares after recovery (handed off)    RVT 94.7%, LVT 3.6%, SLVT 1.7%                    Vt share report
leakage at TT, 25 C, standard cells      33.2 uW before, 14.7 uW after recovery            Vt share report
leakage at TT, 25 C, decap               0.27 uW (28,876 cells, 63.7 pF)                   decap report, estimate
leakage at TT, 25 C, memories            1,289 uW                                          Vt share report, estimate
power on the workload at TT              81.9 mW before, 81.7 mW after recovery            sign-off power, estimate
=======================================  ================================================  ============================

The clock insertion is the range of the model's clock tree paths from ``clk``
to the registers, at a clock transition of 20 ps. Three kinds of figure are
estimates. The memories have typical-only views, so their leakage, their
power, their share of the IR drop (4 mW for each 256 x 64 and 2 mW for each
128 x 64 memory, as the requirements count) and every timing arc through a
memory are estimates. The decap figures come from a simulation of the kit's
transistor netlists without layout parasitics. The power figure rests on the
memories' power as well.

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

The views check of run 17 held the LEF to the outline. The LEF's size equals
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
core's south edge (M8 at y = 19.06, 37.06, 55.06 and 73.06 um), and it gives 0.88% on VDD
and 0.89% on VSS, at the bottom weight memory (run 17). With the first grid
(M7 straps every 10.8 um) and a pitch of 36 um the block dropped 4.10% on VDD
and 4.29% on VSS (run 07), so the SoC's M8 pitch over the macro is a condition
of its use. The SoC's grid above the M7 pins must stay within the
other 1%.

Decap fills 60% of the free sites inside the macro: 28,876 cells of the kit's
RVT decap, 63.7 pF in all, with 0.27 uW of leakage at TT, 25 C (run 17). The
rest of the free sites carries fill.

Clock and reset
---------------

``clk`` enters on the west edge and drives one balanced tree inside the macro.
The ten memories' clock pins hang on the register tree. The top level sees a
single clock pin with the insertion delay that the timing views state (see the
data sheet). Routed, the tree reaches its 10,033 sinks at SS between 311 and
338 ps by the project's clock report, the mean arrival at the port registers
is 325 ps, and the 177 port registers lie within -13.5 and +10.4 ps of it
(run 17). The clock report reads the late arrival at each register, with the
5% late derate of the constraints, so its range lies above the model's, whose
earliest end carries the early derate.

``rst_n`` is synchronous and active low. It must meet the same 400 ps input
budget as the streams, and it is registered at the west edge before it fans
out, so no special routing is needed. The block is in reset two edges after
``rst_n`` is sampled low, and accepts its first beat three edges after it is
sampled high (interface specification, Reset).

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
model of run 17 states at a clock and data transition of 20 ps and a load of
5 fF: the setup and hold requirement of an input group against the rising edge
at the ``clk`` pin, and the earliest and latest clock-to-output delay of an
output group. The tables were produced by ``scripts/views_timing.py``, which
``make views`` runs, and are copied here from its output. A negative setup
requirement means that an input may change after the edge at the ``clk`` pin,
because the clock reaches the registers some 170 to 330 ps later.

Inputs, with the setup and hold requirement at the ``clk`` pin and the slacks
of an input 400 ps after the clock and of one at the budget's minimum of 0 ps:

===============  ======  =========  ========  ===========  ==========  ==================
Group            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``feat_tdata``   SS      -40.6      192.1     284.0        470.3       70.3
``feat_tdata``   TT      -56.5      159.8     371.5        439.0       39.0
``feat_tdata``   FF      -61.2      139.1     417.2        424.2       24.2
``feat_tuser``   SS      -62.5      188.8     306.0        473.6       73.6
``feat_tuser``   TT      -67.6      156.2     382.5        442.7       42.7
``feat_tuser``   FF      -67.5      135.0     423.5        428.3       28.3
``feat_tlast``   SS      -71.7      169.5     315.2        492.9       92.9
``feat_tlast``   TT      -75.2      145.0     390.1        453.8       53.8
``feat_tlast``   FF      -75.4      127.9     431.4        435.4       35.4
``feat_tvalid``  SS      -35.6      176.1     279.1        486.2       86.2
``feat_tvalid``  TT      -48.6      147.6     363.6        451.3       51.3
``feat_tvalid``  FF      -55.8      128.3     411.8        434.9       34.9
``flow_tready``  SS      94.3       155.4     149.2        506.9       106.9
``flow_tready``  TT      34.5       137.7     280.4        461.1       61.1
``flow_tready``  FF      5.0        125.5     351.0        437.8       37.8
``rst_n``        SS      -65.7      178.5     309.2        483.9       83.9
``rst_n``        TT      -74.7      146.0     389.7        452.9       52.9
``rst_n``        FF      -75.0      129.1     431.0        434.2       34.2
``scan_in``      SS      -50.8      174.5     294.3        487.9       87.9
``scan_in``      TT      -63.9      146.0     378.9        452.9       52.9
``scan_in``      FF      -68.6      132.6     424.6        430.7       30.7
===============  ======  =========  ========  ===========  ==========  ==================

Outputs, with the earliest and latest clock-to-output delay and the slacks of
an output captured 450 ps before the next edge:

===============  ======  ============  ==========  ===========  ==========
Group            Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``feat_tready``  SS      459.8         495.6       294.7        125.3
``feat_tready``  TT      337.0         356.3       370.5        73.9
``feat_tready``  FF      265.9         277.8       413.4        43.9
``flow_tdata``   SS      425.4         524.7       265.7        90.9
``flow_tdata``   TT      317.1         378.5       348.4        54.1
``flow_tdata``   FF      254.7         295.3       396.0        32.7
``flow_tuser``   SS      424.7         455.2       335.2        90.2
``flow_tuser``   TT      316.6         335.2       391.6        53.6
``flow_tuser``   FF      254.3         266.8       424.5        32.3
``flow_tlast``   SS      426.7         457.5       332.9        92.2
``flow_tlast``   TT      318.0         336.6       390.2        55.0
``flow_tlast``   FF      255.3         267.7       423.5        33.3
``flow_tvalid``  SS      497.7         525.8       264.6        163.2
``flow_tvalid``  TT      362.4         380.6       346.2        99.3
``flow_tvalid``  FF      284.7         297.7       393.6        62.7
``scan_out``     SS      440.8         500.8       289.6        106.3
``scan_out``     TT      325.0         362.2       364.7        62.0
``scan_out``     FF      258.3         284.2       407.1        36.3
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
70.3 ps at SS and 24.2 ps at FF on ``feat_tdata``.

The shift models time the scan ports against the tester budgets, with inputs
4 ns after the clock, outputs captured 4 ns before the next edge at 10 ns, and
the same 30 ps and 8 ps of uncertainty. The figures below come from the shift
models built from the layout of release 1.0 (run 17), in the same conditions
as the tables above:

=============  ======  ==========  ========  ===========  ==========  ==================
Input          Corner  Setup, ps   Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
=============  ======  ==========  ========  ===========  ==========  ==================
``scan_en``    SS      1622.3      331.9     4021.2       3930.5      -69.5
``scan_en``    TT      1051.0      249.6     4664.0       3949.3      -50.7
``scan_en``    FF      745.0       206.7     5011.0       3956.6      -43.4
``scan_in``    SS      -50.8       174.5     5694.3       4087.9      87.9
``scan_in``    TT      -63.9       146.0     5778.8       4052.9      52.9
``scan_in``    FF      -68.6       132.6     5824.6       4030.7      30.7
=============  ======  ==========  ========  ===========  ==========  ==================

=============  ======  ============  ==========  ===========  ==========
Output         Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
=============  ======  ============  ==========  ===========  ==========
``scan_out``   SS      440.8         500.8       5739.6       106.3
``scan_out``   TT      325.0         362.2       5814.7       62.0
``scan_out``   FF      258.3         284.2       5857.1       36.3
=============  ======  ============  ==========  ===========  ==========

The requirements of ``scan_in`` and ``scan_out`` equal those of the functional
models, because a model's arcs do not depend on the period. ``scan_en`` drives
10,023 scan flops and 138 clock gates through a tree of 436 buffers and
inverters, and needs 1.6 ns of setup at SS, which is longer than a functional
period. It is therefore timed at the shift clock only.

``scan_en`` misses hold when it changes at the budget's minimum of 0 ps, by
69.5 ps at SS and 43.4 ps at FF. Two scan flops of layer 2
(``window_left[0][16]`` and ``window_center[0][16]``) take their enable from
the port's own net, ahead of the tree, and the layout of release 1.0 was
repaired for hold with ``scan_en`` held high in the shift mode, so these paths
were never repaired. This miss is open, and ``scripts/views_timing.py`` fails
on it.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the layout
of the leakage recovery ECO (``build/shimla_me_eco/``), which is the layout that
is handed off, and then checks them with ``scripts/views_check.py`` and
``scripts/views_timing.py``. ``make views VIEWS_SOURCE=build/shimla_me`` writes
the same views from the layout before recovery. The ECO swaps cells between
threshold voltages only, so both layouts have the same outline, pins,
placement and wires.

=======================================================  ===================================================
File                                                     Content
=======================================================  ===================================================
``shimla_me.gds``                                        the layout, a copy of the ECO's GDS, with the kit's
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

The six Liberty models share the cell name ``shimla_me``, and each library
is named after its file (``shimla_me_shift_SS`` and so on). The SoC times each
mode with that mode's models and SDC.

==========================  =====  ==================  ==========================================
Model                       Mode   Corner              What it times
==========================  =====  ==================  ==========================================
``shimla_me_func_SS.lib``   func   SS (0.63 V, 100 C)  the streams and ``rst_n`` against the
                                                       1 GHz budgets, with ``scan_en`` held low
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
must equal the ECO's, the LEF's size must equal the die of the final DEF and
of the frozen outline and lie within the limits' die area, every LEF pin must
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
