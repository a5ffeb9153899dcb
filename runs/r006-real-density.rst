r006-real-density: a lower placement density, pinned drivers and the pass-through columns
=========================================================================================

After r005 the placed design met every target, but the picture showed all logic in one block of
about 62% density in the middle of the central band, with the band's west and east ends almost
empty, and the placer's routing estimate read above capacity in the busiest 5% of the die::

    GPL-0047 Routing estimate: top 1% at 1.150 of the target, top 5% 1.068 horizontal, 0.982 vertical

Three changes were made and judged at placement.

1. The pass-through registers now stand in two columns in bit order, stage 1 a third of the core
   width from the west edge and stage 2 a third from the east edge, at the height of the bus pins,
   which are placed in bit order in the middle of the west and east edges.
2. The read registers and macro-pin drivers are put on free legal sites when they are placed and stay
   fixed, because legalization had pushed one address driver to 33.1 um. Tie cells keep a free site
   on each side for npc.2 (the first try failed ``check_placement`` with ``DPL-0011 Padding check
   failed (4)`` on four tie drivers).
3. The target density went from 0.62 to 0.45. The band has room for it: the cells take about 13% of
   the free core area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.62
     - Density 0.45
   * - Routing estimate, top 1% / top 5% horizontal / vertical
     - 1.150 / 1.068 / 0.982
     - 1.066 / 1.002 / 0.858
   * - Estimated wire length
     - 2.97 m
     - 3.13 m
   * - core_clk WNS at ss
     - 0.000 ns (no failing end)
     - +0.696 ns
   * - fab_clk WNS at ss
     - 0.000 ns
     - +3.654 ns
   * - Worst address or mask pin to driver
     - 17.1 um
     - 16.6 um
   * - Worst dout1 pin to first register
     - 25.9 um
     - 25.9 um

The 0.45 column is from the full make run on the RTL as it stood at 05:04 (30,829 cells, 8,752
registers); the 0.62 column was placed from the netlist before it (30,417 cells). Both kept a WNS
well inside the goal, so the gain in routing margin decided. Hold at ff with ideal clocks stays at
+0.06 ns; the real hold picture comes with the clock tree.
