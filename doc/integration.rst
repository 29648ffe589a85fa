SHIMLA-ME integration notes
===========================

SHIMLA-ME is delivered as a hard macro for the SoC floorplan, where it sits
between the feature extractor (north) and the frame interpolator (south). Two
copies are placed, one for forward and one for backward flow. This page gives
what the top level needs to place, connect, supply and time the macro. Every
figure comes from run 25 in ``runs/`` (release 1.2) unless another run is
named, and the views are those
that ``make views`` builds from the layout of the leakage recovery ECO.

Data sheet
----------

=======================================  ================================================  ============================
Item                                     Value                                             Source, run 25
=======================================  ================================================  ============================
outline                                  312.12 um x 78.03 um (24,354.7 um2), 4:1,         views check, LEF against
                                         long edges north and south                        ``flow/shimla_me.outline``
pins                                     feature stream north (M5), flow stream south      views check
                                         (M5), clock, reset and scan west (M4)
supply pins                              VDD and VSS straps on M7, 0.544 um wide,          LEF
                                         5.4 um pitch for each rail, full height
M8 pitch that the 1% drop rests on       at most 18 um for each rail                       sign-off ir
static drop of the macro's own grid      0.88% VDD, 0.88% VSS (limit 1% per rail)                        sign-off ir
clock insertion, SS (0.63 V, 100 C)      314 to 384 ps                                          Liberty model
clock insertion, TT (0.7 V, 25 C)        229 to 285 ps                                          Liberty model
clock insertion, FF (0.77 V, 0 C)        182 to 234 ps                                          Liberty model
Vt shares before recovery                RVT 80.9%, LVT 19.0%, SLVT 0.0% of 41,971 cells   Vt share report
Vt shares after recovery (handed off)    RVT 94.7%, LVT 5.2%, SLVT 0.0%                    Vt share report
leakage at TT, 25 C, standard cells      11.6 uW before, 8.1 uW after recovery             Vt share report
leakage at TT, 25 C, decap               0.28 uW (28,220 cells, 67.1 pF)                   decap report, estimate
leakage at TT, 25 C, memories            1,289 uW                                          Vt share report, estimate
standard cells on the workload at TT     16.03 mW before, 15.91 mW after recovery          sign-off power, ``power_mw``
                                                                                           less ``macro_power_mw``
memories on the workload at TT           28.43 mW, 2.84 mW each, read or idle              sign-off power, Liberty
                                                                                           model, estimate
memories' allowance in the IR analysis   34.0 mW (4 mW for each 256 x 64, 2 mW for         requirements, for the IR
                                         each 128 x 64 memory)                             analysis only
spare cells                              243 in 9 groups, 28.3 um2 (design plan, Spare     ``flow/spares.tcl``
                                         cells)
=======================================  ================================================  ============================

The clock insertion is the range of the model's clock tree paths from ``clk``
to the registers, at a clock transition of 20 ps. The power of the macro on
the workload is the standard cells' figure plus the memories' Liberty figure,
44.3 mW after recovery. Sign-off's ``power_mw`` (78.3 mW) adds to these the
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

The views check of run 25 held the LEF to the outline. The LEF's size equals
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
and 0.88% on VSS, at the bottom weight memory (run 25). With the first grid
(M7 straps every 10.8 um) and a pitch of 36 um the block dropped 4.10% on VDD
and 4.29% on VSS (run 07), so the SoC's M8 pitch over the macro is a condition
of its use. The SoC's grid above the M7 pins must stay within the
other 1%.

Decap fills 60% of the free sites inside the macro: 28,220 cells of the kit's
RVT decap, 67.1 pF in all, with 0.28 uW of leakage at TT, 25 C (run 25). The
rest of the free sites carries fill.

Clock and reset
---------------

``clk`` enters on the west edge and drives one balanced tree inside the macro.
The ten memories' clock pins hang on the register tree. The top level sees a
single clock pin with the insertion delay that the timing views state (see the
data sheet). Routed, the tree reaches its 8,642 sinks at SS between 357 and
400 ps by the project's clock report, the mean arrival at the port registers
is 380.0 ps, and the 177 port registers lie within -5.9 and +5.9 ps of it
(run 25). The clock report reads the late arrival at each register, with the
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
model of run 25 states at a clock and data transition of 20 ps and a load of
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
``feat_tdata``   SS      -94.1      241.8     279.9        464.0       64.0
``feat_tdata``   TT      -91.1      183.7     375.9        437.5       37.5
``feat_tdata``   FF      -83.5      150.9     419.1        423.4       23.4
``feat_tuser``   SS      -115.7     234.4     301.5        471.4       71.4
``feat_tuser``   TT      -93.5      180.0     378.3        441.2       41.2
``feat_tuser``   FF      -80.5      147.1     416.1        427.2       27.2
``feat_tlast``   SS      -116.9     222.6     302.6        483.3       83.3
``feat_tlast``   TT      -95.0      169.9     379.9        451.3       51.3
``feat_tlast``   FF      -81.5      141.1     417.1        433.2       33.2
``feat_tvalid``  SS      -95.5      239.6     281.2        466.2       66.2
``feat_tvalid``  TT      -77.6      179.3     362.5        441.9       41.9
``feat_tvalid``  FF      -67.3      146.8     402.9        427.5       27.5
``flow_tready``  SS      87.5       197.4     98.3         508.4       108.4
``flow_tready``  TT      35.3       160.7     249.6        460.5       60.5
``flow_tready``  FF      10.8       141.1     324.9        433.2       33.2
``rst_n``        SS      -104.6     221.6     290.3        484.2       84.2
``rst_n``        TT      -89.1      164.8     374.0        456.4       56.4
``rst_n``        FF      -80.2      132.7     415.8        441.6       41.6
``scan_in``      SS      -32.7      278.7     218.5        427.2       27.2
``scan_in``      TT      -31.9      196.1     316.7        425.1       25.1
``scan_in``      FF      -25.4      154.8     361.0        419.5       19.5
===============  ======  =========  ========  ===========  ==========  ==================

Outputs, with the earliest and latest clock-to-output delay and the slacks of
an output captured 450 ps before the next edge:

===============  ======  ============  ==========  ===========  ==========
Group            Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``feat_tready``  SS      524.9         564.4       269.4        132.6
``feat_tready``  TT      372.8         395.0       354.2        79.6
``feat_tready``  FF      286.1         300.5       401.8        43.7
``flow_tdata``   SS      483.1         594.9       239.0        90.9
``flow_tdata``   TT      350.2         419.3       329.9        57.0
``flow_tdata``   FF      274.2         320.7       381.6        31.8
``flow_tuser``   SS      472.7         499.4       334.4        80.5
``flow_tuser``   TT      342.0         358.0       391.3        48.8
``flow_tuser``   FF      267.5         278.0       424.3        25.2
``flow_tlast``   SS      483.4         514.6       319.2        91.2
``flow_tlast``   TT      350.5         369.6       379.6        57.4
``flow_tlast``   FF      275.1         287.7       414.6        32.7
``flow_tvalid``  SS      494.7         530.2       303.6        102.5
``flow_tvalid``  TT      358.5         379.7       369.6        65.3
``flow_tvalid``  FF      281.2         294.7       407.6        38.9
``scan_out``     SS      487.7         778.1       55.8         95.5
``scan_out``     TT      352.1         537.9       211.3        59.0
``scan_out``     FF      275.2         408.8       293.5        32.9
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
27.2 ps at SS and 19.5 ps at FF on ``scan_in``, the least of the groups.

The shift models time the scan ports against the tester budgets, with inputs
4 ns after the clock, outputs captured 4 ns before the next edge at 10 ns, and
the same 30 ps and 8 ps of uncertainty. The figures below come from the shift
models of run 25, in the same conditions as the tables above:

===============  ======  =========  ========  ===========  ==========  ==================
Input            Corner  Setup, ps  Hold, ps  Setup slack  Hold slack  Hold slack at 0 ps
===============  ======  =========  ========  ===========  ==========  ==================
``scan_en``      SS      928.9      216.7     4656.9       4089.2      89.2
``scan_en``      TT      615.9      161.3     5068.9       4060.0      59.9
``scan_en``      FF      444.8      138.8     5290.9       4035.4      35.4
``scan_in``      SS      -32.7      278.7     5618.5       4027.2      27.2
``scan_in``      TT      -31.9      196.1     5716.7       4025.1      25.1
``scan_in``      FF      -25.4      154.8     5761.0       4019.5      19.5
===============  ======  =========  ========  ===========  ==========  ==================

===============  ======  ============  ==========  ===========  ==========
Output           Corner  Earliest, ps  Latest, ps  Setup slack  Hold slack
===============  ======  ============  ==========  ===========  ==========
``scan_out``     SS      487.7         778.1       5505.8       95.5
``scan_out``     TT      352.1         537.9       5661.3       59.0
``scan_out``     FF      275.2         408.8       5743.5       32.9
===============  ======  ============  ==========  ===========  ==========

The requirements of ``scan_in`` and ``scan_out`` equal those of the functional
models, because a model's arcs do not depend on the period. ``scan_en`` drives
every scan flop and clock gate through a buffer tree, and needs 0.93 ns of
setup at SS, nearly a functional period. It is therefore timed at the shift
clock only. It meets hold when it changes at the budget's minimum of 0 ps, by
89.2 ps at SS and 35.4 ps at FF. On the layout of release 1.0,
which the flow had repaired with ``scan_en`` held high in the shift mode, it
missed hold by 65.6 ps at SS by sign-off's timing (run 19).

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
