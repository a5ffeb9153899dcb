r101-route-first: clock trees, routing reserves and SRAM gate areas
===================================================================

This was the first run of the back end (``flow/cts.tcl``, ``flow/route.tcl``) on the placed design of
r005, 30,811 cells at the time. We built the trees with a skew bound of 0.6 ns and a clock-pin slew
aim of 0.22 ns at ss, which should land near sign-off's 150 ps at the typical corner. Each of the 16
SRAM clock pins got a ``clkbuf_4`` of its own in front of the pin before the tree was built, so the
tree ends at those buffers and balances them with the registers::

    CTS-0901  Latency 2551.4 - 2644.3 ps, skew 92.9 ps, largest slew at a register 218.4 ps
    CTS-0901  Latency 1682.8 - 1703.1 ps, skew 20.3 ps, largest slew at a register 172.5 ps

The first is core_clk (8,151 sinks, 656 buffers), the second fab_clk (483 sinks, 35 buffers).

Shift-mode hold
---------------

The functional SDC holds ``scan_en`` at 0, so no scan path is timed there. The stage scripts load
the shift SDC as a second mode with its own ss and ff scenes, and hold repair sees both modes. In
this run it found two chain links that missed hold at ff, which the functional mode alone would have
left in place::

    0 |  -0.076 |  -0.137 | u_core.u_candgen.next_odd_addr\[8\]$_DFFE_PP_/SCD
    final | 0.067 | 0.000 | u_ahb_regs.read_wait$_DFF_PN0_/D

Two hold buffers fixed them.

Routing reserves
----------------

Global routing first held back 45% of met1, 35% of met2 and 10% above. The global router then
reported 403 gcell edges one or two tracks over the reduced capacity, all inside the logic cluster
in the middle of the central band that r006 describes (x 1,270 to 1,490 um, y 500 to 1,190 um), while
the detailed router finished with no violation in 13 s. We lowered the reserve in two steps and
looked at the overflow each time. It fell with the reserve but did not reach zero until no capacity
was held back, which showed that the reserve was spent on the cluster and not on pin access.

After r006 lowered the placement density to 0.45, we tried the reserves again. On the first
placement of the new density the stock-like 20% / 20% / 10% routed with no overflow, but the next
netlist, placed the same way, gave 2 edges over again. The reserve only moves the overflow around
the cluster and the detailed router has never needed it, so ``flow/route.tcl`` now holds back no
capacity. The cluster itself is a matter for placement.

SRAM gate areas
---------------

The first route read the run-time SRAM LEFs with ``ANTENNAGATEAREA`` on every input, but the
database kept the masters it was saved with, so the antenna repair never saw those areas::

    ANT-9312  468 input pins on signal nets have no ANTENNAGATEAREA or ANTENNADIFFAREA in the LEF
              (sky130_sram_2kbyte_1rw1r_32x512_8/addr1[0]). They don't count as gates.

For the second trial the route stage put the areas on the database's masters, and the antenna repair
then treated the SRAM inputs like any other gate (353 violations found on the global routes,
0 left by ``check_antennas``). The views stage now writes the LEF copies before the floorplan, so
every stage reads them and the route stage no longer needs that step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reserve 45 / 35 / 10%
     - 30 / 25 / 10%, SRAM areas
     - 20 / 20 / 10%
     - 0%
     - 20 / 20 / 10%, density 0.45
     - The same, next netlist
   * - Gcell edges over the reduced capacity
     - 403 (412 tracks)
     - 56
     - 8
     - 0
     - 0
     - 2
   * - SRAM inputs with a gate area
     - 0 of 468
     - 468
     - 468
     - 468
     - 468
     - 468
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     -
     - 0
   * - Setup WNS at ss, extracted
     - 1.000 ns
     - 0.992 ns
     - 1.002 ns
     - 0.976 ns
     -
     - 0.390 ns
   * - Hold WNS at ff, extracted
     - 0.082 ns
     - 0.086 ns
     - 0.072 ns
     - 0.092 ns
     -
     - 0.076 ns

The fifth column was a global route alone, without the detailed route. The setup and hold figures
are the worst over both clocks and both modes, with the parasitics of the router's own extraction.
