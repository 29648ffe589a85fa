27 SLVT swaps in the leakage recovery
=====================================

The first record run of release 1.2's leakage recovery ECO swapped the 7 SLVT
cells of the block, and sign-off's frozen check failed (run 25). The recovery
has left SLVT cells as they are since commit a3ec5f1. This run repeats the
failing case to find whether the script or the check is at fault. Release
1.2's routed block (the release build of commit 3631af9) was copied into a
new build folder, and the recovery script of commit 9924228, which still
swaps SLVT cells, ran on it with the parasitics that ``flow/extract.tcl``
extracted. Those parasitics equal the release's byte for byte. Only the
frozen check of ``signoff/shimla_me_eco.toml`` was then run on the ECO's
layout.

The ECO made the swaps of run 25's first record run, and the check failed in
the same way::

    vt recovery: 7235 candidates off the clock network
    vt recovery: 0 swaps undone on paths under the margin
    vt recovery: L to R, 5795 cells
    vt recovery: SL to R, 5 cells
    vt recovery: SL to L, 2 cells
    vt recovery: func setup 20.1 ps, hold 11.2 ps, setup tns 0.0 ps, hold tns 0.0 ps

    FAIL  frozen       19 of 20 items passed, 121 s
            fail logic: 8621 changes: input3018 (removed), rebuffer260 (removed), rebuffer4 (removed), rst_west_n (its cell or an input differs), u_corr._0527_ (removed) and 8616 more

The check's figures in ``report.json`` are ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 5802, ``cells_moved`` 0 and
``nets_rerouted`` 0. Ports, pins, pin order, outline, placement, the clock
tree and the wires and vias of M1 to M7 passed with no change.

The seven cells
---------------

None of the seven is on a clock net or is a spare. Three serve scan and four
are ordinary logic.

====================  ===============  ===============  ==========================================
Cell                  Base             ECO              Nets
====================  ===============  ===============  ==========================================
``input3018``         HB1xp67, SLVT    HB1xp67, RVT     input buffer of ``scan_in[3]``, scan data
``rebuffer4``         BUFx12f, SLVT    BUFx12f, RVT     ``scan_en`` tree, 7,791 enable pins behind it
``rebuffer260``       BUFx6f, SLVT     BUFx6f, RVT      ``scan_en`` tree, 32 enable pins
``u_corr._0527_``     INVx1, SLVT      INVx1, RVT       data, ``pixel_load_q`` to the enables of the
                                                        three lane pair current gates
``u_layer2._08495_``  FAx1, SLVT       FAx1, LVT        data, layer 2 adder
``u_layer2._08512_``  FAx1, SLVT       FAx1, LVT        data, layer 2 adder
``u_layer2._11176_``  INVx1, SLVT      INVx1, RVT       data, bit 18 of layer 2's queue entries
====================  ===============  ===============  ==========================================

Cause
-----

The script is not at fault. It changes cells only by ``swapMaster`` and
removes or renames none. The ECO's DEF equals the base's once the threshold
voltage suffix of the master names is ignored. Its 5,802 changed lines are
COMPONENTS lines that differ in the master alone, and every cell keeps its
name, place, orientation, source and nets::

    - rebuffer4 BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 38502 37530 ) FS ;
    - rebuffer4 BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 38502 37530 ) FS ;

The kit's LEF abstracts of the five masters are the same in RVT, LVT and SLVT
apart from the name of the implant layer.

The check contradicts itself. Its own figures count no cell removed and 5,802
resized, which are the 5,795 LVT swaps and the 7 SLVT swaps, and its
placement item, which counts a removed cell, passed. The netlists that it
writes from both layouts into its ``frozen`` folder (``start.v`` and
``final.v``) differ in those 5,802 masters alone, and hold the seven cells
under the same names and connections. Its logs there hold nothing but the
reading of the LEF and DEF files. The report names five of the 8,621
changes, and ``rst_west_n`` (the reset register at the west edge) is a flop
whose own cell is the same in both layouts. Beyond the seven cells, 8,614
remain, the number of functional flops (every flop but the 18 spares). These
are exactly the flops that the seven cells reach forward through logic and
registers in the base DEF, so the count follows from the seven false
removals.

Earlier ECOs passed the same check with thousands of swaps from SLVT (2,348 to
RVT and 286 to LVT in run 17), and each left some SLVT cells in the layout.
This ECO leaves none. That is the one difference seen from outside the check,
and the check was not probed further. The version of sign-off in those runs
is not recorded.

The recovery script stays as in commit a3ec5f1, because a pending row under
which nothing fails must be removed. When SLVT swaps are allowed again, as
the plan (Vt plan) intends, the check's fault stands in ``signoff/pending``
with this row::

    shimla_me-eco:frozen:logic  tool: calls the 7 cells swapped from SLVT to RVT or LVT removed and flags the 8,614 flops after them, while its own figures count 0 removed and 5,802 resized and its start.v and final.v differ only in those masters (run 27)

Figures
-------

=============================================  ==================  ==================
Item                                           Run 25 ECO,         Run 26 ECO,
                                               SLVT left           SLVT swapped
=============================================  ==================  ==================
Swaps L to R, SL to R, SL to L                 5,797, 0, 0         5,795, 5, 2
RVT, LVT, SLVT (vt share)                      94.7, 5.2, 0.0%     94.8, 5.2, 0.0%
SLVT cells                                     7                   0
Standard-cell leakage, TT 25 C                 8.13 uW             8.05 uW
Setup at SS, func (ECO session)                +20.1 ps            +20.1 ps
Hold at FF (ECO session)                       +11.2 ps            +11.2 ps
Frozen, items passed                           20 of 20            19 of 20
Frozen, cells resized and removed              5,797 and 0         5,802 and 0
=============================================  ==================  ==================

Leakage is that of the project's Vt share script, here to two decimals. The
base has 11.64 uW.

What was not run
----------------

Only the frozen check ran on this ECO. Its other sign-off checks, its GDS and
the project's clock report, scan check and four-state check were not run, and
its timing is that of the ECO session. The 1.2 GHz grade's ECO, whose closure
is expected to hold many more SLVT cells, has not been built, so whether the
check fails there too is not known.
