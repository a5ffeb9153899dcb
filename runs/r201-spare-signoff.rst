r201-spare-signoff: the block with spare cells, from the frozen RTL to SIGNOFF PASS
===================================================================================

``mcdi_spare`` was built to GDS in a developer build (``build/mcdi_spare``, 7
threads on CPUs 8-14) at commit ``c35644b``, and its whole sign-off ran there
with ``signoff run signoff/mcdi_spare.toml --out build/signoff/mcdi_spare
--record``. It took 24 min 28 s and ended::

    SIGNOFF PASS mcdi_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the stages' inputs, the commits after ``c35644b`` up to ``f5e5b97`` change
only comments in ``flow/settings_mcdi_spare.tcl``. At ``f5e5b97``, ``make gds
CONFIG=mcdi_spare`` ran every stage again and gave the same final DEF and
netlist byte for byte.

Its synthesized netlist is equal byte for byte to the base's, so the floorplan
gives the released outline, macro places, pins and grid. The spare modules are
inserted after the first global placement (``flow/spares.tcl``): 98 modules,
96 on the grid and 2 added where the band is taller beside the vector memories,
with 833 spares and 98 tie cells. Their 98 flops went into the chains by
location, 90 on core_clk and 8 on fab_clk.

Cause and fix
-------------

A first whole run on the layout of ``0022418`` failed electrical on one net,
and was stopped in drc once that was clear (26 checks had passed)::

    FAIL  electrical   13 of 19 items passed, 407 s
          fail slew/func/ss_100C_1v60: 2 pins over; worst vec_data[19] 1.924 ns (at most 1), hold13863/X 1.924 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold13863/X 104.7 fF (at most 81.49)

Hold repair on global routes had put a ``buf_1`` between the port buffer of
``vec_data[19]`` and its pin. The port buffer sits at the band's north edge and
the pin lies over the west macro gap, so the hold cell drove the whole 530 um
wire. The route stage's own report showed the same miss (1.53 ns with the
router's extraction), which we had not read before starting the run.

Where the settings set ``hold_off_port_nets``, ``flow/route.tcl`` now holds the
nets between the port buffers and the pins during hold repair, and repair puts
its cells ahead of the port buffer instead (``deda2c7``). The route stage of the
same ``7_cts.odb`` then had no slew or load miss. mcdi's route stage gave the
same DEF and database as before, byte for byte, and its placement too after the
spare hook went into ``flow/place.tcl`` (also ``mcdi_100``'s).

=========================================  ==================  ==================
figure (sign-off)                          first run           r201
=========================================  ==================  ==================
electrical                                 13 of 19            19 of 19
worst data-net slew at ss                  1.924 ns            met (1.0 ns)
setup at ss, router's extraction           +0.244 ns           +0.255 ns
hold at ff, router's extraction            +0.096 ns           +0.103 ns
drc                                        not finished        3 of 3
=========================================  ==================  ==================

Figures
-------

From ``report.json`` and ``runs/signoff.csv`` (``--record``), against the
stepping's recorded figures of r112, the layout whose constraints these are:

=======================================  ==============  ==============
figure                                   mcdi_eco, r112  mcdi_spare
=======================================  ==============  ==============
setup at ss (worst of both modes)        +1.012 ns       +0.333 ns
setup, func, ss                          +1.166 ns       +0.368 ns
hold at ff                               +0.103 ns       +0.092 ns
port skew                                0.187 ns        0.233 ns
cell area                                520,973 um2     545,498 um2
power at tt on the workload              123.643 mW      125.929 mW
wire length                              4,343,410 um    4,378,283 um
IR drop, VDD                             0.33%           0.33%
=======================================  ==============  ==============

The spares cost 24,525 um2 of cell area (4.7%) and 2.29 mW (1.8%) against the
stepping. The spares and their ties are 7,452 um2 of it (7,084 and 368 um2). By
sign-off's power of each instance (``power/instances.tsv``), the 98 spare flops
take 0.344 mW, all of it at their clock pins, and the gates and ties leak
1.9 nW. The rest comes from this layout's own placement and repair, which met
the 1.0 ns data-net limit from placement on, where the stepping's ECO mended
the released layout. The clock tree that now also reaches the spare flops
takes 14.55 mW, but the stepping's clock power is not among r112's recorded
figures, so that part was not separated.

The own checks passed on the final layout: the spare check (98 modules, 833
spares, 1.74% of 48,010 standard cells, farthest point 148.1 um, all 98 flops
behind the tree and in a chain of their clock), the placed-design check
(utilization 49.3%, chains of 1,312 flops on core_clk and 491 on fab_clk), core
skew 0.420 ns at ss and 0.192 ns at ff, clock-net transition 0.456 ns, hold
buffers 1.001% of cell area, the scan shift through all 8 chains of
``9_final.v`` and the reset X check. The bad layout
``tests/cases/spares_bad.def`` failed the spare check with 11 misses. After the
check also counted each function of the plan (``08dca24``), it passed again on
this final layout (every function in at least 49 cells) and failed the bad
layout with 12 misses, the missing XNOR among them.
Equivalence of the placed netlist with the RTL passed once the job's copy tied
the spare flops low (``25b5b38``).

Setup
-----

The worst setup path at sign-off is the test-mode reset from ``core_rst_n`` to
``u_core.u_interp.old_read`` under the 6.0 ns bound, 26 cells and 6.080 ns
against 6.413 ns required. The base's is 14 cells and 4.326 ns. The
difference arises in the repair after the clock trees. With the same
constraints and no spares, a scratch build's repair ended at +0.882 ns (ss,
router's estimate); on this layout it reached +0.456 ns and then gave 0.21 ns
back for area in its final sizing pass, stopping at +0.245 ns, above its 0.1 ns
margin. In both, the endpoint it ends on is that reset pin. The functional
SAD-tree path keeps +0.368 ns.

Not checked
-----------

* No metal-only change was made with the spares, so the mix and the spacing are
  judged by the plan alone, and no route to a spare was tried.
* One gcell edge of the global route (17 of 16 tracks, near x 1,891 um and
  y 932 um, in the lanes) is over the reserve where the base has none. The
  scratch build with the same constraints and no spares, routed at ``09de99c``,
  has one edge over at the same x (16 of 15 tracks at y 897 um), so the edge
  comes with the 1.0 ns limit's repair, not with the spares. It was not worked
  on. That scratch build reached +1.087 ns of setup at ss with the router's
  extraction, against this layout's +0.255 ns.
* The first run did not reach the end of drc, and its layout was not kept.
* No hand-off views of ``mcdi_spare`` were made.
* ``make signoff`` now ends with this revision, but was not run as a whole.
