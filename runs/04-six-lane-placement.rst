04 Floorplan and placement at six lanes
=======================================

The first placement at six lanes, from a synthesis of 37,005 cells (10,023
registers, 11,814 um2 with the memories). The floorplan takes its outline from
the cell and memory area at 54% utilization, which gives a die of 312.12 um by
78.03 um.

Region widths
-------------

The floorplan sized its regions from the planned unit areas of four lanes. At
six lanes the last bank pair no longer fitted::

    floorplan: u_refbuf.g_bank\[5\].u_bank.u_macro does not fit east of 277.16 um

The regions are now sized from the synthesized cells of each unit. The strip is
a sequence of memory columns and runs of rows, and each run is made as wide as
its cells need at one density across the strip, counting the rows above the
memory columns beside it. Bank 1 and the weight column, and banks 3 and 4, stand
back to back with 74 nm between them, so that only the line buffer and bank 0
need 14 um of rows behind them. The runs come out sized for a density of 44%::

    floorplan: rows layer2 from 36.2 to 55.9 um
    floorplan: rows channel0 from 72.7 to 91.0 um
    floorplan: rows middle from 124.5 to 206.8 um
    floorplan: rows channel1 from 223.5 to 241.8 um
    floorplan: rows channel2 from 275.3 to 293.7 um

Lanes beside their banks
------------------------

Without guidance, global placement put lanes 0 and 1 between 149 and 181 um,
east of the weight column and 60 um from their banks (54 to 106 um), and layer 1
in their channel. Fences for the lanes alone act as exclusive regions in the
placer, so every unfenced cell was pushed into the 69 um west of bank 0, and the
clock tree built on that placement had 650 ps of skew and 793 ps of slew,
because its buffers could not enter the fenced rows.

The floorplan now fences every cell for the first global placement: each lane
with its bank's registers and its holding register in its half of the channel
and above its bank, layer 2 and the egress west of bank 0, and the rest in the
middle. Placement orders the scan chains on that result, lifts the fences, and
places again from there with timing.

=================  ===================  ==================
Unit               Bank or channel, um  Cells placed, um
                                        (10% to 90% of x)
=================  ===================  ==================
lane 0             bank 0, 56 to 73     66 to 81
lane 1             bank 1, 91 to 108    83 to 99
lane 2             bank 2, 207 to 224   214 to 230
lane 3             bank 3, 242 to 259   235 to 251
lane 4             bank 4, 259 to 275   266 to 283
lane 5             bank 5, 294 to 311   285 to 300
layer 1            weights, 108 to 125  133 to 169
=================  ===================  ==================

Figures
-------

=============================  ==================  ==================
Figure                         Unfenced            Seeded by fences
=============================  ==================  ==================
Placed WNS at SS, func         +25.7 ps            +13.9 ps
Placed TNS                     0                   0
Lanes 0 and 1 at their banks   no, 60 um east      yes
Utilization, floorplan/placed  54.4% / 55.3%       54.4% / 55.3%
SLVT after placement           0                   0
=============================  ==================  ==================

SLVT is barred until the timing repair after the clock tree. Later changes of
the power grid moved the placed WNS between -11.8 and +13.9 ps from run to run,
within the 50 ps that the plan allows. The floorplan check passes::

    floorplan check: die 312.12 x 78.03 um, utilization 54.4% at the floorplan and 55.3% placed, 10 memories, chains 1253 1253 1253 1253 1253 1253 1253 1252
