44 Release 1.8
==============

Release 1.8 changes the 1.2 GHz grade's packet ECO, whose views failed the
views compare in release 1.7 (run 43). Every layout was built at 8 threads
from the RTL by ``make signoff THREADS=8 SIGNOFF_JOBS=3`` in the working
build, on a new machine with an empty build folder, from commit 52b2e0f's
build inputs, and sign-off ran with the release bars on all eight
configurations. This release run was not made in a clean checkout. The
figures of the records (run 42) were matched on every configuration.

The 1.2 GHz grade's packet ECO
------------------------------

The block and leakage recovery layouts of both grades were built again from
commit eba3d23's build inputs, which equal release 1.7's. Their views gave
the same figures as in run 43: the 1.2 GHz packet views' minimum clock period
at SS read 830.68 ps against 812.995 ps on the leakage recovery views, and
``make views-compare`` failed again. On the views' extraction the packet
layout's worst path at SS was the line queue's, from
``u_layer2.queue_read_pointer[1]`` to ``u_layer2.queue_count[2]``, at
+2.3 ps, against +20.0 ps for the layout's worst
before the ECO. On that path the AND2 ``u_layer2._07629_`` drives
``u_layer2._02692_`` (8.6 fF, 54.5 ps edge at SS), whose loads are the
copy of the row-end gate 19 um away, an INVx1 on the path, the row-end gate
itself, an OR2 of the line buffer and ``rebuffer2629``, an INVx2 whose
output carries the inverse of the net to layer 2's weight registers.

The copies of ``u_layer2._02692_`` through repair inverters, with the worst
setup slack at their drivers on the leakage recovery layout's views
extraction at SS:

====================  ========  ===========================  =========  ===============
Net                   Polarity  Driver                       Slack      Driver's place
====================  ========  ===========================  =========  ===============
``u_layer2._02692_``  the net   AND2x2 ``u_layer2._07629_``  +21.8 ps   (51.9, 51.8) um
``net2631``           the net   INVx4 ``rebuffer2631``       +21.8 ps   (42.5, 50.0) um
``net2629``           inverse   INVx2 ``rebuffer2629``       +162.1 ps  (42.6, 47.0) um
``net2630``           the net   INVx1 ``rebuffer2630``       +181.2 ps  (32.5, 46.4) um
``net4227``           the net   INVx4 ``rebuffer4227``       +177.1 ps  (16.0, 40.0) um
====================  ========  ===========================  =========  ===============

Commit 52b2e0f gives each of the copy's other inputs the nearest copy of its
net, of the same polarity, whose load leaves the worst setup slack as it is
without that pin, on the placement estimate. The ECO took ``net2630`` for
pin ``B``, 4 um from the spare group, with the worst slack at +15.9 ps on the
estimate with and without the pin. The same two spare NAND2s give the same
function, and the ECO again uses 13 spare cells and routes 28 nets. The
1.0 GHz grade's ECO, which copies no gate, wrote the same ``packet_open.def``
and final DEF byte for byte.

On the new 1.2 GHz packet layout, ``make views-compare`` passes::

    liberty compare: shimla_me_1200_shift_SS.lib agree, 190 pins, 382 arcs, 54177 time values, largest difference 0.46 ps at cell shimla_me, pin scan_en, arc clk setup_rising, ...
    liberty compare: PASS, 6 model pairs of shimla_me_1200 agree within 0.5 ps and 0.05 fF

with a minimum clock period at SS of 813.25 ps against 813.00 ps. The
timer on each layout's own extraction at SS gives the paths from the six
tapped configuration registers +46.2 ps before the ECO and +37.1 ps after
it, and the layout's worst +20.0 and +19.8 ps.

The packet report on the release layouts (``make packet-report``):

=================================================  ===================  ===================
Path                                               1.0 GHz              1.2 GHz
=================================================  ===================  ===================
configuration write to the flop, setup             +519.1 ps            +216.6 ps
flop to the row-end register, setup                +519.8 ps            +386.0 ps
hold at the flop's D                               +45.7 ps             +57.9 ps
scan hop into the flop, hold in shift              +9.9 ps              +30.8 ps
scan hop out of the flop, hold in shift            +53.9 ps             +49.4 ps
shift gate enable, setup before and after the ECO  +33.7 and +32.9 ps   +54.2 and +54.2 ps
=================================================  ===================  ===================

The repeater's edge at SS is 182.4 ps at 22.7 fF at 1.0 GHz and 237.4 ps at
29.2 fF at 1.2 GHz, and the flop's 52.1 and 52.3 ps.

Sign-off
--------

::

    SIGNOFF PASS shimla_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shimla_me_1200-packet: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL shimla_me_4lane (not signed off): 28 passed; failed: goals; ...
    SIGNOFF FAIL shimla_me_4lane-eco (not signed off): 29 passed; failed: goals; ...

The derivative fails on its power goal alone, 11.524 and 11.419 mW against
11.0 mW, which stands in ``tb/pending``. Every other figure met its limit.

=========================  ==========  ==========  =========  ========  ==========
Configuration              Setup, SS   Hold        Power      Cells     Record
=========================  ==========  ==========  =========  ========  ==========
``shimla_me``              +44.7 ps    +10.6 ps    15.559 mW  36,466    18 of 18
``shimla_me-eco``          +24.6 ps    +10.6 ps    15.408 mW  36,466    18 of 18
``shimla_me-packet``       +24.6 ps    +9.9 ps     15.408 mW  36,641    18 of 18
``shimla_me_1200``         +31.5 ps    +10.9 ps    19.578 mW  37,959    18 of 18
``shimla_me_1200-eco``     +23.6 ps    +10.9 ps    19.394 mW  37,959    18 of 18
``shimla_me_1200-packet``  +23.6 ps    +10.9 ps    19.394 mW  38,125    18 of 18
``shimla_me_4lane``        +53.4 ps    +12.3 ps    11.524 mW  29,168    18 of 18
``shimla_me_4lane-eco``    +22.9 ps    +12.3 ps    11.419 mW  29,168    18 of 18
=========================  ==========  ==========  =========  ========  ==========

Power is the standard cells' power on the workload at TT, and the cells are
those of the synthesized netlist that sign-off counts. Every figure but the
1.2 GHz packet layout's equals run 43's.

The project's checks
--------------------

On every layout the clock report passed (worst unit 26.7 ps at 1.0 GHz in a
window buffer bank, 26.2 ps at 1.2 GHz and 25.4 ps on the derivative, both in
the ingress; insertion at SS 365.2 to 411.1, 343.0 to 388.5 and 237.3 to
311.1 ps), the scan check shifted through all 8 chains with no wrong bit, the
four-state check found no unknown control output in 200 cycles, and the Vt
shares passed (handed off RVT 94.2%, 88.1% and 95.5%, SLVT 0.0%). The
floorplan check passed on every layout. The packet gate simulation passed 14
of 14 runs at each grade, on the synthesized and the final netlist. The
derivative's lane check passed 21 of 21 runs on its copy at 4 lanes, and its
extra runs passed on both of its netlists in four states (18 of 18). The
views check and the views timing passed on all three hand-off views. The
views compare passed at both grades with LEFs equal to the leakage recovery
views', within 0.04 ps at 1.0 GHz and 0.46 ps at 1.2 GHz (``scan_en``'s setup
arc in the shift mode at SS). ``make lef-compare`` passed on the grades' final
views, with 190 signal and 2 supply pins in agreement.

CI
--

``.ci/run`` passed 17 of 17 steps in 7 min 55 s at 4 threads with an empty
HOME, in a fresh clone of commit de7cde2 with the locked limits beside it.

Layout pictures
---------------

The pictures of run 43 (``43-layout-*.png``) show the cells of each hand-off
layout without wires. The packet ECO of this run changes wires only, so they
stand for this release too.
