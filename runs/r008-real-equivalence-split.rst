r008-real-equivalence-split: the equivalence proof in two steps
================================================================

With the RTL of 05:50 the single proof from the RTL straight to the placed netlist, which had passed
in 15 s on the RTL of 05:17 (r007), was still searching after 30 minutes on a loaded machine (load
average 20 to 32). It was stopped, and the proof was split in two steps:

1. The synthesized netlist against the RTL, guided by the stages that synthesis writes, with both
   resets named.
2. The placed netlist against the synthesized netlist, register by register, since scan swap,
   repair and legalization keep every register's name.

Both hold ``scan_en`` at 0 and leave ``scan_out`` out. On the RTL of 06:05 both passed, and the
whole ``make equivalence`` (with synthesis and layout run again for the new RTL) took 61 s. Each
step was then given a planted fault (an ``xor2_1`` made an ``xnor2_1``), in the placed netlist for
the second step and in the synthesized netlist for the first, and both then failed. The tool's
messages are in ``tools/logs/equivalence.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - One step
     - Two steps
   * - Time on the RTL of 05:17
     - 15 s
     - not run
   * - Time on the RTL of 05:50 / 06:05
     - over 30 min, stopped
     - 14 s and 1.5 s (wall time of the two steps)

The placed design of that run had a WNS of +0.308 ns on core_clk and +3.410 ns on fab_clk at ss.
