06 Routing to GDS and the sign-off timing checks
================================================

Routing on M2 to M7 (clocks from M4 up), hold repair in both corners and both
modes on the global routes, detailed routing, fill, and the KLayout merge of the
final DEF with the kit's cell layouts.

Router violations
-----------------

With the three weight memories stacked edge to edge, two pins at the top corner
of one memory were too close to the metal of the next::

    violation type: Metal Spacing
        srcs: net:u_layer1._01491_ inst:u_layer1.g_memory\[0\].u_weights.u_macro
        bbox = (141.5980, 22.7040) - (141.6220, 22.7520) on Layer M4

The column now leaves four rows (1.08 um) between stacked memories. Memories
standing back to back 20 nm apart broke the M4 spacing between their
obstructions, three markers, so they now stand 74 nm apart. Detailed routing
then ends with no violation.

Sign-off timing checks
----------------------

``signoff run --only timing`` on that layout (commit 7429ead) passed all eight
checks::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    figures: period_ns=1 setup_slack_ns=0.061872 hold_slack_ns=0.009672 timed_endpoints=41418

========  ======  ===========  ===========
Mode      Corner  Setup, ps    Hold, ps
========  ======  ===========  ===========
func      SS      +61.9        +24.9
func      TT      +237.8       +17.3
func      FF      +330.8       +9.7
shift     SS      +5,469.0     +24.9
shift     TT      +5,637.8     +17.3
shift     FF      +5,730.8     +9.7
========  ======  ===========  ===========

Clock latency at SS is 290 ps, skew 24.4 ps, port registers 11.6 ps from the
mean and clock slew 32.9 ps. The project's clock report on sign-off's
slow-corner extraction gives insertion from 305 to 328 ps, at most 18.5 ps of
skew within a unit, port registers from -1.9 to +8.0 ps about the mean and
95.6% of the flops behind a clock gate.

The flow's own extraction gave +37.2 ps setup and +10.3 ps hold, 24 ps short of
sign-off's setup slack. The layouts after this one carry the denser power grid
of run 07.
