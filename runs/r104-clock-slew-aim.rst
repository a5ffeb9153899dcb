r104-clock-slew-aim: a sharper aim for the clock tree
=====================================================

The whole run of r103 passed the clocks check with a clock-pin slew of 147.4 ps at the typical
corner, against a limit of 150 ps. A later netlist with a few more registers under one leaf could
break it, so the tree's slew aim at ss went from 0.22 to 0.2 ns, with the same netlist and
everything else unchanged. We rebuilt the layout from the tree on and ran sign-off's clocks, slack
and electrical checks on it (``--only clocks,slack,electrical``). All three passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim 0.22 ns (r103, whole run)
     - Aim 0.2 ns
   * - Largest slew at a register at ss, tree builder
     - 218.8 ps
     - 198.8 ps
   * - Clock-pin slew at tt, sign-off
     - 147.4 ps
     - 134.6 ps
   * - core_clk latency at ss, tree builder
     - 2.36 to 2.44 ns
     - 2.71 to 2.83 ns
   * - Clock skew / port skew, sign-off
     - 0.301 / 0.166 ns
     - 0.348 / 0.183 ns
   * - Setup / hold slack, sign-off
     - 0.655 / 0.109 ns
     - 0.412 / 0.117 ns
   * - core_clk setup WNS at ss, router's extraction
     - 0.652 ns
     - 0.485 ns
   * - Router violations
     - 0
     - 0

The sharper edges cost 0.24 ns of setup slack, and the tree grew about 0.35 ns longer. drc, lvs and the other
checks of the whole run were not repeated on this layout.
