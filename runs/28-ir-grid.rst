28 A stronger grid under the south weight memory and the row ends
=================================================================

The 1.2 GHz grade raises every current in the static IR analysis by about 1.2,
and its limits count 4.8 and 2.4 mW for the memories. Sign-off's ir check was
first run on release 1.2's layout (run 25) with each grade's limits, fed at the
M8 landing points of ``signoff/block.toml``. The 1.2 GHz runs took the
workload at 0.833 ns. The power in the table is the standard cells' figure,
the memories' Liberty figure and the memories' allowance, which the analysis
adds up::

    fail drop/VDD: 1.0403 % (at most 1), 7.28 mV at u_layer1.g_memory[0].u_weights.u_macro (115.82, 11.904)
    fail drop/VSS: 1.0503 % (at most 1), 7.35 mV at u_layer1.g_memory[0].u_weights.u_macro (115.82, 11.52)

=============  =========================  ===========  ===========
Limits         Power in the analysis      VDD          VSS
=============  =========================  ===========  ===========
1.0 GHz        16.04 + 28.43 + 34.0 mW    0.871%       0.879%
1.2 GHz        19.22 + 33.84 + 40.8 mW    1.040%       1.050%
=============  =========================  ===========  ===========

Both grades read their worst drop at the south weight memory.

Cause
-----

The south weight memory stands from 1.1 to 22.7 um, wholly below the first M8
strap at the worst offset (19.06 um). Its current enters the M7 pins at the
landing points and reaches the memory only where the M7 pins cross the M6
stripes, once every 5.4 um. At 1.2 GHz the M7 pin over the memory's centre
carried 2.4 mA from its landing point down to the crossing at 18.18 um, and
1.6 mA of that went through the crossing's six V6 cuts, so these two steps
alone took about 3.8 mV of the 7.28 mV. The memory's own M5 stripes and M4 bars
took the rest.

The next drops were standard cells at row ends beside a memory. A row cut
short by a memory's halo can end 5 um from the nearest M5 stripe at a pitch of
5.4 um, and the clock buffers placed there draw their current along the
follow-pin rails. At 1.2 GHz ``clkbuf_balance_1115`` (16.7, 1.35), west of the
line buffer, read 0.960% on VDD and ``clkbuf_plan_68`` (279.2, 36.7), east of
bank 4, read 0.996% on VSS.

Change
------

The south weight memory has a macro grid of its own (``flow/pdn.tcl``). Its M6
stripes stand every 2.7 um, at the core's positions and midway between them,
so a landing point has crossings on both sides of it within 1.35 um and the
memory has twice the V6 cuts. Its M5 stripes are 0.408 um wide instead of
0.216 um. Bank 1 closes that band to the west, and release 1.2 routed only 49
of the 337 M6 tracks over the memory. The core's M5 stripes stand every 2.7 um
instead of 5.4 um. The M7 pins, the outline and the M8 condition are
unchanged, and the landing points that ``scripts/ir_sources.tcl`` writes from
the new layout equal those of ``signoff/block.toml``.

Each step was first tried on release 1.2's routed database, with the grid
taken off and built again by the changed script, and then judged by
sign-off's ir check with the 1.2 GHz limits. The same procedure with the
release's own script gave the release DEF byte for byte. M5 alone did little,
which showed that the crossings, not the memory's own stripes, held the drop.

=====================================================  =======  =======  ==========================
Grid on release 1.2's layout, 1.2 GHz limits            VDD      VSS      Worst place
=====================================================  =======  =======  ==========================
release                                                 1.040%   1.050%   south weight memory
south weight memory: M5 0.408 um                        1.021%   1.011%   south weight memory
and M6 every 2.7 um over it                             0.960%   0.996%   row ends, see above
and the core's M5 every 2.7 um                          0.856%   0.824%   middle weight memory
=====================================================  =======  =======  ==========================

Build
-----

Release 1.2's netlist (``1_synth.v`` of run 25) was taken through the
floorplan, placement, clock tree, routing and final stages with the change, at
4 threads (``make THREADS=4 -o build/shimla_me/1_synth.v final``), and the
floorplan check passed. Sign-off's ir check on that layout::

    pass drop/VDD: 0.85557 % (at most 1), 5.99 mV at u_layer1.g_memory[1].u_weights.u_macro (115.82, 34.56)
    pass drop/VSS: 0.82357 % (at most 1), 5.77 mV at u_layer1.g_memory[1].u_weights.u_macro (115.82, 34.176)

=============  ======================  =======================  =======================
Limits         Rail                    Release 1.2 (run 25)     This run
=============  ======================  =======================  =======================
1.0 GHz        VDD                     0.871%, 6.10 mV          0.716%, 5.01 mV
1.0 GHz        VSS                     0.879%, 6.16 mV          0.690%, 4.83 mV
1.2 GHz        VDD                     1.040%, 7.28 mV          0.856%, 5.99 mV
1.2 GHz        VSS                     1.050%, 7.35 mV          0.824%, 5.77 mV
=============  ======================  =======================  =======================

The worst place moved to the middle weight memory, with the south one 0.853%
and 0.798% at 1.2 GHz. The highest standard cell read under 0.6%. The
standard cells drew 16.08 mW at 1.0 GHz and 19.28 mW at 1.2 GHz, against
16.04 and 19.22 mW on the release layout.

The build routed with no violation, and the route stage read +20.3 ps of
setup and +9.7 ps of hold at 1.0 GHz. Sign-off's slack check passed its 36
items on it. On release 1.3's own layouts (run 32), which carry the change,
the drop is 0.72% at 1.0 GHz and 0.86% at 1.2 GHz, and both routed with no
violation.

Not run or not covered
----------------------

The 1.2 GHz figures come from the 1.0 GHz grade's layout with the grade's
limits and workload period. The grade's own closure will move cells and
change their power. Every figure rests on the memories' typical-only views and
allowances, so the drops are estimates. Only the ir and slack checks ran, and
DRC, LVS and the rest of sign-off did not.

Feed offsets
------------

The feed points of ``signoff/block.toml`` put the first M8 strap at y =
19.06 um, the worst offset of run 07. On the 1.2 GHz grade's currents that is
no longer the worst for every memory: release 1.2's layout read 0.956% on VDD
and 1.023% on VSS with the straps at y = 8.5 um (+18 k). This change, which is
the grid of release 1.3, swept over five offsets on release 1.2's netlist,
peaked at 0.946% at y = 8.5 um, at the middle weight memory, so it holds the
1% at every offset sampled. A later grid, with M6 every 2.7 um over all three
weight memories and their M5 as before (commit 5e66bb0, branch only), read
0.851% and 0.815% at y = 19.06 um and at most 0.644% at three other offsets,
with setup at +30.6 ps at 1.0 GHz; it came after release 1.3 was built and is
not in it. The offset was sampled, not swept finely.

