42 Ingress reset mend, new layouts of every configuration
=========================================================

Cause
-----

The ingress's ``feat_tready`` register was cleared only by the unit's reset
stage ``reset_n``, which is ``rst_west_n`` registered once more. At edge
``E + 1`` of a reset the register still loaded the value of a free input
entry, so ``feat_tready`` was high in the cycle after edge ``E + 1``, a beat
offered then moved at edge ``E + 2``, and the ingress cleared the entry that
took it at that same edge. The stream after the reset was then one beat
short. The locked testbench offers the next beat in the cycle after edge
``F`` of a one-cycle reset, which is the cycle before edge ``E + 2``, and
fails any beat accepted at edges ``E + 2`` to ``F + 2`` (interface
specification, Reset).

Mend: ``feat_tready`` is also cleared while ``rst_west_n`` is low, one edge
earlier, and leaves reset as before (``rtl/shimla_ingress.sv``, commit
65d352b). The patched copy and the derivative's copy take the change from
the RTL, since neither patch touches those lines.

Simulation
----------

Before the mend, every one-cycle reset run of the locked bench failed on the
frozen RTL (``reset_ingress``, ``reset_egress``, ``reset_weights``,
``reset_bias`` at ``+reset_cycles=1``), and ``packet_reset`` at
``+reset_cycles=1`` failed on the patched and the four-lane copies. With the
mend all of them pass, and so do the twelve runs of the bench and the
coverage and mutant checks of the frozen RTL's sign-off (99.2% of lines,
98.1% of branches). The block configurations now run
``reset_ingress`` at ``+reset_cycles=1`` as an extra bench run.

Layouts
-------

The netlists changed at every configuration, so every layout was built
again at 8 threads with the released flow, and each grade's leakage recovery
and packet ECO ran again on the new layout. Four faults of the flow came up
on the new layouts, each mended in a commit of its own:

=======  ==========================================  ============================================
Commit   What came up                                Change
=======  ==========================================  ============================================
9632f39  the packet ECO fed the next flop's scan     the next flop's scan input hangs on the
         input straight from the spare flop, which   repeater beside the spare flop; the hop
         runs on the ungated clock: on release       out of the flop now holds by 53.9 ps at
         1.6's 1.2 GHz layout the hop missed hold    1.0 GHz and 49.5 ps at 1.2 GHz in the
         at FF by 0.26 ps                            shift mode
fe9054a  the 1.0 GHz grade's clock stage counted     the balance script skips names that
         balance buffers past index 1000, where the  exist, and the route stage's content sum
         route stage starts, and routing stopped on  counts that script
         a name clash
e8bded8  on the 1.2 GHz grade's new placement the    the control group stands at the median of
         control group of spare cells stood 50 um    the ingress's configuration write and
         from the configuration registers; the       target registers; every cell is within
         packet ECO's wire to them cost 36 ps on     34.9 um of a group at 1.0 GHz, 34.8 um at
         the gate-enable paths from ``cfg_write``    1.2 GHz and 42.9 um on the derivative
         (-5.1 ps at SS) and moved scan port arcs
         by up to 0.83 ps
102e03e  the leakage recovery had taken the          paths from the six configuration registers
         ``cfg_write`` paths from +71.4 ps to        that the packet ECO taps keep 20 ps above
         +30.8 ps at 1.2 GHz, leaving the ECO no     the 20 ps setup margin on a grade; they
         room for its load                           end at +46.2 ps before the ECO (base
                                                     +114.3 ps); the derivative's recovery
                                                     layout stayed byte for byte
1c99bcc  the spare flop took its scan enable from    the spare flop's scan enable comes from
         the next flop's branch, which grew by the   the branch of the nearest scan flop
         hop's length and moved the 1.0 GHz grade's
         shift-mode ``scan_en`` arc by 17 ps
=======  ==========================================  ============================================

Results
-------

Figures from sign-off with ``--record`` on each layout of commit 1c99bcc's
flow, written to ``runs/signoff.csv`` (commit 18124ae), against release 1.6
(runs 39 and 41). Power is the standard cells' power on the workload at TT.

=========================  ==================  ==================  =============  ==========
Configuration              Power, 1.6 and 1.7  Setup at SS, 1.7    Hold, 1.7      Cells from
                           (mW)                (ps)                (ps)           synthesis
=========================  ==================  ==================  =============  ==========
``shimla_me``              15.58, 15.559       +44.7               +10.6          36,466
``shimla_me-eco``          15.51, 15.408       +24.6               +10.6          36,466
``shimla_me-packet``       15.51, 15.408       +24.6               +9.9           36,466
``shimla_me_1200``         19.60, 19.578       +31.5               +10.9          37,959
``shimla_me_1200-eco``     19.46, 19.394       +23.6               +10.9          37,959
``shimla_me_1200-packet``  19.46, 19.394       +23.6               +10.9          37,959
``shimla_me_4lane``        11.425, 11.524      +53.4               +12.3          29,168
``shimla_me_4lane-eco``    11.327, 11.419      +22.9               +12.3          29,168
=========================  ==================  ==================  =============  ==========

The derivative's two configurations miss the power goal of 11.0 mW, as in
release 1.6. The record runs ran sign-off's groups that give the recorded
figures; the whole sign-off of these layouts with the release bars is run 43.

The packet ECO on the new layouts (``make packet-report``):

=================================================  ===================  ===================
Path                                               1.0 GHz              1.2 GHz
=================================================  ===================  ===================
configuration write to the flop, setup             +519.1 ps            +216.8 ps
flop to the row-end register, setup                +519.8 ps            +380.3 ps
hold at the flop's D                               +45.7 ps             +57.7 ps
scan hop into the flop, hold in shift              +9.9 ps              +29.5 ps
scan hop out of the flop, hold in shift            +53.9 ps             +49.5 ps
shift gate enable, setup before and after the ECO  +33.7 and +32.9 ps   +54.2 and +52.5 ps
paths from the six tapped registers, before and    +238.7 and           +46.2 and +37.0 ps
after the ECO                                      +224.6 ps
=================================================  ===================  ===================

Both grades put the spare flop in the control group, at (138.6, 56.6) um and
(139.2, 63.9) um, and stitch it into chain 5 ahead of
``u_ingress.spare_beat[7]`` and ``u_ingress.spare_beat[4]``. The ECO routes
24 nets again at each grade. The repeater's edge at layer 2's gate is
189.3 ps at 22.7 fF and 220.8 ps at 26.2 fF at SS, and the flop's 52.1 and
52.7 ps. The 1.2 GHz grade's packet layout of this run masked a repair
inverter that also feeds the line queue's control, and failed sign-off's
equivalence checks in run 43, which lays it out again.

The hand-off views of each grade's packet layout agree with those of its
leakage recovery layout within 0.04 ps at 1.0 GHz and 0.45 ps at 1.2 GHz on
every port arc (``make views-compare``), and the derivative's views check
passed. The views' clock insertion at SS spans 320.0 to 395.8 ps at 1.0 GHz
(272.5 to 343.9 ps in release 1.6) and 302.8 to 375.0 ps at 1.2 GHz (208.6
to 316.1 ps), so the SoC times the new views (integration notes, Port timing
in release 1.7).
