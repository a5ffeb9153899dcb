r405-compact-routability: the placer's routability aim, the pass-through geometry and the clock layers
=======================================================================================================

After r403 and r404 the band itself was the limit: the heat map showed the
lanes and the region's read multiplexers near full from x 920 to 2,160 um,
and every edge left over was horizontal there. Global placement's own routing
estimate (GPL-0047) put the worst 1% of the band at 1.04 of its target, where
the route stage's global routing then overflowed, so its routability passes
hardly swelled a cell. Each row below is one ``make route
CONFIG=mcdi_compact`` with 4 threads, from the floorplan, with r403's
settings (one column a stage, density 0.36) and the change named:

================================================  =====  ======  =========  =========
change                                            edges  after   core_clk   core_clk
                                                  over   repair  setup ss   hold ff
================================================  =====  ======  =========  =========
none (r403)                                       19     16      +0.839     +0.065
cells swell at 90% of the reduced capacity        7      6       +0.226     +0.072
at 85%                                            10     11      +0.791     +0.068
at 80%                                            5      7       +0.695     +0.073
90%, read multiplexer padding widened             27     156     +0.152     +0.073
80%, stage registers and pins in bit order        23     16      +0.442     +0.073
90%, in bit order                                 6      2       +1.038     +0.054
90%, bit order, every second register 30 um east  2      1       +0.967     +0.094
80%, bit order, 30 um stagger                     5      2       +1.282     +0.100
as row 8, 60 um stagger                           5      4       +0.846     +0.067
as row 8, steeper swelling (coefficient 4)        1      2       +1.320     +0.072
as row 8, no timing-driven placement              7      5       +0.815     +0.086
as row 8, net weights capped at 2                 1      1       +0.192     +0.090
as row 8, clock nets on met4 and met5             1      1       +0.428     +0.053
as row 8, bits spread over 540 um                 1      1       +0.786     +0.085
540 um, clock nets on met4 and met5               0      2       +0.206     +0.078
500 um, clock nets on met4 and met5               1      1       +0.776     +0.075
500 um, clock nets on met3 to met5                2      2       +0.582     +0.053
460 um, clock nets on met4 and met5               6      1       +1.267     +0.084
================================================  =====  ======  =========  =========

Rows 6 and on carry the pass-through fixes of design review D2 and D3.
The stage registers had stood in name order, because their names carry escaped
brackets that the bit pattern of ``flow/place.tcl`` missed, and the pins had
been packed into 98 um by the grouped pin constraint. ``mcdi_compact`` now
reads the bit through the escape and gives each pin a region of its own at the
height of its register (``passthrough_bit_rows``). The released revisions keep
their order, so that their layouts stay as released. With every second register
30 um east of the others, each column holds a register in every other row, and
the band's cells route across it on met1. A wider padding of the multiplexer
cells that sat at the edges, and a lower aim of 85% or 80%, did not help
further.

Below two edges the changes no longer ranked cleanly. The runs differ by one
or two edges for changes that should matter little, so the last rows were
judged by where their edges lay, not by their count alone. With the bus over
394 um its lowest bits met the wires from the south pins at the mouth of
gap 1, and the edges left lay there or in the lanes. Spread over 500 um, the
bus takes about a fifth of the met3 tracks wherever it runs, and it stays
27 um clear of the band's edges. Clock nets on met4 and met5 move the clock's
horizontal runs from met3, which carried 51% of its capacity, to met5, which
carried 9%; after the change met5 carried 28% and met3 49%.

The settings of the 500 um row with clock nets on met4 and met5 were taken.
Built again with 8 threads on CPUs 8-14 from the committed settings, the
layout gave the same figures. The route stage's report kept one edge, at
x 855.6 um, y 476.1 um, where the band meets the halo of ``u_win_next_even``:
two clock nets on a gcell edge whose met5 share cannot take both.
``make check-reserve``, which routes the final layout's cells again at the
same reserves, found no edge over on any layer:

======  =========  =========  =======  ===========
layer   capacity   demand     usage    edges over
======  =========  =========  =======  ===========
met1    491,239    175,536    35.73%   0
met2    436,300    176,666    40.49%   0
met3    324,957    159,966    49.23%   0
met4    225,571    47,030     20.85%   0
met5    65,272     18,173     27.84%   0
======  =========  =========  =======  ===========

At a reserve of 25% on met1 and met2 and 20% above (``make check-reserve-bad``)
the same layout had 19 edges over, so the margin is small. Its whole sign-off
then failed on one net (run r406), and the change that mended it moved cells
enough to bring one edge back.

.. image:: pictures/r405-congestion.png
   :width: 600

The map is that of the taken settings' layout before run r406, with the route
stage's one edge in magenta. Its routed layout:

.. image:: pictures/r405-layout.png
   :width: 600

Both pictures are generated by ``scripts/congestion_map.tcl``,
``scripts/congestion_picture.py --report`` and ``scripts/layout_picture.tcl``
from that build folder, which run r406 then rebuilt.
