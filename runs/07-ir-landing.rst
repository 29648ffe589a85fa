07 Static IR drop at the M8 landing points
==========================================

The block's share of the static drop is 1% per rail, measured from its M7
straps with the supply fed only where the SoC's horizontal M8 straps cross them.
The landing points come from ``scripts/ir_sources.tcl``, which puts an M8 strap
of each rail at an offset and every pitch above it and keeps the crossings with
the M7 straps of the same net. Each rail is taken at its own worst offset. The
runs used ``signoff run --only power,ir`` with the workload's activity (81.8 mW
at TT, the memories as the limits file and their Liberty state).

Cause
-----

With the M7 straps of the first grid (0.544 um every 10.8 um for each rail) and
a 36 um M8 pitch whose first strap lies 36 um above the core's south edge, the
bottom half of the strip hangs from one row of landing points::

    fail drop/VDD: 4.103 % (at most 1), 28.7 mV at u_layer1.g_memory[0].u_weights.u_macro (116.198, 11.904)
    fail drop/VSS: 4.2853 % (at most 1), 30 mV at u_layer1.g_memory[0].u_weights.u_macro (116.198, 11.52)

M7 allows no strap wider than 0.544 um, and at sign-off's 0.401 ohm a square
36 um of one strap is 26.5 ohm. The drop across the standard cells rose from
about 1 mV beside the landing rows to 15 to 20 mV at the south edge. On top of
that, each memory's current enters its M4 supply bars, of about 5 ohm per um,
and the weight memories showed the largest local rise.

Fix
---

The M7 straps stand twice as dense (5.4 um), the memories' M5 stripes stand
1.35 um apart at 0.216 um instead of 2.7 um at 0.12 um, and the M8 pitch that
the integration notes state is 18 um. The worst offset of that pitch puts the
first strap 18 um above the core's south edge, where the memories draw most.

=========  ===============  ========  ========  ===========  ===========
M7 pitch   Memory M5        M8 pitch  First     VDD          VSS
                                      strap
=========  ===============  ========  ========  ===========  ===========
10.8 um    0.12 @ 2.7 um    36 um     36.9 um   4.10%        4.29%
5.4 um     0.12 @ 2.7 um    18 um     19.06 um  1.10%        1.18%
5.4 um     0.12 @ 2.7 um    18 um     4.97 um   under 1%     1.01%
5.4 um     0.12 @ 1.35 um   18 um     19.06 um  0.97%        0.98%
5.4 um     0.12 @ 1.35 um   12 um     13.06 um  0.72%        0.69%
5.4 um     0.216 @ 1.35 um  18 um     19.06 um  0.87%        0.88%
=========  ===============  ========  ========  ===========  ===========

The last row is the configuration of ``signoff/shimla_me.toml``. The worst point
stays at the pins of the bottom weight memory, whose figure rests on the kit's
typical-only view and the limits file's 2 mW, so it is an estimate. With the
first strap 4.97 um above the south edge, which leaves the top 18 um hanging,
the drop was lower at every grid tried.
