r401-compact-open-channels: first global-route trial of mcdi_compact in the slot
==================================================================================

The first floorplan of ``mcdi_compact`` (commit ``072b831``) put ``mcdi_lp``'s
netlist into the 2,759.54 x 1,517.76 um die: the base's macro order, origins 1,
21, 48 and 75 pitches of 26.97 um, a central band of 562.6 um, vector pins over
the north row's west end, AHB-Lite inputs over gap 0 and outputs over gap 1. To
give the band's logic more room, the outer channels were left open to the
placer, with soft blockages over the gaps alone (``channel_blockage gaps``). The
target density stayed at the base's 0.30. ``make route CONFIG=mcdi_compact``
(8 threads, CPUs 0-7) ran every stage to detailed routing in a few minutes.

Global routing left 1,855 gcell edges over the reduced capacity, 2,076 after
repair, against none in ``mcdi_lp``. Detailed routing still ended with no
violation, and the timing closed (core_clk setup +0.279 ns at ss, hold +0.057 ns
at ff after extraction), but the reserve was gone::

    route: congestion: 1855 gcell edges over the reduced capacity
    route: congestion_repair: 2076 gcell edges over the reduced capacity

Almost every edge was vertical, in the gaps and row ends of the macro rows:

==================  =============  ==================
strip               edges over     tracks over, summed
==================  =============  ==================
south west end      197            431
south gap 0         282            230
south gap 1         347            740
south gap 2         220            203
south east end      304            1,182
north west end      178            459
north gaps 0 to 2   2              0
central band        32             0
==================  =============  ==================

The cause was the open channels. The placer put about 740 registers of the
interpolator, the region buffers and the checker, with their gates, into the
outer channels, because the band was crowded and the channels were not. Their
nets then crossed the strips between macros: 104 to 155 vertical wires through
each south strip at mid-height (``8_route.def``), against about 120 tracks of
met2 and met4 after the reserve in a 45 um gap. The channels themselves carried
few wires along their length.

Fix: the outer channels and the gaps keep their soft blockages during global
placement, as in the base, and the band takes the logic at a higher target
density (run r402).

.. image:: pictures/r401-congestion.png
   :width: 600

The map shows each gcell's global-route usage of the route stage's reduced
capacity, from blue through green and yellow to red at full, with the edges of
the route stage's report in magenta (``scripts/congestion_map.tcl`` on
``8_route.def``, then ``scripts/congestion_picture.py --report``). The routed
layout:

.. image:: pictures/r401-layout.png
   :width: 600

Both pictures are generated (``scripts/layout_picture.tcl`` and the two scripts
above) from this run's build folder, which is not kept in the repository.
