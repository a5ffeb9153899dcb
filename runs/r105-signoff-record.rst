r105-signoff-record: whole sign-off run of the final layout
===========================================================

The layout of r104 (the netlist of r009, port buffers of r102, npc padding of
r103 and the clock-tree slew aim of r104) had passed only the clocks, slack and
electrical checks. We copied its files (``1_synth``, ``9_final.def``,
``9_final.v``, ``mcdi.gds``, the SRAM views and the stage logs) to a folder of
their own and ran the whole sign-off on them with ``--record``, so that
``runs/signoff.csv`` holds the figures that later runs are held to. Before the
run we checked that every input recorded by the layout's stages still had the
content of the committed scripts, so ``make`` rebuilds this layout.

::

    PASS  slack        48 of 48 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 800 s
    PASS  lvs          11 of 11 items passed, 1740 s
    PASS  drc          3 of 3 items passed, 2719 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier attempt on r103's layout was stopped after the bench, because the
scripts had moved on to r104 and its figures would not have been those that
``make`` reproduces.

The own checks ran on the same layout: ``check_clocks`` gave a core-domain skew
of 0.326 ns at ss and 0.130 ns at ff with the 16 SRAM clock pins included
(limit 0.6), clock-net transition 0.467 ns at ss (limit 0.6) and a hold-buffer
share of 0.034% of cell area (limit 8%). The scan shift passed all eight chains
of the final netlist (seven of 1,299 or 1,300 flops, one of 483), and the reset
X check passed on the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r103 (whole run)
     - r105
   * - setup slack, worst of modes and corners
     - 0.655 ns
     - 0.412 ns
   * - setup slack, shift mode at ss
     - 0.958 ns
     - 0.796 ns
   * - hold slack, worst (ff)
     - 0.109 ns
     - 0.117 ns
   * - clock-pin slew at tt
     - 147.4 ps
     - 134.6 ps
   * - clock skew, port skew
     - 0.301, 0.166 ns
     - 0.348, 0.183 ns
   * - static IR drop (estimate)
     - 0.35%
     - 0.35% (6.3 mV)
   * - power at tt, workload (estimate)
     - 119.3 mW
     - 119.8 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - cells (synthesis), utilization
     - 34,645, 49.1%
     - 34,645, 49.1%
   * - mutants, all and control
     - 27 of 30, stale pending row
     - 27 of 30, 16 of 20
   * - verdict
     - FAIL (mutants pending row, record)
     - PASS

Not checked: metal density (the layout has no metal fill), and anything that
the SRAMs' typical-only views hide. Paths and supplies through the macros are
estimates.
