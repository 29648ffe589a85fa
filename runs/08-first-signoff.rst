08 First whole sign-off
=======================

``make signoff`` on the layout of commit 543972f, which rebuilt nothing and ran
the sign-off command in both modes at SS, TT and FF, then the project's own
checks. It took 15 minutes.

Report
------

::

    PASS  slack        36 of 36 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 197 s
    PASS  clocks       10 of 10 items passed, 556 s
    PASS  routing      6 of 6 items passed, 713 s
    PASS  drc          3 of 3 items passed, 819 s
            note: 21991 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 840 s
    FAIL  rtl          5 of 6 items passed, 922 s
            fail registers: 732 of 10023 registers' next states differ from the RTL: u_corr.g_lane[0].u_lane.product_carries[0][10], ...
            note: 48 registers of the final netlist have no partner: u_corr.g_lane[0].u_lane.product_carries[0][15], ...
    figures: setup_slack_ns=0.041359 hold_slack_ns=0.009627 power_mw=81.636
    SIGNOFF FAIL shimla_me (not signed off): 27 passed; failed: rtl, record

The other checks of the command passed, and antenna, frozen, rebuilt, levels
and faults had nothing to judge. Of the project's checks the Vt share, scan
shift, four-state and floorplan checks passed, and the clock report failed::

    clock report: FAIL skew in u_ingress of 46.3 ps is over 30 ps
    clock report: FAIL skew in u_layer1 of 42.4 ps is over 30 ps
    clock report: FAIL skew in u_refbuf.g_bank[1] of 37.1 ps is over 30 ps
    clock report: 177 port registers from -4.4 to +35.4 ps about the mean arrival of 326.7 ps

Causes and fixes
----------------

The lanes declared their stored carry rows from bit 1, and the register check
paired each netlist bit with the RTL bit one place below, while the
equivalence check proved the netlist equal to the RTL. The RTL now numbers
those rows from bit 0 (commit cabc3ee).

runs/signoff.csv had no row for the block, so the record check could not
compare. The next run records one.

The memory buffers of run 05 stood beside the memories, so their input wire,
up to 37 um, loaded a net that also fed other leaf buffers, and the leaves
under it (the skid buffer's ``input_beat`` among them) came 20 ps late. The
tree builder also priced its trunks on M2 to M7, while routing gives the clock
M4 to M7. Each memory buffer now stands a third of the way from its leaf
buffer to the memory and moves one level up the tree where that narrows its
unit's spread, and the clock stage sets the clock's routing layers before the
tree is built.

========================  ==================  ==================
Clock figure (estimate    Run 08 layout       After the fixes
after the tree)
========================  ==================  ==================
Worst skew in a unit      41.6 ps (ingress)   26.7 ps (layer 1)
Port registers            -3.3 to +32.0 ps    -2.8 to +10.2 ps
Insertion at SS           358 to 399 ps       347 to 378 ps
========================  ==================  ==================

========  ======  ===========  ===========
Mode      Corner  Setup, ps    Hold, ps
========  ======  ===========  ===========
func      SS      +41.4        +27.7
func      TT      +297.5       +16.2
func      FF      +365.9       +9.6
shift     SS      +5,565.1     +27.7
shift     TT      +5,697.5     +16.2
shift     FF      +5,765.9     +9.6
========  ======  ===========  ===========

Sign-off gave a clock latency of 302 ps at SS, 44.2 ps of skew, port registers
34.2 ps from the mean and a clock slew of 34.1 ps. Static drop was 0.88% on
VSS. Cells were 88.2% RVT, 6.2% LVT and 5.6% SLVT of 44,291, with 25.4 uW of
standard-cell leakage at TT, 25 C (the memories' typical view adds 1.29 mW).
