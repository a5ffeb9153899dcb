r103-signoff-npc: npc.2 beside conb_1 and and2_0, and the whole sign-off run
============================================================================

The drc check of r102 had been stopped at line 572 of the 912 lines of ``sky130A_mr.drc``, after
npc, poly, li1 and met1. It had written one marker, which lay at the border of two cells that the
placement had put side by side::

    npc.2  edge-pair: (1563.24,637.825;1563.24,638.38)|(1563.08,638.185;1563.08,637.825)
           _41961_ sky130_fd_sc_hd__o21ai_0 at x 1561.24 um, _41965_ sky130_fd_sc_hd__and2_0 at x 1563.08 um

Both cells draw npc up to their common edge, but at different heights, and the merged shape has a
notch of 0.16 um, where npc.2 asks for 0.27 um. We merged the kit's npc shapes of every pair of the
192 cells in the layout, placed side by side in both orders, and searched each merged pair for
spacing under 0.27 um at the join. Twelve pairs broke the rule, and every one of them had ``conb_1``
on either side or ``and2_0`` on the east. A count of the abutting pairs in each DEF agreed with the
marker: the layout of r102 had exactly one such pair (the one above), and the next layout had none,
by chance.

The clock tree and route stages now give ``conb_1`` a free site on both sides and ``and2_0`` one on
its west side before each legalization. In the layout below no ``and2_0`` has a cell against its
west side (23 of 70 had one in the layout before) and no ``conb_1`` touches another cell.

Whole sign-off run
------------------

The netlist was that of r009 (34,653 cells), with the port buffers of r102 and the padding above.
The layout files were again copied to a folder of their own for the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup WNS at ss
     - fab_clk setup WNS at ss
     - Hold WNS at ff (core / fab)
     - Other
   * - Placement (ideal clocks)
     - 0.308 ns
     - 3.410 ns
     -
     - overflow 0.099
   * - Clock trees and repair
     - 0.712 ns (worst of both)
     -
     - 0.070 ns (worst of both)
     - core_clk skew 82 ps, fab_clk 35 ps
   * - Global route and repair
     - 0.631 ns (worst of both)
     -
     - 0.114 ns (worst of both)
     - no gcell edge over capacity
   * - Detailed route, router's extraction
     - 0.652 ns
     - 3.413 ns
     - 0.095 / 0.128 ns
     - 0 router violations, 0 antenna violations
   * - Sign-off, extracted afresh
     - 0.655 ns (worst of both)
     -
     - 0.109 ns (worst of both)
     - drc 0 markers, lvs clean, IR drop 0.35%

The run ended in ``SIGNOFF FAIL`` with 28 checks passed. drc (3,009 s) and lvs passed, as did
timing, antennas, routing, clocks, electrical, power (119.3 mW) and IR drop (6.2 mV). Two checks
failed, and neither on the layout::

    FAIL  mutants   fail pending/all: nothing fails under the pending row mcdi:mutants:all: remove the row
    ERROR record    error run: runs/signoff.csv has no row for mcdi: run once with --record, and commit it

The bench now catches 27 of 30 mutants (90%), so the pending row was removed. The record needs a
whole run with ``--record``, which is left open in ``signoff/pending``.

Some figures of the run, for the next layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency at ss / skew / clock-pin slew at tt
     - 2.694 ns / 0.301 ns / 147.4 ps (limit 150)
   * - Port skew
     - 0.166 ns
   * - Utilization, placed cells
     - 49.1%, 41,063 with taps and buffers
   * - Wire length, vias
     - 3.73 m, 430,208
   * - Setup slack at ss, func / shift
     - 0.655 / 0.958 ns
   * - Hold slack at ff, func / shift
     - 0.109 / 0.109 ns

The clock-pin slew is within 3 ps of its limit. The tree's slew aim of 0.22 ns at ss is the value to
lower first if a later netlist pushes it over. Density was not checked, because the layout has no
metal fill.
