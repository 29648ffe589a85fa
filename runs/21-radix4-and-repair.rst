21 Radix-4 lane rows, the tree's aim in sessions of its own, and setup repair of failing paths
==============================================================================================

Run 20 left three causes in the way of the power goal. The lanes' product
stage was their tightest, and the repair hung 300 buffers (0.44 mW) on the
shared current register to close it. Whether a clock tree came out at about 500
or about 700 buffers depended on chance. And the setup repair sized every cell
for slack, about 9,000 cells to LVT and SLVT a build, on paths that met.

Each product in the lanes is now four radix-4 digit rows of the reference byte
(commit 877cc99). A review found that digits taken from the current byte put
the encoder behind the shared register and its wire (design review R33), so
the digits come from the lane's own reference register. Layers 1 and 2 were
also built with digit rows in one build (g below), which proved equal to the
RTL but cost 0.22 mW more in layer 1 than the AND rows of commit f26e4ce, so
the layers kept the AND rows.

The tree is built at 50, 55 and 60 ps in sessions of their own from the
placement, and the clock tree stage builds the aim with the fewest buffers.
In build h the three sessions counted 533, 502 and 506 buffers, and the stage
built 502 again. The setup repair changes only the cells of failing paths
(``-few_cells``), which resized 7 cells at the clock tree stage of build i.

Each build went to GDS, and sign-off ran its power and slack checks on it:

=====  ===========================================  ========  =========  ===========  ===========  =====================
Build  Change against the build above               Buffers   Clock, mW  Cells, mW    Setup at SS  RVT, LVT, SLVT
=====  ===========================================  ========  =========  ===========  ===========  =====================
f      radix-4 lanes (digits of the current byte)   492       2.71       17.33        +25.1 ps     81.5, 7.8, 10.7%
g      f with radix-4 layers 1 and 2                712       3.06       17.99        +39.9 ps
h      digits of the reference byte, tree aims in   502       2.68       17.57        +20.0 ps     78.2, 9.5, 12.3%
       sessions of their own
i      h with the layers' AND rows, repair of       527       2.71       17.39        +29.3 ps     84.0, 16.0, 0.0%
       failing paths only
j      i with every cell sized by the repair        527       2.72       17.47                     80.5, 8.7, 10.8%
=====  ===========================================  ========  =========  ===========  ===========  =====================

Sign-off's rtl check proved every register's next state of builds g, h and i,
with no random-cycle note (6 of 6 items), in 286 to 429 s against run 17's
1,068 s. Builds h and i passed the electrical check as well.

Against run 20's build a, which had the lowest figure of all (16.64 mW, with
the layers' plain multiplies and no spares), build i spends 0.18 mW more in
layer 1, whose AND rows the proof needs, 0.26 mW more in the lanes' flops and
0.07 mW more in repair buffers. Its flops carry the 30 lane copies of the shift
and the 18 spare flops.

The leakage recovery ECO of build h stopped at 12.3 ps of setup against the
base's 13.6 ps, and that of build i at 11.3 ps against 11.4 ps, with no swapped
cell left on the worst path or its nets. The ECO now also undoes the swaps that
drive other inputs of a path's cells and, for an end still under the base's
slack, every swap in its fan-in cone, and times the design anew before its
checks (commit 4113794 and later). Build h's ECO then kept 13.6 ps.

Build i's figures leave the goal of 16.5 mW about 0.9 mW away on the block.
