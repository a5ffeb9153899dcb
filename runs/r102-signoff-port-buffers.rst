r102-signoff-port-buffers: first whole sign-off run, and buffers at the ports
===========================================================================

The first whole sign-off run read the routed layout of the netlist that r006 placed at density 0.45
(34,586 cells), with trees, repair and routing from ``flow/cts.tcl`` and ``flow/route.tcl`` and the
GDS from ``scripts/merge_gds.py``. The layout files were copied to a folder of their own before the
run, because the make flow resynthesizes whenever the RTL moves and would otherwise change
``files.synth`` under a running check. The run was stopped during drc, once every other check had
reported, so that the layout with the fix below could take its place.

Timing, antennas, routing, lvs, clocks, ir and gatesim passed. Of the layout's checks only
``electrical`` failed::

    FAIL  electrical   18 of 19 items passed, 1267 s
            fail port_buffers: 223 ports meet logic with no buffer or pad between: ahb_haddr[0],
            ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 218 more

Placement puts no buffer on the ports, so the AHB, fetch and pass-through inputs went straight into
gates such as ``nor4_1`` and ``a22o_1``, and most outputs came straight from logic. The clock tree
stage now starts by giving every port that switches a ``buf_4`` next to its pin. ``buffer_ports``
placed 250 input and 240 output buffers, and skips the inputs under case analysis, so ``scan_en``
and ``test_mode`` get theirs by ``insert_buffer``. The stage then checks that every used port meets
exactly one buffer (tie cells on constant outputs aside) and stops otherwise. Legalization moved the
new buffers by 8.4 um at most. The buffer belongs before global placement in the long run, where the
placer would see it.

The other failures were not in the layout: ``structure`` (16 unread inputs), ``mutants`` (25 of 30
caught) and ``rtl`` (79 of 9,537 registers differ from the RTL, which had moved on since this
netlist was synthesized).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without port buffers
     - With port buffers (next netlist)
   * - Cells at synthesis
     - 34,586
     - 34,653
   * - core_clk setup WNS at ss, router's extraction
     - 1.304 ns
     - 0.659 ns
   * - fab_clk setup WNS at ss
     - 3.215 ns
     - 3.423 ns
   * - Hold WNS at ff (core_clk / fab_clk)
     - 0.099 / 0.112 ns
     - 0.131 / 0.134 ns
   * - Sign-off setup / hold slack (``--only slack,electrical``)
     - passed (whole run)
     - 0.678 / 0.111 ns
   * - Sign-off electrical
     - 18 of 19 (223 ports unbuffered)
     - 19 of 19
   * - Router violations
     - 0
     - 0

The two columns are not the same netlist: the RTL changed between the runs, and the core_clk figure
moved with it, not with the buffers. The stopped drc check had written one npc.2 marker by then,
which r103 follows up.
