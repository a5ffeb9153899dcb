r110-speed-measure: the released RTL at a 10.0 ns core clock
=============================================================

The released RTL (unchanged since RTL freeze) was synthesized and placed with
the speed grade's constraints, ``constraints/mcdi_100_func.sdc`` and
``mcdi_100_shift.sdc``: core_clk at 10.0 ns, fab_clk at 15.151 ns, scan flops,
44 clock gates, 5% OCV, 0.4/0.45 ns setup and 60 ps hold uncertainty, and the
core_clk port budgets at the released share of the period (fetch 4.5, pixels
3.975, vectors 5.025 ns). The run used ``make gds CONFIG=mcdi_100`` at commit
``ce5aa7e`` plus the configuration that became ``8e356a3`` and ``173e1e4``, with
4 threads. The released settings were kept (density 0.30, no change to the
floorplan or the reset tree).

Synthesis at 10.0 ns
--------------------

Synthesis read the 10.0 ns clock and gave 36,503 cells, 1,850 (5.3%) more than
at 13.333 ns, mostly stronger cells and buffers on the lane trees (277
``fa_2`` against 36). Its own estimate met the clock with 0.04 ns to spare, with
the latest path in a lane's SAD tree
(``u_core.g_lane[0].u_lane.accumulate_first`` to ``sad_cross[12]``).

The expectation that every path with less than 3.33 ns of slack at 13.333 ns
would fail did not hold. Those slacks were of a netlist synthesized for
13.333 ns, where synthesis had traded speed for area; at 10.0 ns it maps the
same logic for speed.

Placement
---------

At placement (estimated wires, ideal clocks) no endpoint failed. The endpoints
within 1.5 ns of failing, by unit (``scripts/endpoint_classes.tcl``):

=================  =====  =======  ==========
class              ends   failing  worst (ns)
=================  =====  =======  ==========
lane SAD trees     343    0        +0.308
checker            51     0        +0.342
ports              66     0        +0.342
lane costs         39     0        +0.551
interpolator       51     0        +0.621
region buffer      130    0        +0.864
filler             1      0        +0.920
candidate gen.     19     0        +0.929
winner compare     54     0        +1.130
search control     6      0        +1.182
=================  =====  =======  ==========

No window read, field read, vector read or SRAM pin path was within 1.5 ns, so
the half-cycle reads keep more than 1.5 ns here. The ten worst paths::

    +0.308 lane_sad   u_core.u_region.cur_row[56] -> u_core.g_lane[1].u_lane.diff_fwd[63]
    +0.342 checker    u_core.u_checker.job_fwd[0] -> u_core.u_checker.parts_x[0][7]
    +0.342 ports      fab_rst_n -> u_cfg_cdc.u_fab_reset_copy.stage2/RESET_B
    +0.342 ports      fab_rst_n -> u_cfg_cdc.u_fab_reset_copy.stage1/RESET_B
    +0.431 lane_sad   u_core.g_lane[1].u_lane.diff_fwd[17] -> sad_fwd[12]
    +0.439 checker    u_core.u_checker.job_fwd[0] -> u_core.u_checker.parts_x[0][1]
    +0.467 lane_sad   u_core.g_lane[3].u_lane.diff_fwd[1] -> sad_fwd[11]
    +0.472 lane_sad   u_core.g_lane[1].u_lane.diff_fwd[17] -> sad_fwd[11]
    +0.477 lane_sad   u_core.g_lane[2].u_lane.accumulate_first -> sad_fwd[12]
    +0.526 lane_sad   u_core.g_lane[3].u_lane.diff_fwd[1] -> sad_fwd[12]

The logic depth of every unit fits the stage budget at 10.0 ns (about 7.3 ns of
logic at ss, ``doc/specification.rst``, Budgets), so no RTL change was made.

The rest of the flow
--------------------

The same settings then ran through the trees, routing and GDS. The router's own
extraction (about 4% above sign-off's capacitance) read:

=========================================  ==========
figure                                     value
=========================================  ==========
core_clk setup at ss                       +0.489 ns
fab_clk setup at ss                        +3.591 ns
hold at ff (60 ps uncertainty)             +0.094 ns
setup of the path delay group at ss        -1.196 ns (2 endpoints)
global-route edges over the reserve        1
=========================================  ==========

Two misses came out of it:

* The fabric reset's copy on core_clk (``u_cfg_cdc.u_fab_reset_copy.stage1``
  and ``stage2``) missed the crossing bound of one core period by 1.196 ns. Its
  arrival counts the 7.6 ns input delay from the fabric clock's mean arrival,
  which is 2.2 ns into the fabric tree once the tree is built, so only about
  0.6 ns of the bound (10.0 ns plus the flop's recovery time, less that
  arrival) is left for the wire. Here the reset tree took about 1.8 ns to the
  copy, which was one load among 131 (2.8 ns in the released layout, ten
  buffers). At placement, with ideal clocks, the path still showed +0.342 ns.
* One global-route edge over the region buffer's row multiplexers (at
  1387, 1090 um, beside ``u_core.u_region.lane_prev_row``) went one track over
  the 20% reserve.

Fixes, in ``flow/settings_mcdi_100.tcl``: the copy's two flops sit beside the
fab_rst_n pin on the port buffer alone, with the other loads behind a buffer of
their own (``flow/place.tcl``), and the target density falls with the cell
count, from 0.30 to 0.285. With both, the router read core_clk setup +0.264 ns,
fab_clk +3.830 ns, hold +0.063 ns at ff, no path delay miss and no edge over
(run r111).
