03 Port buffers, scan_en tree and the first clock tree
======================================================

The RTL changed in the working tree between run 02 and this one (28,768 cells,
8,258 registers), and placement gained a buffer at every port and a buffer tree
on ``scan_en``. Without them 36 outputs had no buffer, and ``scan_en``, held by
case analysis, kept its 8,000 loads unbuffered. The first clock-tree script
then ran on that placement.

Placement
---------

::

    worst slack max 10.9
    tns max 0.0

The ten worst endpoints are the layer-2 product sum (``product[0][7]`` to
``sum[15]``, +10.9 ps, an eight-product sum built as a chain of RVT full adders
with 90 to 143 ps slews) and the layer-1 products of weight memory 1
(``products[1][6][14]``, +14.4 ps, and ``products[1][1][14]``, +21.2 ps).
The port buffers moved the worst path from the layer-1 loop to these two.

Clock tree
----------

LVT buffers with M5 wire values, the memories' clock pins hung afterwards on the
nearest leaf of the ungated tree. Insertion delay is about 300 ps at SS. After
the tree and before repair::

    setup  -24.751 ps   u_layer1.products\[1\]\[6\]\[14\]$_DFF_P_/D
    hold   -35.035 ps   u_refbuf.g_bank\[1\].u_bank.u_macro/addr_in[5]

Repair swapped 4,290 cells to a faster Vt and added 2,243 hold buffers (+1.9%
area), most of them on the banks' address and write pins, which need 50 ps of
hold. After repair::

    worst slack max 20.5
    worst slack min 10.0
    tns max 0.0

======================  ===========  ===========
Figure                  Placement    Clock tree
======================  ===========  ===========
WNS at SS               +10.9 ps     +20.5 ps
Hold margin             --           +10.0 ps
Cells                   30,388       33,121
RVT / LVT / SLVT        89 / 11 / 0  86 / 7 / 7 %
======================  ===========  ===========

Hold is judged here with both corners loaded in one session, which the sign-off
check does not do; the fast-corner figure is not yet read on its own. Routing
was not run.
