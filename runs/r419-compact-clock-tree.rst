r419: mcdi_compact's clock tree with sink clusters of at most 100 um, and the crossing testbench
===============================================================================================

Release 1.5's ``mcdi_compact`` (run r417) missed the specification's core-domain
skew in ``make check-clocks``, which counts the SRAM clock pins as sinks:
0.682 ns at ss on max-RC parasitics against 0.6 ns. This run finds the cause,
mends it in the tree stage of ``mcdi_compact`` (and so of ``mcdi_compact_eco``,
which is laid out with its settings), and signs both off again. It also adds
the crossing testbench that delays one net between the crossing and the
status registers.

Cause
-----

On r417's layout the SRAM clock pins were the late end of the tree. The four
latest sinks were window SRAM pins, 0.03 to 0.10 ns after the latest register,
and the earliest sink was a register at 3.908 ns::

    clocks: core_clk 9183 sinks, 16 of them SRAM pins, arrival 3.908 at u_core.u_interp.pixel[4]$_DFFE_PP0P_/CLK to 4.589 at u_core.u_win_next_even.u_sram/clk1

Registers alone spanned 3.908 to 4.485 ns. The latest pin's path, traced on
the extracted layout at ss, ends like this::

    clkbuf_leaf_139_core_clk/X                         3.931 slew 0.436  buf_8 at (1421, 52)
    u_core.u_win_next_even.u_clocks.g_gated.u_gate1.u_cell/CLK    3.979 slew 0.444  at (1229, 492)
    u_core.u_win_next_even.u_clocks.g_gated.u_gate1.u_cell/GCLK   4.341  sdlclkp_1
    u_core_u_win_next_even_u_sram_clk1_clock11549/X    4.589  clkbuf_4
    u_core.u_win_next_even.u_sram/clk1                 4.589

The tree builder had put the SRAM port's clock gate on a leaf cluster whose
driver stands 630 um away, below the SRAM row. The gate's edge arrived at
0.44 ns, so the gate took 0.36 ns and the SRAM's own clock driver 0.25 ns.
Leaves aim at 0.2 ns only at register pins, and a clock gate is not one. Four
such gates on far clusters made the window SRAMs the latest sinks.

Attempts
--------

Each attempt started from r417's layouts of ``mcdi_compact``. The third and
fourth were judged on the tree stage's placement estimates only.

==============================================  ===========================================
attempt                                         result
==============================================  ===========================================
tree builder's skew limit 0.4 ns for 0.6        the same tree to the cell (tree skew 307.8
                                                ps); the limit bounds skew on purpose only
larger SRAM clock drivers and gates, on r417's  worse: the latest pin at 4.637 to 4.658 ns
extracted wires                                 for 4.589, as the far leaf wire took more load
late gates moved up the tree at the end of the  7 of 16 moved; the others would have made
tree stage (placement estimates)                registers on the upper nets up to 0.9 ns
                                                later, since those nets are driven by small
                                                cells over long wires
a clock buffer of its own for each late gate    4 of 16 landed among the registers; the
on a nearby upper tree net                      nearest suitable nets stood 350 um or more
                                                from the gates
sink clusters of at most 200 um                 routed skew 0.518 ns, reserve 115 edges over
sink clusters of at most 100 um                 routed skew 0.490 ns, reserve 100 edges over
==============================================  ===========================================

The last is kept: ``clock_sink_max_diameter 100`` in
``flow/settings_mcdi_compact.tcl``, which ``flow/cts.tcl`` passes to the tree
builder as the largest span of a sink cluster. Other configurations set no
limit. Their tree stages ran again at this commit and wrote DEFs equal byte for
byte to release 1.5's, and ``make gds`` of each, ``meco-layout`` and
``eco-gds`` then ran no stage.

Tree stage of ``mcdi_compact``, from the tree builder's report and the stage's
own lines:

===============================  ==============  ==============
figure                           r417            r419
===============================  ==============  ==============
register latency (ps)            3,609 - 3,917   3,302 - 3,500
tree skew (ps)                   307.8           197.8
clock wire (um)                  393,111         421,585
setup WNS at ss after the tree   +0.431 ns       +0.392 ns
hold WNS at ff after the tree    +0.052 ns       +0.058 ns
===============================  ==============  ==============

Sign-off
--------

Both layouts were made with ``make gds`` in release 1.5's clone at commit
``4816a08`` (8 threads, CPUs 0-7) and signed off by ``signoff-config`` in that
clone beside the locked folder::

    SIGNOFF PASS mcdi_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_compact_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed in both. Own checks (``make check-clocks`` on OpenROAD's
max-RC and min-RC extraction, reserve check):

==========================  ===========  ===========  ================  ================
figure                      compact      compact      compact_eco       compact_eco
                            r417         r419         r417              r419
==========================  ===========  ===========  ================  ================
core skew at ss             0.682 ns     0.490 ns     0.570 ns          0.555 ns
core skew at ff             0.188 ns     0.206 ns     0.224 ns          0.221 ns
clock-net transition at ss  0.555 ns     0.561 ns     0.519 ns          0.549 ns
hold share of cell area     2.284%       3.182%       3.052%            2.245%
reserve, edges over         74           100          3                 2
setup slack (sign-off)      0.418 ns     0.731 ns     0.660 ns          0.878 ns
hold slack (sign-off)       0.068 ns     0.069 ns     0.041 ns          0.061 ns
power (sign-off workload)   97.48 mW     98.29 mW     94.43 mW          93.30 mW
cell area                   538,734 um2  546,474 um2  552,561 um2       533,280 um2
==========================  ===========  ===========  ================  ================

Sign-off's own clock check reads ``mcdi_compact``'s port skew at 0.239 ns at ss
(spare_60's flop at 3.531 ns against a mean of 3.77) and its clock slew at
134.2 ps at the typical corner. The scan shift passed through all eight chains
of both final netlists, and the spare checks passed.

The skew is met, but the reserve miss of ``mcdi_compact`` grew from 74 to 100
gcell edges, and the smaller clusters take 7% more clock wire by the tree
builder's estimate. The router's layer totals are 31 on met1, 2 on met2,
74 on met3 and 1 on met4, and the tightest area is at (1270, 814) um, in the
region buffer's cells. Its final layout has 3,495 hold cells, 2,065 of which
drive a scan input: scan neighbours hang on different leaves, and shift mode
needs hold cells between them at ff. One more try walked each chain again leaf
by leaf once the tree stood. It took the leaf changes along the chains from
6,762 to 2,343 and the hold share from 3.182% to 1.406%, but the route
stage's overflow rose from 120 to 336 edges and the reserve check found 267,
most likely from the longer scan wires between leaves (not measured), so it
is not kept. The
miss stays in ``signoff/pending``; the detailed route is clean and sign-off's
routing check passes.

The hand-off views of both revisions were made again from the new layouts
(``make views``). Read back, they gave sign-off's worst setup and hold slack of
every mode and corner within 0.5 ps. The Liberty models read every port's
slack at most 2.9 ps above the netlist's and at most 10.9 ps below it (the
setup of ``pix_data[14]`` at ss in ``mcdi_compact_eco``), and ``make
handoff-bad`` failed all seven of its faulty cases on each. The pictures
``doc/compact_layout.png`` and ``doc/compact_congestion.png`` are of this
layout; the overflow sits in the band at the mouth of the second gap between
the SRAM columns, x 1,000 to 1,300 um.

.. image:: pictures/r419-congestion.png
   :width: 600

The picture is ``doc/compact_congestion.png`` of this layout, made by ``make
compact-pictures``.

Crossing testbench
------------------

``tb/mcdi_crossing_tb.sv`` (``make crossing-bench``) runs the status registers
and the start handshake alone, with one of ``pending``, ``busy``,
``core_in_reset``, ``abort_event``, ``done_event`` or ``blocks`` reaching the
registers 0.3 or 1.0 ns late, while ``core_rst_n`` falls 3, 0.5, 0.15 and
0.05 ns before, or 0.05, 0.15 and 0.5 ns after, a fab_clk edge. A START
accepted before the reset must end in abort alone, and a START whose data
phase ends at that edge in start_error or abort, never both and never
neither. This RTL passed all 168 cases. Release 1.4.1's RTL
(``make crossing-bench-bad``) failed 10::

    CHECK FAIL at 47449.488 ns: pending START, abort_event 0.30 ns late, core reset 0.15 ns before the edge: STATUS 00000000, expected 00000200
    CHECK FAIL at 33055.088 ns: START at the edge, core_in_reset 0.30 ns late, core reset 0.15 ns before it: STATUS 00000000, expected 00000100 or 00000200

The bench delays the nets between the two modules, not the synchronizers'
inputs, so a synchronizer that samples late is still not simulated.

CI
--

CI passed on ``281287d`` in 2,234 s, beside the two sign-off runs on the other
CPUs, over the aim of 20 minutes. ``make ci`` now runs in two lanes where the
machine has 15 CPUs or more, each pinned to its own CPUs and build folders.
On clean clones with the machine otherwise idle:

==============================================  =========  =========  =======
split                                           lane 1     lane 2     CI
==============================================  =========  =========  =======
base (function, flow, checks, status,           11.1 min   22.7 min   1,365 s
survivors) against the other revisions
the same, with ``mcdi_meco`` in lane 1          18.9 min   18.8 min   1,135 s
==============================================  =========  =========  =======

Lane 2 of the first split took 3.5 minutes for the speed grade, 2.2 for
``mcdi_spare``, 5.8 for ``mcdi_meco``, 3.2 for ``mcdi_lp``, 1.6 for
``mcdi_compact`` and 6.4 for ``mcdi_compact_eco``, read from the times of
their build folders. Run side by side, each lane's parts took about a tenth
longer than those figures add up to.
