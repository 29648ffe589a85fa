SHIMLA-ME release notes
=======================

SHIMLA-ME is released as a hard macro in one or two speed grades, each with
its block layout, its leakage recovery ECO and, from release 1.4, its packet
ECO. Release 1.5 adds a four-lane derivative with its block layout and
leakage recovery ECO, and release 1.6 rebuilds the clock tree of the 1.2 GHz
grade and the derivative. A release is built from one commit and signed off by
its release run, a ``make signoff`` with the release bars in a clean checkout
of that commit or
of one with the same build inputs. It rebuilds every layout from the RTL and
compares sign-off's figures with a record written beforehand. The tag of a release stands on a later commit.
The commits between change the documents and the run records, and any other
change is named below. Each release run has its record in ``runs/`` and its
rows in ``runs/runs.csv``.

=======  ======  ==========  ======================  ==============  =====================
Release  Tag     Built from  Release run             Configurations  Signed off
=======  ======  ==========  ======================  ==============  =====================
1.8      v1.8    52b2e0f     ``44-release.rst``      8               both grades
1.7      v1.7    af9de37     ``43-release.rst``      8               1.0 GHz grade only
1.6      v1.6    b4a60f3     ``41-release.rst``      8               1.0 GHz grade only
1.5      v1.5    d753865     ``38-release.rst``      8               1.0 GHz grade only
1.4      v1.4    22d860f     ``34-release.rst``      6               1.0 GHz grade only
1.3      v1.3    e65ba93     ``32-release.rst``      4               1.0 GHz grade only
1.2      v1.2    3631af9     ``25-release.rst``      2               yes
1.1      v1.1    4381a7e     ``22-release.rst``      2               no, power goal open
1.0      v1.0    a2c3cbb     ``17-release.rst``      2               yes
=======  ======  ==========  ======================  ==============  =====================

Release runs
------------

A release run signs off each configuration in full: the testbench on the RTL
and on both netlists, coverage, mutants, equivalence, crossings, timing in
both modes at SS, TT and FF with extracted parasitics, electrical limits,
placement, routing, the power grid, static IR drop, power, DRC and LVS. It
then runs the project's own checks on each layout (clock report, scan shift
through all 8 chains, four-state simulation, decap report, Vt shares and the
floorplan check) and builds and checks the hand-off views.

Some checks run in part, as sign-off's notes state. DRC runs the kit's deck on
52 of the die's 256 windows, drawn by sign-off, and markers in rules that
stock blocks also break are not judged. LVS traces the GDS's metal and vias to
the cells' pins, because the kit has no LVS deck, and the memories are taken
as their LEF pins. The memories' timing, power and IR share rest on their
typical-only views and are estimates. No release has run antenna checks (the
kit has no antenna rules), timing of the macro inside the SoC (flat or with
the models), dynamic IR drop and electromigration, or any test pattern
generation beyond the scan shift check.

Figures by release
------------------

The figures of each release come from its release run. Power is the
standard-cell power on the workload at TT.

1.0 GHz grade (``shimla_me``):

=============================  ================  ================  ================  ================  ================  ================
Item                           1.0               1.1               1.2               1.3               1.4               1.5
=============================  ================  ================  ================  ================  ================  ================
Verdict, block and ECO         PASS, PASS        FAIL, FAIL        PASS, PASS        PASS, PASS        PASS, PASS        PASS, PASS
Setup at SS, block             +11.0 ps          +29.3 ps          +36.5 ps          +48.3 ps          +48.3 ps          as 1.4
Setup at SS, handed off        +11.8 ps          +24.8 ps          +23.5 ps          +23.8 ps          +23.8 ps          as 1.4
Hold at FF                     +9.3 ps           +9.6 ps           +11.2 ps          +11.8 ps          +11.8 ps          as 1.4
Power, block                   19.52 mW          17.38 mW          16.03 mW          15.58 mW          15.58 mW          as 1.4
Power, handed off                                17.28 mW          15.91 mW          15.51 mW          15.51 mW          as 1.4
Standard cells                 43,351            42,537            41,971            41,918            41,918            as 1.4
RVT, LVT, SLVT, handed off     94.7, 3.6, 1.7%   95.0, 5.0, 0.0%   94.7, 5.2, 0.0%   95.7, 4.3, 0.0%   95.7, 4.3, 0.0%   as 1.4
Clock insertion at SS          311 to 338 ps     272 to 299 ps     357 to 400 ps     308 to 345 ps     308 to 345 ps     as 1.4
Static IR drop, worst rail     0.89%             0.88%             0.88%             0.72%             0.72%             as 1.4
=============================  ================  ================  ================  ================  ================  ================

1.2 GHz grade (``shimla_me_1200``):

=============================  ================  ================  ================
Item                           1.3               1.4               1.5
=============================  ================  ================  ================
Verdict, block and ECO         PASS, PASS        PASS, PASS        PASS, PASS
Setup at SS, block             +15.5 ps          +15.5 ps          as 1.4
Setup at SS, handed off        +15.5 ps          +15.5 ps          as 1.4
Hold at FF                     +9.2 ps           +9.2 ps           as 1.4
Power, block                   19.10 mW          19.10 mW          as 1.4
Power, handed off              18.93 mW          18.94 mW          as 1.4
Standard cells                 42,570            42,570            as 1.4
RVT, LVT, SLVT, handed off     87.4, 12.6, 0.0%  87.4, 12.6, 0.0%  as 1.4
Clock insertion at SS          257 to 318 ps     257 to 318 ps     as 1.4
Widest spread within a unit    33.5 ps           33.5 ps           as 1.4
Static IR drop, worst rail     0.86%             0.86%             as 1.4
=============================  ================  ================  ================

Four-lane derivative (``shimla_me_4lane``):

=============================  =================
Item                           1.5
=============================  =================
Verdict, block and ECO         FAIL on the power
                               goal, PASS
Setup at SS, block             +45.5 ps
Setup at SS, handed off        +25.1 ps
Hold at FF                     +10.5 ps
Power, block                   11.09 mW
Power, handed off              10.988 mW
Standard cells                 33,021
RVT, LVT, SLVT, handed off     95.3, 4.7, 0.0%
Clock insertion at SS          267.6 to 314.5 ps
Widest spread within a unit    35.0 ps
Static IR drop, worst rail     0.749%
=============================  =================

The layout handed off is the leakage recovery ECO's up to release 1.3 and the
packet ECO's in releases 1.4 and 1.5, whose packet configurations also gave
SIGNOFF PASS at both grades in releases 1.4 and 1.5. The derivative has no packet ECO,
and its leakage recovery layout is the one handed off. The derivative's
figures are run 38's, which equal those of its record, made on a build of
commit 518da27 with the same build inputs. Release 1.0's standard-cell
power on the block comes from run 22 and the design plan (Power). Run 17
itself gives sign-off's ``power_mw``, 81.91 mW on the block and 81.69 mW on
the ECO, and no standard-cell figure for the ECO.

Release 1.8
-----------

================  ==============================================================
Tag               ``v1.8``
Built from        commit 52b2e0f
Release run       run 44 (``runs/44-release.rst``)
Record            that of release 1.7 (run 42)
Configurations    as release 1.5
Signed off        both grades, on the block, leakage recovery and packet
                  layouts, with the views compare passing at both
================  ==============================================================

Changes
~~~~~~~

Release 1.8 changes the 1.2 GHz grade's packet ECO alone. Where the ECO
copies a row-end gate that synthesis shares with other registers' logic, each
of the copy's inputs other than the masked one takes the nearest copy of its
net, of the same polarity, whose load leaves the worst setup slack as it is
(design plan, Packet ECO). At 1.2 GHz the copy's input ``B`` moves from the
AND2 on the line queue's path to a repair inverter's output off it. The
1.0 GHz grade has no shared row-end gate, and its packet layout is byte for
byte that of release 1.7. The RTL, the block layouts and the leakage recovery
layouts are those of release 1.7.

Sign-off
~~~~~~~~

Every layout was built again at 8 threads from the RTL with ``make signoff``
in the working build, not in a clean checkout (run 44). With the release bars
both grades pass sign-off on all three layouts and match every recorded
figure. The derivative's block and leakage recovery layout fail on their
power goal alone. The project's checks pass on all eight layouts. The packet
views agree with the leakage recovery views within 0.04 ps at 1.0 GHz and
0.46 ps at 1.2 GHz, and their LEFs hold the same statements. CI passed 17 of
17 steps on commit de7cde2 with the locked files beside the clone.

=============================  ==================  ==================  ==================
Item                           1.0 GHz             1.2 GHz             4-lane derivative
=============================  ==================  ==================  ==================
Verdict, block, ECO, packet    PASS, PASS, PASS    PASS, PASS, PASS    FAIL, FAIL on the
                                                                       power goal
Setup at SS, block             +44.7 ps            +31.5 ps            +53.4 ps
Setup at SS, handed off        +24.6 ps            +23.6 ps            +22.9 ps
Hold at FF, handed off         +9.9 ps             +10.9 ps            +12.3 ps
Power, block                   15.559 mW           19.578 mW           11.524 mW
Power, handed off              15.408 mW           19.394 mW           11.419 mW
Standard cells                 41,947              43,830              33,563
RVT, LVT, SLVT, handed off     94.2, 5.7, 0.0%     88.1, 11.9, 0.0%    95.5, 4.5, 0.0%
Clock insertion at SS          365 to 411 ps       343 to 389 ps       237 to 311 ps
Widest spread within a unit    26.7 ps             26.2 ps             25.4 ps
Static IR drop, worst rail     0.72%               0.86%               0.75%
=============================  ==================  ==================  ==================

Open items
~~~~~~~~~~

- ``shimla_me_4lane`` and ``shimla_me_4lane-eco``: standard-cell power 11.524
  and 11.419 mW against 11.0 mW (``tb/pending``).
- Mutant survivors as listed in the verification plan. Antenna, SoC timing,
  dynamic IR, electromigration and test patterns beyond scan shift were not
  run.

Release 1.7
-----------

================  ==============================================================
Tag               ``v1.7``
Built from        commit af9de37
Release run       run 43 (``runs/43-release.rst``)
Record            the layouts of commit 1c99bcc's flow, written with
                  ``--record`` before the release run (run 42)
Configurations    as release 1.5
Signed off        the 1.0 GHz grade; of the 1.2 GHz grade the block and the
                  leakage recovery layout, and its packet layout passes
                  sign-off but fails the project's views compare
================  ==============================================================

Changes
~~~~~~~

Release 1.7 mends a fault of the ingress's reset and lays out both grades
and the derivative again. The changes are these:

- ``feat_tready`` is also cleared while the ingress's reset input is low, so
  it is low in the cycles after edges E + 1 to F + 1 of a reset, and no beat
  is accepted at edges E + 2 to F + 2 (interface specification, Reset). Before
  the mend a beat offered in the cycle after edge E + 1 moved at edge E + 2
  and was lost in the ingress's reset. The locked testbench's one-cycle reset
  runs fail on release 1.6's RTL and pass on release 1.7's. The block
  configurations add ``reset_ingress`` at ``+reset_cycles=1`` to their extra
  runs.
- The interface specification names ``rst_n`` as the streams' AXI4-Stream
  reset and ``flow_tlast`` as the last vector of a packet, and the
  integration notes state that a reset closes no open packet.
- The packet ECO feeds the next flop of the scan chain from its repeater,
  takes its spare flop's scan enable from the nearest scan flop's branch, and
  masks the row-end register's term alone, copying the row-end gate from the
  spares where synthesis shares it with other registers (design plan, Packet
  ECO). The control group of spare cells stands at the configuration
  registers, and the leakage recovery keeps 20 ps more setup margin on the
  paths from the six registers that the packet ECO taps (design plan, Spare
  cells and Vt plan).
- The clock balance pass skips names that the clock stage already used, and
  the floorplan check traces scan chains through hold cells.

Sign-off
~~~~~~~~

Every layout was built again at 8 threads from the RTL with ``make signoff``
in the working build, not in a clean checkout (run 43). With the release bars
both grades pass sign-off on all three layouts and match every recorded
figure. The derivative's block and leakage recovery layout fail on their
power goal alone. The project's checks pass on all eight layouts. The
1.0 GHz grade's packet views agree with its leakage recovery views within
0.04 ps. The 1.2 GHz grade's agree within 0.5 ps on every port arc, but their
minimum clock period at SS is 830.7 ps against 813.0 ps, because the packet
ECO's copy of the shared row-end gate loads the line queue's path (setup
+13.5 ps at SS), so ``make views-compare`` fails there. CI passed 17 of 17
steps on commit af9de37 with the locked files beside the clone.

=============================  ==================  ==================  ==================
Item                           1.0 GHz             1.2 GHz             4-lane derivative
=============================  ==================  ==================  ==================
Verdict, block, ECO, packet    PASS, PASS, PASS    PASS, PASS, PASS    FAIL, FAIL on the
                                                                       power goal
Setup at SS, block             +44.7 ps            +31.5 ps            +53.4 ps
Setup at SS, handed off        +24.6 ps            +13.5 ps            +22.9 ps
Hold at FF, handed off         +9.9 ps             +10.9 ps            +12.3 ps
Power, block                   15.559 mW           19.578 mW           11.524 mW
Power, handed off              15.408 mW           19.394 mW           11.419 mW
Standard cells                 41,947              43,830              33,563
RVT, LVT, SLVT, handed off     94.2, 5.7, 0.0%     88.1, 11.9, 0.0%    95.5, 4.5, 0.0%
Clock insertion at SS          365 to 411 ps       343 to 389 ps       237 to 311 ps
Widest spread within a unit    26.7 ps             26.2 ps             25.4 ps
Static IR drop, worst rail     0.72%               0.86%               0.75%
=============================  ==================  ==================  ==================

Open items
~~~~~~~~~~

- ``shimla_me_1200`` packet views: minimum clock period at SS 830.7 ps
  against the leakage recovery views' 813.0 ps, beyond the views compare's
  0.5 ps.
- ``shimla_me_4lane`` and ``shimla_me_4lane-eco``: standard-cell power 11.524
  and 11.419 mW against 11.0 mW (``tb/pending``).
- Mutant survivors as listed in the verification plan. Antenna, SoC timing,
  dynamic IR, electromigration and test patterns beyond scan shift were not
  run.

Release 1.6
-----------

================  ==============================================================
Tag               ``v1.6``
Built from        commit b4a60f3
Release run       run 41 (``runs/41-release.rst``)
Record            for the 1.0 GHz grade, that of release 1.5; for the 1.2 GHz
                  grade and the derivative, their layouts of the release run,
                  written with ``--record`` before it
Configurations    as release 1.5
Signed off        the 1.0 GHz grade; of the 1.2 GHz grade the block and the
                  leakage recovery layout, not the packet layout
================  ==============================================================

Changes
~~~~~~~

Release 1.6 rebuilds the clock tree of the 1.2 GHz grade and of the
derivative (design plan, Clock structure of the 1.2 GHz grade and the
derivative, and run 40). The 1.0 GHz grade is unchanged. The changes are
these:

- ``flow/cts_structure.tcl`` and ``flow/clock_structure.tcl`` build the
  structure for ``shimla_me_1200`` and ``shimla_me_4lane``, and the
  Makefile selects them by level. Gates are cloned by memory side and tap
  span, each driver carries at most eight leaves, the stand-ins follow the
  units, each side of a memory column has its own taps, short branches are
  padded at their heads with shared pads read in place, and the balance pass
  feeds a buffer only from its own side.
- The structured flow repairs the scan inputs' hold with 30 ps over the shift
  mode's constraints, and gives the six configuration registers that the
  packet ECO taps an SDFHx4, kept from the repairs.
- The 1.2 GHz grade's packet views are compared with its new leakage
  recovery views. ``scripts/liberty_compare.py`` compares tables that the
  model writer put on other breakpoints at the breakpoints of both.
- The derivative's locked limits hold its outline goal, which its
  configurations and views now read from there.

Sign-off
~~~~~~~~

The 1.0 GHz grade's netlists and three final DEFs, rebuilt at 8 threads in a
clean checkout, equal release 1.5's byte for byte, so its sign-off stands from
run 39. The 1.2 GHz grade and the derivative were laid out again at 8 threads
from commit b4a60f3 and signed off with the release bars in the working build,
not in a clean checkout (run 41). Their clock reports pass on all five
layouts, at most 26.6 ps within a unit. The derivative's RTL before the shift
copies' reset change, laid out on the same flow, reads 20.6 ps at worst (run
40). The 1.2 GHz grade's packet views agree with its new leakage recovery
views within 0.5 ps, and its LEF equals release 1.5's.

With the release bars the 1.2 GHz grade's block and leakage recovery layout
passed sign-off (29 and 30 checks) and matched every recorded figure. Its
packet layout failed on a hold miss of 0.26 ps at FF alone, and the
derivative's block and leakage recovery layout on their power goal alone.
CI passed 17 of 17 steps on commit 8b414da with the locked files beside the
clone.

Open items
~~~~~~~~~~

- ``shimla_me_1200-packet``: hold at FF 0.26 ps short in both modes on the
  scan hop that the packet ECO stitches from its spare flop without wire.
- ``shimla_me_4lane`` and ``shimla_me_4lane-eco``: standard-cell power 11.425
  and 11.327 mW against 11.0 mW. The new tree adds 0.33 mW of clock power.
- Mutant survivors as listed in the verification plan. Antenna, SoC timing,
  dynamic IR, electromigration and test patterns beyond scan shift were not
  run.

Release 1.5
-----------

================  ==============================================================
Tag               ``v1.5``
Built from        commit d753865
Release run       run 38 (``runs/38-release.rst``)
Record            for the grades, that of release 1.4; for the derivative, a
                  build of commit 518da27 at 8 threads, which has the same
                  build inputs, 16 items for each configuration, written at
                  commit d753865
Configurations    ``shimla_me``, ``shimla_me-eco``, ``shimla_me-packet``, the
                  same three of ``shimla_me_1200``, ``shimla_me_4lane`` and
                  ``shimla_me_4lane-eco``
Signed off        the 1.0 GHz grade
================  ==============================================================

Changes
~~~~~~~

Release 1.5 adds the four-lane derivative, ``shimla_me_4lane``, for a second
SoC that needs one vector per 42 cycles (design plan, Four-lane derivative,
and integration notes, Four-lane derivative). The two grades keep release
1.4's layouts. The changes are these:

- The derivative is built from a copy of the frozen RTL, the model and the
  cases, with ``eco/packet.patch`` and ``derivative/lanes4.patch`` applied
  (``make lanes4-copy``), and its cases take the locked cases' 4-lane
  expected outputs. Its patch sets ``LANES`` to 4, holds three clock-gating
  changes for power and gives the shift copies the ingress's reset value.
  Without that value a copy that took the unknown value in a one-cycle reset
  kept its gate shut in the four-state runs on the netlists, and the field's
  run ``packet_reset`` with ``+reset_cycles=1`` failed (commit 60d5f05).
- Its outline of 267.84 um by 66.96 um, with the seven memories of the
  requirements and the SoC's pin order on the shorter edges, was derived once
  from its first synthesis by the plan's method and frozen in
  ``flow/shimla_me_4lane.outline`` (run 35).
- Its power work gated the shift copies and layer 2's loaded flags, left out
  layer 1's last multiply cycle of a vector at 4 lanes, and loaded the fields
  that change only with a vector's first group only then. The three changes
  took 0.132 mW of flop power, and the standard-cell power fell from 11.293
  to 11.145 mW (run 36).
- Its clock tries let the tree's balance resize the drivers above the leaves
  and give a BUFx4 to leaves of up to 6 fF (``derivative/lanes4.mk``), which
  the grades' flow does not read (run 37).
- Its views are built from its leakage recovery layout into
  ``build/views/shimla_me_4lane/`` and held to its outline and die area.
  ``make lanes4-lanes-check`` and ``make lanes4-gatesim`` make its extra
  bench on its copy at 4 lanes and on both of its netlists in the four-state
  simulator.
- The sequencer's ``masked_when_exhausted`` and ``credit_returned_once``, the
  egress's three assertions and layer 2's ``queue_overflow`` wait for the
  unit's sampled reset, as the three of release 1.4 do. Both grades'
  synthesized netlists are unchanged.
- ``make lanes-check`` runs the lane check on the RTL, and ``make
  packet-lanes-check`` on the packet ECO's copy with the field's runs, at 4,
  5 and 6 lanes.
- The README is short, and these release notes hold each release's changes,
  sign-off and open items.
- ``eco/eco.mk`` and ``eco/packet.mk`` drop an ECO layout's extraction when
  it is older than the layout before the project's checks. The rule that
  keeps make from remaking the ECO's DEF also kept it from remaking the
  extraction, and the clock report then read the previous layout's wires
  (run 37).

Sign-off
~~~~~~~~

The grades' RTL and flow changes of this release leave their netlists and
layouts as release 1.4's byte for byte. Run 38 rebuilt both grades and
compared their synthesized netlists, the packet copies' netlists and all six
final DEFs with release 1.4's release build at 8 threads, and every one was
equal. Their six configurations passed sign-off with the release bars and
matched every recorded figure. The derivative's block and ECO matched every
figure of their record, made on a build of commit 518da27 at 8 threads. The
release bars allow no open item, so the derivative's block, whose
standard-cell power of 11.09 mW against the goal of 11.0 mW stands in
``signoff/pending``, failed on that goal alone. Its leakage recovery layout,
which is handed off, passed at 10.99 mW. The ECO resized 4,179 cells and
added, removed or moved none, and routed no net again.

The release checkout had no locked copy beside it when the run started, so
the lock check of the blocks and leakage recovery ECOs read not applicable.
It was run on its own for those six configurations afterwards, in the same
checkout with the locked files beside it, and passed on each. The packet
configurations ran it in the release run.

Run 39 repeated the release build on a new machine, in a clean checkout of
commit a9a8392, which differs from d753865 only in documents, with the
locked files beside it. Every configuration gave the same verdict and the
same figures as in run 38, and passed its lock check in the run. The layouts
of run 38 were not kept, so no DEF was compared between the two runs.

==========================  =======  ===============  ========
Configuration               Verdict  Checks passed    Record
==========================  =======  ===============  ========
``shimla_me``               PASS     28, lock apart   18 of 18
``shimla_me-eco``           PASS     29, lock apart   18 of 18
``shimla_me-packet``        PASS     30               18 of 18
``shimla_me_1200``          PASS     28, lock apart   18 of 18
``shimla_me_1200-eco``      PASS     29, lock apart   18 of 18
``shimla_me_1200-packet``   PASS     30               18 of 18
``shimla_me_4lane``         FAIL     27, lock apart   18 of 18
``shimla_me_4lane-eco``     PASS     29, lock apart   18 of 18
==========================  =======  ===============  ========

On the derivative's block sign-off read +45.5 ps of setup at SS and +10.5 ps
of hold at FF (+39.1 ps at SS), a port skew of 22.9 ps against 50 ps, a clock
slew of 36.5 ps at TT, no router violation and no judged DRC violation, and
a static drop of 0.749% on VSS and 0.685% on VDD at the worst M8 offset. The
leakage recovery layout read +25.1 ps of setup at SS and +10.5 ps of hold at
FF. The locked testbench passed 12 of 12 runs on the copy's RTL at 42.00
cycles per vector and 24 of 24 on the netlists, coverage reached 99.2% of
lines and 98.2% of branches, and 27 of 30 mutants of all kinds and 19 of 20
control mutants were caught. ``make lanes4-lanes-check`` passed 20 of 20 runs
at 4 lanes and ``make lanes4-gatesim`` 16 of 16. The scan check, the
four-state check, the floorplan check and the Vt shares passed on the
derivative's layouts, and the clock report failed on layer 2 alone, at
35.0 ps. The design plan (Four-lane derivative) gives every figure of the
final layout.

``make packet-lanes-check`` ran the packet ECO's copy at 4, 5 and 6 lanes
with the field's runs, and all passed.

A documentation commit after run 39 added ``order_trailing`` and
``reset_bias`` to the cases' table in ``tests/cases/README.rst``, which is one
of the locked files, and the lock check of every configuration then failed in
CI. Commit 5125034 restored the locked copy and lists the seven cases added
since release 1.0 in ``tests/cases/extra_cases.rst``. CI (``.ci/run``, which
calls ``make ci``) then passed 17 of 17 steps in 19 min at 4 threads with an
empty HOME in a fresh clone of that commit, with the locked limits beside it
and every lock check passing. The restoration changes no RTL, script or
configuration, so runs 38 and 39 stand. The tag ``v1.5`` stands on the last
documentation commit after 5125034.

Open items
~~~~~~~~~~

- The 1.2 GHz grade's clock spreads within four units exceed the plan's
  30 ps by 0.5 to 3.5 ps on all three of its layouts (``signoff/pending``,
  run 30), as in release 1.4.
- The derivative's block reads 11.09 mW of standard-cell power against the
  goal of 11.0 mW (``signoff/pending``). Its handed-off leakage recovery
  layout meets the goal at 10.988 mW. What the free clock still holds is
  mainly the port registers, which the plan keeps ungated (design review
  R8), and gating two of them was estimated at 0.15 to 0.2 mW but not built
  (run 36).
- The derivative's clock report reads a spread of 35.0 ps in layer 2 against
  the plan's 30 ps on both of its layouts (``signoff/pending``). Its tries
  reached 20.9 ps on run 36's RTL, and the shift copies' reset value moved
  it back (run 37). Sign-off's clocks check passes.
- Four mutants of the derivative survived in run 36: bit 0 of the
  ingress's ``reference_group_end`` multiplexer, the sequencer's
  ``flush_gap`` test, and the reset values of ``pixel_load_q`` and
  ``product_valid``. After run 38 the case ``order_trailing`` was added to
  the derivative's extra bench, and sign-off's mutant check, run outside a
  release, then caught the first (28 of 30, run 39). The other three change no port
  in any run of the testbench (verification plan, Known weaknesses), and at
  a release the check counts the design's own bench alone (27 of 30).
- Sign-off's checks do not count the extra benches at a release. At a
  release the grades' ``reset_bias`` run is made only by
  ``scripts/lanes_check.sh``, the field's runs only by ``make
  packet-gatesim`` and ``make packet-lanes-check``, and the derivative's
  extra bench only by ``make lanes4-lanes-check`` at
  4 lanes and ``make lanes4-gatesim`` in the four-state simulator.
- The grades' three surviving mutants, the comparisons of the netlists with
  ``scan_en`` held at 0, and the frozen check's reading of a swap from SLVT
  stand as in release 1.4.

Release 1.4
-----------

================  ==============================================================
Tag               ``v1.4``
Built from        commit 22d860f
Release run       run 34 (``runs/34-release.rst``), rows ``34-release`` to
                  ``34-release-1200-packet``
Record            release 1.3's for the block and leakage recovery ECO, and
                  run 33's for the packet ECO, made on the working build and
                  written at commit ce8a4d8
Configurations    ``shimla_me``, ``shimla_me-eco``, ``shimla_me-packet`` and
                  the same three of ``shimla_me_1200``
Signed off        the 1.0 GHz grade
================  ==============================================================

Between the build commit and the tag, one make rule changed beside the
documents and run records (commit 588ff86), so that every packet check runs
when one fails.

Changes
~~~~~~~

Release 1.4 adds the packet ECO for the next SoC revision, whose stream DMA
closes a buffer descriptor at each ``flow_tlast`` (integration notes, Packet
ECO). The changes are these:

- ``stripe_last`` (configuration target 0, data bit 24, reset value 0) gives
  ``flow_tlast`` only on a stripe's last vector when set, and on every row's
  last vector, as before, when clear (interface specification, Flow stream).
- The frozen design is unchanged. The field's RTL and model stand as
  ``eco/packet.patch``, which ``make packet-copy`` applies to a copy, and the
  packet configurations name that copy's design (design review P-R22).
- ``eco/packet.tcl`` rewires 12 of the 243 spare cells of each grade's leakage
  recovery layout, found by query, and routes only the 24 nets it touches,
  around every other net held as special wiring and with the clock network
  and the port paths fenced off. Sign-off's frozen check reads no cell added,
  removed, moved or resized and 24 nets rerouted (runs 33 and 34, design
  review P-R23 to P-R25).
- The hand-off views are built from the packet layouts, and
  ``make views-compare`` holds their LEF and Liberty port arcs to release
  1.3's.
- ``make packet-gatesim`` makes the field's seven runs on the patched copy's
  netlist and on each packet layout's netlist, because sign-off's gate
  simulation makes only the runs of ``design.json``.
- The assertions ``read_or_write``, ``credits_bounded`` and ``one_access``
  wait for the unit's sampled reset, so a one-cycle power-on reset no longer
  fires them in the four-state simulator. Both grades' synthesized netlists
  are unchanged.

The packet layouts keep release 1.3's cells:

==============================================  ===================  ===================
Item                                            1.0 GHz              1.2 GHz
==============================================  ===================  ===================
standard cells                                  41,918               42,570
RVT, LVT, SLVT before leakage recovery          87.2, 12.8, 0.0%     72.5, 27.4, 0.0%
RVT, LVT, SLVT after, and with the packet ECO   95.7, 4.3, 0.0%      87.4, 12.6, 0.0%
==============================================  ===================  ===================

Sign-off
~~~~~~~~

Run 33 built the packet ECO on the working build's leakage recovery layouts
and recorded both packet configurations with sign-off's bench, size,
placement, power, IR, slack, clocks, electrical, exceptions, constrained,
routing, goals and frozen checks.

The first release run, on commit ce8a4d8, passed sign-off for all six
configurations, but ``make views-compare`` failed at both grades. The packet
views' LEF listed the supply pins first, and new wires beside the clock
network moved port arcs by up to 7.66 ps at 1.2 GHz. The comparison now takes
each pin's block whole, the ECO routes with the clock network and the port
paths fenced off, and the packet checks make the field's runs on the packet
netlists (run 34).

The second release run, ``make -k signoff`` with the release bars in a clean
checkout of 22d860f, rebuilt both grades to GDS with their leakage recovery
and packet ECOs. Besides the checks of every release run, it ran the report
of the new paths on each packet layout, compared each grade's views with
release 1.3's and compared the two grades' LEFs.

=========================  ============  =============  ======
Configuration              Verdict       Checks passed  Record
=========================  ============  =============  ======
``shimla_me``              SIGNOFF PASS  29             18/18
``shimla_me-eco``          SIGNOFF PASS  30             18/18
``shimla_me-packet``       SIGNOFF PASS  30             18/18
``shimla_me_1200``         SIGNOFF PASS  29             18/18
``shimla_me_1200-eco``     SIGNOFF PASS  30             18/18
``shimla_me_1200-packet``  SIGNOFF PASS  30             18/18
=========================  ============  =============  ======

The base and leakage recovery layouts of both grades equal release 1.3's byte
for byte. The hand-off views passed their checks. Their LEFs hold every
statement of release 1.3's (192 pin blocks, and 36 other statements at
1.0 GHz and 40 at 1.2 GHz), every Liberty port arc lies within 0.5 ps of
release 1.3's (largest 0.37 ps at 1.0 GHz and 0.40 ps at 1.2 GHz), and the
two grades' LEFs agree in 190 signal and 2 supply pins.

Every project check passed on the 1.0 GHz grade's three layouts. On the
1.2 GHz grade's three layouts the clock report read skews within a unit of
33.5 ps in layer 2, 31.4 ps in the ingress, 31.2 ps in layer 1 and 30.5 ps in
lane 3 against the plan's 30 ps, while sign-off's clocks check passed, and
the make target ended with status 2 on that check alone. On the 1.2 GHz
packet layout the failing clock report stopped the other packet checks. Its
Vt share, floorplan check, new-path report and gate-level runs were made in
the same build after the release run, at commit 588ff86, which lets every
packet check run, and all passed.

``.ci/run``, which runs ``make ci``, passed in a fresh clone of b6ae869 (the
release commit with documents) in 16 min 4 s at 4 threads, beside the release
run.

Open items
~~~~~~~~~~

- The 1.2 GHz grade's clock spreads within four units exceed the plan's
  30 ps by 0.5 to 3.5 ps on all three of its layouts (``signoff/pending``).
  Layer 2's cause was found (its window's 576 registers on one driver of 15
  leaves over 116 um, against lighter branches), but both changes of the
  tree's plan that aimed at it made the other units worse, and the balance
  ends with no helping move (run 30). The packet ECO keeps the tree.
- Sign-off's bench and gate simulation checks make only the runs of
  ``design.json``, and its coverage and mutant checks count the extra benches
  only outside a release. At a release the run ``+test=reset_bias`` is made
  only by ``scripts/lanes_check.sh`` on the RTL, and the seven runs of
  ``stripe_last`` only by ``make packet-gatesim`` on the packet netlists, in
  the four-state simulator rather than sign-off's. The field's runs were not
  made at 4 or 5 lanes, because ``scripts/lanes_check.sh`` was not run on the
  patched copy. Release 1.5 makes them there.
- Three mutants survive (run 25), and the verification plan (Known
  weaknesses) explains why no cycle-level run at the ports can see them.
- The comparisons of the netlists with the RTL hold ``scan_en`` at 0 and leave
  the scan outputs out. The scan path is covered by the scan shift check.
- Sign-off's frozen check calls a cell swapped from SLVT to RVT or LVT
  removed, and fails every flop after it, although the swap changes only the
  cell's master and the check's own figures count no cell removed (run 27).
  The leakage recovery therefore leaves SLVT cells as they are. Neither grade
  needs it, since the 1.0 GHz grade closes with no SLVT cell and the 1.2 GHz
  grade with one.
- The assertions ``masked_when_exhausted`` and ``credit_returned_once`` of the
  sequencer, the egress's three and layer 2's ``queue_overflow`` use the same
  reset condition as the three that now wait for the sampled reset. They
  stayed quiet after a one-cycle power-on reset only because their
  antecedents were unknown at that edge, and were not changed. Release 1.5
  mends them.
- At 1.2 GHz the new scan hop out of the field's flop keeps +17.0 ps of hold
  in the shift mode, and the shift gate's enable +23.9 ps of setup (+24.1 ps
  before the ECO, design review P-R23).
- The packet configurations' record was made on the working build, whose
  1.0 GHz leakage recovery layout differs a little from the release's (run
  32). The release run matched every recorded figure.
- The views' timing inside an SoC was not run.

Release 1.3
-----------

================  ==============================================================
Tag               ``v1.3``
Built from        commit e65ba93
Release run       run 32 (``runs/32-release.rst``), rows ``32-release`` to
                  ``32-release-1200-eco``
Record            run 32's record runs on the working build, written at commit
                  e65ba93
Configurations    ``shimla_me``, ``shimla_me-eco``, ``shimla_me_1200`` and
                  ``shimla_me_1200-eco``
Signed off        the 1.0 GHz grade
================  ==============================================================

Changes
~~~~~~~

Release 1.3 adds the 1.2 GHz grade, ``shimla_me_1200``, built from the same
RTL, outline, pin order, memories, modes and flow at 0.833 ns at SS (design
plan, Speed grade 1.2 GHz). ``make signoff`` signs off both grades side by
side and then compares their LEFs (``make lef-compare``). The release also
changes the block for both grades:

- The egress has a skid register between its queue and the port register, so
  that ``flow_tready`` only picks the next value of 37 output flops (run 31,
  design review 1.2-R19 and 1.2-R21).
- The reference banks' write-data multiplexers see the half select only in a
  write. The select toggled in every cycle along the whole strip, and the
  change took the window buffer from 1.28 to 0.47 mW at 1.2 GHz (run 29).
- The south weight memory has a grid of its own and the core's M5 stripes
  stand every 2.7 um, which took the 1.2 GHz grade's drop from 1.05% to
  0.86% (run 28, design review 1.2-R18).
- Setup repair sizes and buffers without a change of threshold voltage at
  both grades, since the repair of a few cells at a time made no move once
  its worst ends were clock gate enables behind long wires (run 26). The
  grades close with no SLVT cell and with one (design review 1.2-R20).
- The tree's balance keeps a BUFx4 off any clock net of more than 17
  registers, and runs until no move helps (runs 26 and 30).
- The case ``reset_bias`` checks the reset value of layer 1's bias register,
  as an extra bench of the sign-off configuration (design review R37).

Sign-off
~~~~~~~~

Each grade's block and leakage recovery ECO were first recorded from the
working build with sign-off's bench, size, placement, power, IR, slack,
clocks, electrical, exceptions, constrained, routing and goals checks, and
frozen on the ECOs. Every check that ran passed. The release run,
``make -k signoff`` with the release bars in a clean checkout of e65ba93,
rebuilt both grades to GDS with their ECOs.

=========================  ============  =============  ======
Configuration              Verdict       Checks passed  Record
=========================  ============  =============  ======
``shimla_me``              SIGNOFF PASS  29             18/18
``shimla_me-eco``          SIGNOFF PASS  30             18/18
``shimla_me_1200``         SIGNOFF PASS  29             18/18
``shimla_me_1200-eco``     SIGNOFF PASS  30             18/18
=========================  ============  =============  ======

The hand-off views of both grades passed the views check and views timing,
and ``make lef-compare`` found 190 signal and 2 supply pins in agreement. The
project's own checks passed on both 1.0 GHz layouts. On both 1.2 GHz layouts
all passed but the clock report, which read skews within a unit of 33.5,
31.4, 31.2 and 30.5 ps against the plan's 30 ps, so the make target ended
with status 2. The release's 1.2 GHz layout equals the record build byte for
byte. Its 1.0 GHz layout differs a little from the record build, whose stages
had been kept by ``make -o``, and matched every recorded figure.

``scripts/lanes_check.sh`` ran every testbench run, ``reset_bias`` included,
at 4, 5 and 6 lanes on the release RTL, and all passed. ``.ci/run`` passed in
a fresh clone of e65ba93 in 15 min 4 s at 4 threads, beside the release run.
The 1.2 GHz grade was also built again with the nine spare groups one row
higher, and agreed with the release within 0.3% in clock buffers and 0.1% in
clock power (run 32).

Open items
~~~~~~~~~~

- The 1.2 GHz grade's clock spreads within four units exceed the plan's
  30 ps by 0.5 to 3.5 ps (``signoff/pending``), after three tries on layer
  2's spread (run 30).
- Three mutants survive (run 25).
- The comparisons of the netlists with the RTL hold ``scan_en`` at 0 and leave
  the scan outputs out.
- Sign-off's bench check does not make the run ``+test=reset_bias``, because
  ``design.json`` already holds twelve runs. Its coverage check counts it, and
  ``scripts/lanes_check.sh`` runs it at 4, 5 and 6 lanes (design review R37).
- Sign-off's frozen check calls a cell swapped from SLVT to RVT or LVT
  removed (run 27), so the leakage recovery leaves SLVT cells as they are.
- In the four-state simulator a one-cycle reset at power-on fires the
  assertions ``read_or_write``, ``credits_bounded`` and ``one_access`` at the
  second edge, because they read registers whose reset has not yet acted. The
  sign-off bench's resets last five cycles and do not reach it (run 31).
  Release 1.4 mends it.
- The record runs were made in the working build, whose stages were kept by
  hand (``make -o``) while flow scripts changed in ways that do not touch
  them.

Release 1.2
-----------

================  ==============================================================
Tag               ``v1.2``
Built from        commit 3631af9
Release run       run 25 (``runs/25-release.rst``), rows ``25-release`` and
                  ``25-release-eco``
Record            clean checkouts of 9924228 (block) and a3ec5f1 (ECO), rows
                  ``25-record`` and ``25-record-eco``
Configurations    ``shimla_me`` and ``shimla_me-eco``
Signed off        yes
================  ==============================================================

Changes
~~~~~~~

Release 1.2 is the second power release. It cut the standard-cell power on
the workload at TT from 17.38 to 16.03 mW on the block and from 17.28 to
15.91 mW on the handed-off ECO layout, which meets the goal of at most
16.5 mW. A breakdown of release 1.1's power by unit and class
(``make power-breakdown``) named the causes (design plan, Power):

- Layer 1 keeps the three products of a channel as one carry-save pair, with
  no product-sum stage (run 23).
- Each lane pair's register holds the whole current pixel for a vector,
  loaded once, instead of a half that changed every cycle (run 23).
- Layer 2's requantizer is clocked for finished sums only (run 23).
- The scan chains are stitched by clock gate, which removed most hold buffers
  on scan hops (run 24).
- The clock tree is planned below a trunk from the floorplan and built once.
  It came out within 0.8% in buffers and 0.1% in clock power on a placement
  with the spare cells moved (run 24).
- The leakage recovery leaves SLVT cells as they are (commit a3ec5f1).

Sign-off
~~~~~~~~

The record was first made from 9924228 in two clean clones, one for the
block and one for the ECO and the views. Every check passed but ``goals``,
which failed only because the pending rows of the power goal no longer had
anything under them, and the rows were removed (commit 931f923). The ECO's
first record run also failed the frozen check, which took each swap of the
block's 7 SLVT cells for a removed cell. The recovery was changed to leave
them (commit a3ec5f1), and the ECO's record was made again from that commit.

The release run, ``make -k signoff`` with the release bars in a clean checkout
of 3631af9, rebuilt both layouts, whose final DEFs equal the record's byte for
byte. The block gave SIGNOFF PASS with 29 checks passed and the ECO with 30,
each matching the record in 18 of 18 items. The project's own checks passed
on both layouts, the hand-off views were built from the ECO's layout and
passed their checks, and the make target ended with status 0. Nothing stood
in ``signoff/pending``.

Open items
~~~~~~~~~~

- Three mutants survive (run 25), the reset value of layer 1's
  ``product_valid``, the spacing of flush steps and the reset value of the
  correlation unit's ``pixel_load_q``.
- The comparisons of the netlists with the RTL hold ``scan_en`` at 0 and leave
  the scan outputs out.
- The reset value of layer 1's bias register carries the excess of a vector's
  product rows, and no testbench run checked it (design review R37).
- Sign-off's frozen check took the swap of an SLVT cell to RVT or LVT for a
  removed cell (run 25).
- Layer 2's clock spread (25.4 ps against 30 ps) was the planned tree's
  tightest, and on release 1.1's netlist the same tree missed the limit
  (run 24).
- Two power measures were not tried, gating the skid buffer's input register
  and a local copy of the sequencer's phase flag at each bank (run 25).

Release 1.1
-----------

================  ==============================================================
Tag               ``v1.1``
Built from        commit 4381a7e
Release run       run 22 (``runs/22-release.rst``), in a clean checkout of
                  cd09147, whose build inputs are those of 4381a7e, rows
                  ``22-release`` and ``22-release-eco``
Record            clean checkout of 4381a7e, rows ``22-record`` and
                  ``22-record-eco``
Configurations    ``shimla_me`` and ``shimla_me-eco``
Signed off        no
================  ==============================================================

Between the build commit and the tag, the reasons given in the pending list
changed beside the documents and run records.

Changes
~~~~~~~

Release 1.1 is the first power release. It cut the standard-cell power on the
workload at TT from 19.52 to 17.38 mW on the block (design plan, Power, and
runs 18 to 22):

- A channel pair's products are reduced to one carry-save pair, and the lane
  pair's current register serves as the lanes' current operand.
- Rounding, shift and saturation of a lane take one stage, and the lanes'
  products are built from radix-4 digit rows.
- The clock tree's leaves are built at the slew aim with the fewest buffers
  (793 to 527 buffers), and setup repair changes only failing paths, which
  leaves no SLVT cell.
- The flops fell from 10,023 to 8,804.

The release also times ``scan_en`` in the shift mode (design review R22),
hands off a timing model for each mode and corner (design review R21),
proves every register's next state of the netlist equal to the RTL (design
review R23), and carries 243 spare cells in nine groups (design review R24).

Sign-off
~~~~~~~~

The record run, ``make signoff`` with ``--record`` in a clean checkout of
4381a7e, passed every check but the power goal, which stands open in
``signoff/pending``. The block read SIGNOFF OPEN with 27 checks passed and
``cell_power_mw`` at 17.385 mW (at most 16.5). The make target stops after the
block's sign-off, so the ECO and the views ran as ``make -k eco-signoff views``
in the same checkout. The ECO read SIGNOFF OPEN with 28 checks passed and
17.279 mW, and the views passed their checks.

The release run, ``make -k signoff`` with the release bars in a clean checkout
of cd09147, rebuilt the same layouts and matched the record in 18 of 18
items. Under the release bars the open goal counts as a failure, so both
verdicts read SIGNOFF FAIL, with 28 and 29 checks passed. The views passed
their checks, and the project's own checks passed on both layouts in both
runs.

Open items
~~~~~~~~~~

- The power goal of at most 16.5 mW, with 17.38 mW on the block and 17.28 mW
  on the ECO's layout (``signoff/pending``). The clock tree had been picked
  among builds whose power differed by 0.4 to 0.8 mW (design plan, Power).
- Three mutants survive (run 22).
- The comparisons of the netlists with the RTL hold ``scan_en`` at 0 and leave
  the scan outputs out.

Release 1.0
-----------

================  ==============================================================
Tag               ``v1.0``
Built from        commit a2c3cbb
Release run       run 17 (``runs/17-release.rst``), rows ``17-release`` and
                  ``17-release-eco``
Record            clean checkout of 6de6301, whose build inputs equal those of
                  a2c3cbb, rows ``17-record`` and ``17-record-eco``
Configurations    ``shimla_me`` and ``shimla_me-eco``
Signed off        yes
================  ==============================================================

Changes
~~~~~~~

Release 1.0 is the first release, the block at 6 lanes with ten memories at
1.0 GHz, its leakage recovery ECO and the hand-off views. It is the first
release under the limits of the RTL freeze:

- The outline is frozen in ``flow/shimla_me.outline`` (312.12 um by
  78.03 um), from which the floorplan reads the die, the core, the memories'
  places and every pin's place. The floorplan check and the views check hold
  the layout and the LEF to it.
- Decap is placed after the hold repair on the global routes and before
  detailed routing (28,876 cells, 63.7 pF), and the final netlists leave it
  out, as they leave out fill and taps.

Sign-off
~~~~~~~~

The first clean checkout, of 6c45de1, failed in two ways. Sign-off refused to
run with ``--release`` and ``--record`` together, and the scan shift and
four-state checks failed, because the final netlist named the decap cells,
which have no simulation model. The record was then written in runs of its
own on 6de6301.

The release run, ``make signoff`` in a clean checkout of a2c3cbb, rebuilt the
block from its RTL to GDS. The block gave SIGNOFF PASS with 29 checks passed
and the ECO with 30, each matching the record in all 17 items. The project's
own checks passed on both layouts, and the hand-off views passed the views
check and views timing. ``make ci`` passed in a fresh clone of 68a7837, whose
build inputs are those of a2c3cbb, in 6.5 minutes.
``scripts/lanes_check.sh`` ran the twelve testbench runs at 4, 5 and 6 lanes
on the RTL of a2c3cbb, and all 36 passed.

Open items
~~~~~~~~~~

- Three mutants survive (run 17), and the verification plan (Known
  weaknesses) explains why no cycle-level run at the ports can see them.
- Sign-off's rtl check settled 402 of 30,852 compare points by 20,000 random
  cycles rather than by proof (run 14, design review R23).
- The Liberty models held the functional mode only, so the SoC could not time
  the scan shift mode with them (design review R21).
