Ocotillo-MCDI integration
=========================

``mcdi`` is the motion-compensated deinterlacer of a standard-definition TV
SoC, a flat hard block in sky130hd with eight SRAM macros and about 35,000
cells. It runs on a 75 MHz core clock and on a 66 MHz fabric clock for
AHB-Lite and a 144-bit pass-through bus.

The block comes in eight revisions, all laid out again with the status return
of run r416 and signed off in run r417 (release 1.5). Release 1.5.1 lays out
``mcdi_compact`` and ``mcdi_compact_eco`` again with a new clock tree and signs
them off in run r419; the other six are release 1.5's. The base is the first
stepping. The stepping is an ECO of the base with a hold uncertainty of 60 ps
at both corners and a 1.0 ns transition limit on data nets. Its logic, macros,
pins, power grid and clock tree are those of the base, cells are only added or
resized, and at most 3% of the standard cells move. Figures on this page are
the base's unless a column names another revision. The speed grade
``mcdi_100`` (core_clk at 100 MHz, same RTL and outline), the block with spare
cells ``mcdi_spare`` and its labelling change ``mcdi_meco``, the
power-recovered revision ``mcdi_lp``, its derivative in a smaller slot
``mcdi_compact`` and that derivative's still-source change
``mcdi_compact_eco`` have sections of their own near the end, and the last
section compares them. ``mcdi_compact``, ``mcdi_compact_eco`` and
``mcdi_spare`` miss the global-route reserve, an own target that the
project's check measures, so the sign-off command passes them but they are not
signed off against every target (``signoff/pending``).

Pins are placed by the floorplan script within fixed regions of each edge,
with the pass-through pins in bit order, and the placer puts each pin within
its region from the revision's own netlist. Revisions with the same netlist
share every pin place: ``mcdi``, ``mcdi_eco`` and ``mcdi_spare``. In
``mcdi_100``, ``mcdi_meco`` and ``mcdi_lp`` 330, 181 and 219 of the 521 signal
pins stand elsewhere in their regions (run r417), and in ``mcdi_compact_eco``
378 against ``mcdi_compact``. The outline, macro rows and supply pins of the
full-size revisions are the base's, so each fits the same outline, but a chip
routes to each from its own abstract.

Outline and pins
----------------

The die's lower-left corner is the origin. The core starts 10 um in from every
die edge, so the rows begin at (10, 10). The exact size is the SIZE of the
abstract LEF.

=============================  ====================================  ============
item                           value                                 source
=============================  ====================================  ============
die area                       5,495,984 um2 (5.50 mm2)              run r417
core rows                      2,844 x 1,896 um, 5,392,110 um2       run r417
core margin                    10 um on every side                   settings
utilization                    46% at the start, 49.2% placed        run r417
=============================  ====================================  ============

The central band between the two macro rows is about 900 um tall, and the
macro gaps are at least 60 um wide (the specification, section Floorplan).

=====  =====  =========================================  ===========================================
edge   layer  ports                                      place
=====  =====  =========================================  ===========================================
west   met3   fetch_*                                    within the central band
west   met3   pt_in_valid, pt_in_data                    a 220 um span at the middle of the band
east   met3   pix_*                                      within the central band
east   met3   pt_out_valid, pt_out_data                  the same span as pt_in
north  met2   vec_*                                      gap of u_vec_fwd and u_win_prev_even
north  met2   AHB-Lite inputs                            gap of u_win_prev_even and u_win_prev_odd
north  met2   AHB-Lite outputs                           gap of u_win_prev_odd and u_field_old
south  met2   clocks, resets, scan_*, test_mode          gap of u_win_next_even and u_win_next_odd
west   met5   VDD, VSS                                   every met5 strap end
east   met5   VDD, VSS                                   every met5 strap end
=====  =====  =========================================  ===========================================

The pass-through pins are placed in bit order on both edges, so bit n of
pt_in and bit n of pt_out sit at the same place in their groups and the bus
can run straight across the chip. Signal pins are at least two routing tracks
apart.

Layers and keep-outs
--------------------

The block uses every routing layer of the kit. Signals route on met1 to met5
and clock nets on met3 to met5, the rails are on met1, and the power grid has
vertical met4 straps and horizontal met5 straps across the whole core, the
SRAMs included. A chip can therefore route nothing over the block on any layer.
The outline must be treated as a blockage from li1 to met5, and chip wires
enter it only to end on the edge pins.

Inside the outline the block keeps a 10 um halo around each SRAM and the 10 um
margin between the die edge and its rows. Its scripts set no keep-out outside
the outline. The block's DRC covered its own layout alone, so the seam between
block and chip is checked only by the chip's DRC.

Power
-----

=====  ===============================================================================
layer  use
=====  ===============================================================================
met1   rails of 0.48 um along the cell rows
met4   vertical straps of 1.6 um at a 27.14 um pitch (offset 13.57 um)
met5   horizontal straps of 1.6 um at a 27.2 um pitch (offset 13.6 um) to the die edges
met5   VDD and VSS pins, 10 um long, at every strap end on the west and east edges
=====  ===============================================================================

The met5 straps cross the SRAMs and drop vias onto their met4 supply pins
(vccd1, vssd1). The met4 straps stop inside the core, so the block takes power
only at the met5 pins on its west and east edges.

The static IR-drop limit of 3% per rail covers the whole path from the chip's
supply to a cell in the block. The chip's drop up to the block's pins and the
block's own drop add, so the limit is shared. Run r417 measured 0.32% per rail
(5.8 mV) inside the block at the typical corner, on the workload's power with
4 mW on each SRAM, and with the supply at the strap ends. That figure is an
estimate, because the SRAM power is the plan's and not a measurement. We give
the block 1.0% per rail, nearly three times the measured drop, to cover the
stepping's added cells, the assumed SRAM power and workloads heavier than the
testbench's. That leaves 2.0% per rail to the chip, from its supply to each
strap end. The measurement assumed that every strap end on both edges is fed,
so the chip must connect all of them. A block fed from one edge only must be
measured again. The block drew 123.4 mW at tt on the workload in run r417 (an
estimate).

Clocks and resets
-----------------

==========  =================  =============  ===============  ======================
clock       functional         scan shift     setup unc.       hold unc.
==========  =================  =============  ===============  ======================
core_clk    13.333 ns, 75 MHz  40 ns, 25 MHz  0.40 ns          0.04 ns, stepping 0.06
fab_clk     15.151 ns, 66 MHz  40 ns, 25 MHz  0.45 ns          0.04 ns, stepping 0.06
==========  =================  =============  ===============  ======================

The two clocks are asynchronous, so the chip needs no relation between them.
Every crossing inside the block, each domain's view of the other's reset
included, is synchronized, or qualified by a synchronized flag, and is bounded
to one core period. Clock nets are held to a 0.6 ns
transition, data nets to 1.5 ns in the base and 1.0 ns in the stepping.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's clock should therefore reach the
block's clock pins earlier than its own registers by about the block's
latency.

==================================================  ===========================  =========
figure                                              base                         stepping
==================================================  ===========================  =========
core_clk latency at ss, sign-off                    2.995 ns                     3.002 ns
core-domain skew with the 16 SRAM clock pins        0.313 ns ss, 0.115 ns ff     0.313, 0.115 ns
clock skew, sign-off                                0.296 ns                     0.295 ns
port skew, sign-off                                 0.179 ns                     0.179 ns
clock-net transition at ss                          0.471 ns                     0.473 ns
==================================================  ===========================  =========

The figures are run r417's. The skew and clock-net transition are the clock
check's at max-RC parasitics (ss) and min-RC (ff) on OpenROAD's extraction, the
others sign-off's. Sign-off's mean clock arrival at the port registers was
2.995 ns (ss) and 1.121 ns (ff) on core_clk, and 2.162 ns (ss) and 0.807 ns
(ff) on fab_clk, for the base; the stepping's differ by at most 7 ps.

===========  ============  ======================================  =====================================
reset        asserted      released                                timing at the pin
===========  ============  ======================================  =====================================
core_rst_n   at any time   at any time, synchronized inside        6.0 ns to the synchronizers (16 ns in
                                                                   shift), no hold
                           (two core_clk edges)
fab_rst_n    at any time   synchronous to fab_clk, by the chip     input budget 7.6 ns on fab_clk
===========  ============  ======================================  =====================================

Each reset must be held for at least 64 ns (four fab_clk periods) with both
clocks running. The interface specification (section Resets) fixes no order
between the two releases. Each domain samples the other's reset through a
two-stage synchronizer. The fabric sees the core in reset until the second or
third fab_clk edge after core_rst_n rises, and a START written before then is
refused, so software writes START from the fourth edge on. fab_rst_n is taken directly by the
fabric units, so an AHB transfer or a pt_in beat in the first cycle after its
release is taken.

Port timing
-----------

Each budget is the part of the clock period used outside the block. Every
minimum delay is 0 ns. The block's hold checks therefore assume that an input
changes no earlier than the clock edge at its registers, and the chip must
allow an output to change at that edge. Inputs are timed with a buf_4 driver
and outputs with a 10 fF load.

=============================================  ===  ========  ==========
ports                                          dir  clock     budget
=============================================  ===  ========  ==========
fetch_valid, fetch_data, fetch_tag             in   core_clk  6.0 ns
fetch_ready                                    out  core_clk  6.0 ns
pix_valid, pix_data, pix_source                out  core_clk  5.3 ns
pix_ready                                      in   core_clk  5.3 ns
vec_valid, vec_data                            out  core_clk  6.7 ns
vec_ready                                      in   core_clk  6.7 ns
AHB-Lite inputs, fab_rst_n                     in   fab_clk   7.6 ns
AHB-Lite outputs                               out  fab_clk   7.6 ns
pt_in_valid, pt_in_data                        in   fab_clk   8.3 ns
pt_out_valid, pt_out_data                      out  fab_clk   8.3 ns
=============================================  ===  ========  ==========

The pass-through bus passes two fab_clk register stages inside the outline and
has no ready, so pt_out follows pt_in two fab_clk edges later. Stage 1 sits
about a third of the width from the west edge and stage 2 a third from the east
edge. The segment from the west pins to stage 1 and the segment from stage 2 to
the east pins are each about 950 um long inside the block. At the west edge the
chip may use 8.3 ns of the 15.151 ns period before the pins, and at the east
edge 8.3 ns after them. On the base layout of run r417 the router's extraction gave
a worst fab_clk setup slack of 2.861 ns at ss, and sign-off a worst hold slack
of 0.107 ns at ff over both clocks.

Scan
----

Every flip-flop is a scan flop in one of eight chains. Each chain stays in one
clock domain, so none has a lockup latch. Chains are ordered by placement, so
patterns must be made from the final netlist of the revision in use.

======  ========  =====================  ===========================
chain   clock     flops (run r417)       ports
======  ========  =====================  ===========================
0 to 6  core_clk  1,299 or 1,300 each    scan_in[0:6], scan_out[0:6]
7       fab_clk   487                    scan_in[7], scan_out[7]
======  ========  =====================  ===========================

Shift runs at 25 MHz on both clocks with test_mode at 1. test_mode bypasses the
reset synchronizers, so each reset acts directly on the registers it clears;
the other domain still samples its level through a two-stage synchronizer. scan_en
selects the scan input of every flop and forces every clock gate open. It is
timed in shift mode on both clocks with a budget of 40% of the period, as are
scan_in and scan_out (16 ns at 40 ns). In functional operation scan_en and
test_mode must be held at 0. The shift through all eight chains of the final
netlist passed in run r417, for every revision. No other test patterns are part of the hand-off.

Fill and antennas
-----------------

The block places plain fill cells but no decap cells and no metal fill, so
metal density was not checked (runs r103 and r108). The chip's fill must cover
the block's outline, and density must be checked there with the chip. The
router inserted antenna diodes (sky130_fd_sc_hd__diode_2) with a 30% ratio
margin, the SRAM inputs included, and sign-off found no antenna violation in
any revision in run r417.

SRAM views
----------

The kit gives the SRAMs a typical Liberty view only. The block's ss and ff
views are copies of it, derated by 0.90 early and 1.10 late in the constraints,
twice the derate of the cells. The copies drop the kit's 40 ps transition limit
on the address and mask pins, which no sky130hd cell meets, and those pins are
held to the constraints' limit instead. Every timing and power figure that
involves an SRAM is therefore an estimate. The SRAMs drive read data after the
falling edge of their clock and the block captures it at the next rising edge,
so the read path has half a cycle (a budget of about 4.6 ns, see the
specification, section Budgets).

Hand-off
--------

``make views`` builds the base's hand-off and ``make views-eco`` the
stepping's, both into the build folder. None of it is committed. Each revision
contains the routed database (for the block's own flow), the GDS, the netlist
with and without supply pins, the abstract LEF, Liberty views at ss, tt and ff,
SPEF at each corner and a stand-alone SDC for each mode (func and shift) and
corner (``mcdi_func_ss.sdc`` and so on).
The SPEF comes from the same extraction as sign-off's, and the read-back of the
netlist with it gave sign-off's slack within 0.5 ps at every mode and corner
(run r417). The Liberty models are written from the functional mode, one corner a
session. Against the netlist, port by port, no model reads a slack more than
3.7 ps above the netlist's, and the section below gives how far one may read it
below. The inputs ``ahb_hwdata[31:17]`` and ``ahb_htrans[0]`` have no load
inside the block and no arc in the models.

Model pessimism at fetch_tag[0]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.4 every model read the hold slack of ``fetch_tag[0]`` at ss
well below the netlist's. The port reaches 20 registers of the filler
(``cur_count[2:0]``, ``fetch_ready``, ``hold_addr[8:5]``, ``hold_tag[0]``,
``next_count[3:0]``, ``old_count[2:0]`` and ``prev_count[3:0]``). The model's
hold arc is taken from the same register as the netlist's worst hold path, so
it does not combine the data of one register with the clock of another. The
difference lies in the data delay. The model session timed the inputs of a
gate that carry one signal as switching together, while the read-back times
them one by one, as a Liberty arc is defined. On ``mcdi_compact`` the path to
``hold_addr[8]`` passes an ``o22ai_1`` (``_26757_``) whose A2 and B2 inputs
carry both polarities of the port's net, and the model session read its
falling edge 32 ps sooner. The clock arrivals at the 20 registers spread by
less than the pessimism in four revisions, which rules out the spread as the
cause.

==============  ============  ================  ================  ============
revision        clock spread  worst register    model below       after fix
==============  ============  ================  ================  ============
mcdi            30.4 ps       ``hold_addr[8]``  77.9 ps           0.1 ps
mcdi_eco        30.8 ps       ``hold_addr[8]``  77.9 ps           0.2 ps
mcdi_100        3.8 ps        ``hold_tag[0]``   36.9 ps           0.8 ps
mcdi_spare      96.7 ps       ``hold_addr[5]``  46.8 ps           none
mcdi_meco       96.5 ps       ``hold_addr[5]``  46.8 ps           none
mcdi_lp         23.5 ps       ``hold_addr[6]``  94.6 ps           0.5 ps
mcdi_compact    92.1 ps       ``hold_addr[8]``  40.6 ps           0.3 ps
==============  ============  ================  ================  ============

(Late clock arrival at the 20 registers at ss, highest less lowest; the model's
hold constraint at zero slews against the netlist's worst register, with the
model written as before and as now.) The model session now times each gate as
the read-back does, which changes only the Liberty views of every revision.
The netlists, LEF, SDC and SPEF stay as they were. With the fix, every input of
``mcdi_compact`` (run r406's layout) reads within 1.5 ps of the netlist at
every corner, and the largest pessimism is 8.4 ps at the output
``vec_data[0]`` (ss), where the model interpolates its delay at the port's
10 fF load between the 3.4 and 96 fF columns of its table. The
``mcdi_compact`` row of the table is that layout's as well.

The model check therefore allows 5 ps of pessimism at an input, the read-back's
own allowance against sign-off, and 15 ps at an output for that interpolation
(``MODEL_PESSIMISM_INPUT`` and ``MODEL_PESSIMISM_OUTPUT`` in
``flow/views.mk``). A model written the old way fails it (``make handoff-bad``,
case ``joint_inputs``). On run r406's layout of ``mcdi_compact`` at ss that
case reports 14 inputs, among them ``fetch_tag[0]`` (-2.830 ns against
-2.871 ns) and ``fetch_valid`` (-3.148 ns against -3.178 ns). On the final
layout (run r411) it reports 13 inputs, ``fetch_valid`` and twelve AHB-Lite
address and size bits, by up to 27 ps, and ``fetch_tag[0]`` is not among
them, so the case asks for an input's hold over the 5 ps limit, not for a
named port.

=====================================  ======================  =================
item                                   base                    stepping
=====================================  ======================  =================
outline, pins, supply pins             as above                unchanged
hold uncertainty                       0.04 ns                 0.06 ns
data-net transition limit              1.5 ns                  1.0 ns
setup slack, worst                     0.510 ns (r417)         0.510 ns (r417)
hold slack, worst (ff)                 0.107 ns (r417)         0.089 ns (r417)
static IR drop per rail                0.32% (r417)            0.32% (r417)
standard cells moved by the ECO        none                    0.034% (r417)
netlist, GDS, Liberty, SPEF, SDC       base                    rebuilt
=====================================  ======================  =================

The chip keeps its floorplan and supply connections for the stepping, and
replaces the netlist, GDS, Liberty, SPEF and SDC together.

``make views`` with ``CONFIG=mcdi_100``, ``mcdi_spare``, ``mcdi_lp`` and
``mcdi_compact``, ``make views-meco-layout`` and ``make
views-compact-eco-layout`` build the other six revisions' hand-off in the same
way, and run r417 made and read back all eight. Each views
target then compares the read-back's worst setup and hold slack of every mode
and corner with sign-off's report of the same layout
(``scripts/compare_readback.py``, 5 ps allowed).

The port budgets count from the mean clock arrival at the registers, and the
SDC names the register nearest that mean as the reference pin of each budget.
That register differs between corners, so each corner has an SDC of its own,
written with that corner alone loaded, as sign-off times it. A single file for
all three corners, as in release 1.2.1, read the recovery of ``fab_rst_n`` into
the core's copy of the fabric reset 7.4 ps (``mcdi_lp``, ss) to 15 ps
(``mcdi_spare``, tt) more optimistic than sign-off.

Speed grade mcdi_100
--------------------

``mcdi_100`` is the same block with core_clk at 100 MHz. Its RTL, ports,
outline, macro rows and supply pins are the base's, and its pins stand in the
base's regions, 330 of them elsewhere within them. Every port sees the same cycles as in the base, so the
interface specification holds unchanged; only the time of a cycle is shorter.
Two figures depend on the core clock: busy rises 8 or 9 fab_clk edges after
the START (9 to 11 at 75 MHz), and the first fetch beat is taken 13 or 14
core_clk edges after it (12 or 13 at 75 MHz) (interface specification,
Configuration registers; runs r420 and r423).
It is built with ``make gds CONFIG=mcdi_100`` into ``build/mcdi_100`` and
handed off with ``make views CONFIG=mcdi_100``.

=======================================  ===================  ===================
item                                     mcdi                 mcdi_100
=======================================  ===================  ===================
core_clk, functional                     13.333 ns, 75 MHz    10.0 ns, 100 MHz
fab_clk, scan shift                      unchanged            unchanged
hold uncertainty                         0.04 ns              0.06 ns
data-net transition limit                1.5 ns               1.0 ns
fetch budget, in and out                 6.0 ns               4.5 ns
pixel budget                             5.3 ns               3.975 ns
vector budget                            6.7 ns               5.025 ns
AHB-Lite, pass-through, scan budgets     unchanged            unchanged
logic cells                              34,580               36,297
setup slack, worst                       0.510 ns             0.482 ns
hold slack, worst (ff)                   0.107 ns             0.084 ns
clock skew, port skew (sign-off)         0.296, 0.179 ns      0.330, 0.188 ns
mean core_clk arrival at port registers  2.995 ns ss          2.829 ns ss
mean fab_clk arrival at port registers   2.162 ns ss          1.992 ns ss
power at tt on the workload (estimate)   123.4 mW             156.3 mW
static IR drop per rail (estimate)       0.32%                0.43%, 7.7 mV
=======================================  ===================  ===================

The core_clk budgets keep the base's share of the period, so the chip's side of
each core_clk port has less time at 100 MHz. In scan shift the speed grade has
the base's figures. The figures are run r417's. The drop of 0.43% per rail stays inside the 1.0% given to
the block, so the chip's share of 2.0% is unchanged, with every strap end fed
as for the base.

Inside the block, the fabric reset's copy on core_clk sits beside the fab_rst_n
pin (``doc/specification.rst``, section Speed grade at 100 MHz). For the chip,
fab_rst_n keeps its 7.6 ns budget on fab_clk and both resets keep their minimum
length of 64 ns.

Block with spare cells mcdi_spare
---------------------------------

``mcdi_spare`` is the block with spare cells for a change in the metal layers
alone. Its RTL, ports, pin places, outline, macro rows and supply pins are
the base's, and its timing constraints are the stepping's. The layout is
its own: 98 modules of spare gates, scan flops and antenna diodes lie over the
standard-cell area (``doc/specification.rst``, section Spare cells). Spare
instances are named ``spare_<module>_<cell>``, and each module's tie cell
``spare_<module>_tie``. It is built with ``make gds CONFIG=mcdi_spare`` into
``build/mcdi_spare``. The figures below are run r417's.

=======================================  ===================  ===================
item                                     stepping             mcdi_spare
=======================================  ===================  ===================
outline, pins, supply pins               as above             unchanged
hold uncertainty, data-net transition    0.06 ns, 1.0 ns      unchanged
spare cells, share of standard cells     none                 833, 1.72%
setup slack, worst                       0.510 ns             0.876 ns
hold slack, worst (ff)                   0.089 ns             0.090 ns
port skew (sign-off)                     0.179 ns             0.292 ns
mean core_clk arrival at port registers  3.002 ns ss          3.774 ns ss
mean fab_clk arrival at port registers   2.157 ns ss          2.172 ns ss
chains 0 to 6, chain 7                   1,299 or 1,300, 487  1,312 or 1,313, 494
power at tt on the workload (estimate)   123.4 mW             126.7 mW
static IR drop per rail (estimate)       0.32%                0.33%, 5.9 mV
=======================================  ===================  ===================

The spare flops are in the scan chains, so the chains are longer, and patterns
must be made from this revision's final netlist. A later metal-only change
keeps the chains, the clock tree and the pins as they are. ``make views
CONFIG=mcdi_spare`` makes its hand-off views as for the base.

.. image:: spare_layout.png
   :width: 600
   :alt: mcdi_spare's final layout with its 98 spare modules marked in yellow

The picture (``make spare-picture``, ``scripts/marked_picture.tcl``) marks each
spare module in yellow, grown to at least six pixels so that it shows at this
scale.

Labelling change mcdi_meco
--------------------------

``mcdi_meco`` is ``mcdi_spare`` with a changed labelling rule. Rule 2 of the
labels (``doc/interface.rst``, section Labels) calls a block consistent only
when its forward and backward winners agree and both costs are at most ``C``.
A block that agrees but has one cost above ``C`` goes to the neighbour vote of
rule 3. Ports, registers seen by software, latency and the block's cycles are
unchanged, so the chip's software and its tests of the other units need no
change. The new label can differ from ``mcdi_spare``'s on any block whose costs
straddle ``C``, so a chip-level test that compares output pixels must take its
expected frames from the changed model.

It is laid out from its patched copy of the sources with ``mcdi_spare``'s
settings, constraints, outline, pin regions, macro rows, grid and spare plan,
and it is a new full-layer hand-off with its own abstract (181 pins stand
elsewhere in their regions than ``mcdi_spare``'s). It is
built with ``make meco-layout`` into ``build/mcdi_meco``, and ``make
views-meco-layout`` makes its views. For the chip it replaces every view of the
block, and scan patterns must be made from its own netlist. Its figures are in
the table at the end of this page.

Power-recovered revision mcdi_lp
--------------------------------

``mcdi_lp`` is ``mcdi_spare`` at lower power. Its function, ports, outline,
macro rows, supply pins, pin regions, timing constraints and spare plan are
``mcdi_spare``'s, and the labelling change of ``mcdi_meco`` is not in it.
Each SRAM port and 129 register banks in all run on clock gates
(``doc/specification.rst``, section Power-recovered revision). Its layout is
its own, so it is a new full-layer hand-off. It is built with ``make gds
CONFIG=mcdi_lp`` into ``build/mcdi_lp``, and ``make views CONFIG=mcdi_lp``
makes its views.

=======================================  ===================  ===================
item                                     mcdi_spare (r417)    mcdi_lp (r417)
=======================================  ===================  ===================
power at tt on the workload (estimate)   126.7 mW             93.4 mW
of it SRAMs, fixed 4 mW each included    62.8 mW              41.4 mW
of it clock group                        14.5 mW              11.3 mW
static IR drop per rail (estimate)       0.33%                0.29%, 5.2 mV
setup slack, worst (ss)                  +0.876 ns            +0.805 ns
hold slack, worst (ff)                   +0.090 ns            +0.073 ns
clock-pin slew at tt                     143 ps               125 ps
port skew (sign-off)                     0.292 ns             0.256 ns
cells at synthesis                       34,590               31,379
clock gates                              44                   129
=======================================  ===================  ===================

For the chip, ``mcdi_lp`` replaces every view of the block, the abstract
included. The outline and supply connections stay, so the chip's floorplan and
grid are kept, and the routing to its pins follows its own abstract. Scan
patterns must be made from its own netlist, since the chains hold the gates'
registers and their order follows the new placement. A new chip should take
``mcdi_lp`` unless it needs ``mcdi_meco``'s labelling rule, which ``mcdi_lp``
does not have. Its views were made and read back in run r417 like the
others'. Its power, like every revision's, rests on the SRAMs' typical views
and on the fixed 4 mW a macro.

.. image:: lp_layout.png
   :width: 600
   :alt: mcdi_lp's final layout with the clock gate of each SRAM port marked in yellow

The picture (``make lp-picture``) marks in yellow the 16 clock gates of the
SRAM ports. Each stands at its port's clock pin, at a corner of its macro.

Area-recovered derivative mcdi_compact
--------------------------------------

``mcdi_compact`` is ``mcdi_lp`` in the next chip's smaller slot, at most
2,760 x 1,520 um. Its RTL, netlist after synthesis, ports, pin sides, clocks,
timing constraints and spare plan are ``mcdi_lp``'s, and so are its clock gates.
Its outline, macro places, pins, power grid and layout are its own
(``doc/specification.rst``, section Area-recovered derivative), so it is a new
full-layer hand-off with a new abstract. It is built with ``make gds
CONFIG=mcdi_compact`` into ``build/mcdi_compact``, and ``make views
CONFIG=mcdi_compact`` makes its views.

=============================  =============================  =============================
item                           mcdi_lp                        mcdi_compact
=============================  =============================  =============================
die                            2,864.64 x 1,918.56 um         2,759.54 x 1,517.76 um
die area                       5.496 mm2                      4.188 mm2
core rows                      2,844.64 x 1,898.56 um         2,739.30 x 1,496.00 um
core margin                    10 um on every side            10.12 um (x), 10.88 um (y)
central band                   889.0 um                       562.6 um
macro gaps, row ends           60 um or more, 30 um or more   59.62, 45.09, 45.09 um;
                                                              26.97 and 33.45 um
met4 strap pitch               27.14 um                       26.97 um
supply pins                    met5 strap ends, west and      met5 strap ends, west and
                               east (138 and 140)             east (110 and 110)
clock nets                     met3 to met5                   met3 to met5
=============================  =============================  =============================

Pins keep their edge, layer and order, but not their places:

================================  =====  =====  ======================  ======================
ports                             count  edge   mcdi_lp                 mcdi_compact
================================  =====  =====  ======================  ======================
fetch_*                           69     west   y 556.6 to 1,364.4      y 540.9 to 1,004.0
pt_in_valid, pt_in_data           145    west   y 844.9 to 1,040.7      y 511.7 to 1,006.1
pix_*                             20     east   y 1,214.8 to 1,327.7    y 866.7 to 908.8
pt_out_valid, pt_out_data         145    east   y 844.9 to 1,040.7      y 511.7 to 1,006.1
vec_*                             34     north  x 566.5 to 607.0        x 21.9 to 37.0
AHB-Lite inputs                   52     north  x 1,290.5 to 1,366.9    x 517.3 to 576.1
AHB-Lite outputs                  34     north  x 2,050.4 to 2,118.5    x 1,987.9 to 2,032.5
clocks, resets, scan_*,           22     south  x 1,290.5 to 1,366.0    x 1,259.7 to 1,304.3
test_mode
================================  =====  =====  ======================  ======================

Coordinates are the pin centres from the die's lower-left corner, taken from
the final DEF of each (run r417); the abstract LEF of each revision
gives the exact shapes. In ``mcdi_compact`` the pass-through pins stand one
for each bit, about 3.45 um apart in bit order, so bit n of pt_in and of pt_out sit at
the same height and the bus still runs straight across the chip. The vector
pins stand one met2 track (0.46 um) apart over the west row end, and every
other signal pin at least one track apart.

=======================================  ===================  ===================
item                                     mcdi_lp (r417)       mcdi_compact (r419)
=======================================  ===================  ===================
power at tt on the workload (estimate)   93.4 mW              98.3 mW
of it SRAMs, fixed 4 mW each included    41.4 mW              41.4 mW
of it clock group                        11.3 mW              11.6 mW
static IR drop per rail (estimate)       0.29%, 5.2 mV        0.34%, 6.2 mV
setup slack, worst (ss)                  +0.805 ns            +0.731 ns
hold slack, worst (ff)                   +0.073 ns            +0.069 ns
clock insertion (sign-off)               3.67 ns              3.77 ns
clock-pin slew at tt                     125 ps               134 ps
core-domain skew with the SRAM pins, ss  0.469 ns             0.490 ns
port skew (sign-off)                     0.256 ns             0.260 ns
port budgets                             those of mcdi_lp     unchanged
=======================================  ===================  ===================

The port budgets, clocks and constraints are ``mcdi_lp``'s
(``signoff/mcdi_compact.limits.toml`` holds the same figures), so the chip's
budgets stay as they are. The grid is fed at the met5 strap ends on the west
and east edges as before, 110 pins a rail; with the IR-drop limit of 3% per
rail shared between block and chip, the block's own drop is 0.34% at 4 mW a
macro.

For the chip, ``mcdi_compact`` replaces every view of the block, the abstract
included: the outline, pin places and supply pins change, so the chip's
floorplan, grid connection and block-level routing are made for its slot. The
timing budgets, clocks, resets, scan ports and power are those of
``mcdi_lp``. Scan patterns must be made from its own netlist. A new chip with
the smaller slot takes ``mcdi_compact``; a chip that keeps the released socket
keeps ``mcdi_lp``, which stays released in its own outline. Its views were
made and read back in run r419 as the others' in run r417. Its clock tree is
built from sink clusters of at most 100 um, so that no SRAM port clock gate
hangs on a far leaf. Its global route is 100 gcell edges over the block's
routing reserve, which concerns the block alone and stands in
``signoff/pending``.


.. image:: compact_layout.png
   :width: 600
   :alt: mcdi_compact's final layout

The picture (``make compact-pictures``) is the final layout, and
``doc/compact_congestion.png`` the global-route usage of its cells at the route
stage's reserves.

Change on the derivative mcdi_compact_eco
-----------------------------------------

``mcdi_compact_eco`` is ``mcdi_compact`` with one change of the pixel source
code: a still pixel of an unreliable block whose backward winner ``B`` is
``(0, 0)`` is sent with code 1 (previous) in place of 3 (spatial). Its
interpolated pixel is ``prev(x, y)`` as before, which is field n-1 at
``p - B`` when ``B`` is zero, so a chroma path that takes field n-1 displaced by
the block's backward winner on code 1 now follows the luma in such pixels. With
any other ``B``, and for every other pixel, the code is unchanged, and so are
the pixel data, the vector word, the ports, registers visible at the ports and
the latency (``doc/interface.rst``, Interpolation). On the workload run the
change moves the code of still pixels in unreliable blocks with both winners
zero, which occur in every released test.

It is laid out from its patched copy of the sources with ``mcdi_compact``'s
settings, constraints, slot, outline, pin regions, macro rows, grid and spare
plan, and it is a new full-layer hand-off with its own abstract (378 pins
stand elsewhere in their regions than ``mcdi_compact``'s).
It is built with ``make compact-eco-layout`` into ``build/mcdi_compact_eco``,
and ``make views-compact-eco-layout`` makes its views. For the chip it replaces
every view of the block, and scan patterns must be made from its own netlist.

Revisions compared
------------------

The six full-size revisions share the ports, the pin regions, the outline,
the macro rows and the supply pins (pin places as the first section of this
page gives them). ``mcdi_compact`` and ``mcdi_compact_eco`` share the ports and
pin sides alone, in the smaller slot. They differ in these items, from run
r417 and, for the two slot revisions, run r419.

=====================  ==========  ==========  ==========  ============  ============  ============  ============  ================
item                   mcdi        mcdi_eco    mcdi_100    mcdi_spare    mcdi_meco     mcdi_lp       mcdi_compact  mcdi_compact_eco
=====================  ==========  ==========  ==========  ============  ============  ============  ============  ================
core_clk               13.333 ns   13.333 ns   10.0 ns     13.333 ns     13.333 ns     13.333 ns     13.333 ns     13.333 ns
hold uncertainty       0.04 ns     0.06 ns     0.06 ns     0.06 ns       0.06 ns       0.06 ns       0.06 ns       0.06 ns
data-net transition    1.5 ns      1.0 ns      1.0 ns      1.0 ns        1.0 ns        1.0 ns        1.0 ns        1.0 ns
labelling rule 2       released    released    released    released      both costs    released      released      released
                                                                         at most C
still pixel code in    3           3           3           3             3             3             3             1 where B is
an unreliable block                                                                                                zero, else 3
spare cells            none        none        none        833 in 98     833 in 98     833 in 98     719 in 78     719 in 78
                                                           modules       modules       modules       modules       modules
clock gates            44          44          44          44            44            129           129           129
layout                 own         ECO on      own         own           own           own           own, slot     own, slot
                                   mcdi
cells at synthesis     34,590      34,590      36,307      34,590        34,531        31,379        31,379        31,585
cell area, um2         512,293     513,439     548,285     551,185       547,011       522,735       546,474       533,280
worst setup, ss        +0.510 ns   +0.510 ns   +0.482 ns   +0.876 ns     +0.497 ns     +0.805 ns     +0.731 ns     +0.878 ns
worst hold, ff         +0.107 ns   +0.089 ns   +0.084 ns   +0.090 ns     +0.072 ns     +0.073 ns     +0.069 ns     +0.061 ns
power, tt, workload    123.4 mW    123.4 mW    156.3 mW    126.7 mW      127.8 mW      93.4 mW       98.3 mW       93.3 mW
of it SRAMs            62.8 mW     62.8 mW     73.0 mW     62.8 mW       62.8 mW       41.4 mW       41.4 mW       41.4 mW
of it clock            13.1 mW     13.1 mW     17.7 mW     14.5 mW       15.8 mW       11.3 mW       11.6 mW       10.4 mW
of it registers        22.5 mW     22.5 mW     29.2 mW     22.3 mW       22.4 mW       15.0 mW       14.7 mW       14.7 mW
of it logic            25.1 mW     25.1 mW     36.4 mW     27.0 mW       26.8 mW       25.8 mW       30.6 mW       26.8 mW
static IR drop         0.32%       0.32%       0.43%       0.33%         0.33%         0.29%         0.34%         0.36%
=====================  ==========  ==========  ==========  ============  ============  ============  ============  ================

Power is sign-off's at tt on the workload run, split by the timer's groups:
the SRAMs with their fixed 4 mW each, the clock tree and gates, the registers,
and the other logic. It is an estimate, because the SRAMs' views are typical
only. Cells at synthesis are sign-off's count of the synthesized netlist, so
the stepping's 241 added and 55 resized cells show only in its area, and
``mcdi_meco``'s and ``mcdi_compact_eco``'s counts are those of their patched
RTL. Clock gates are counted in the final netlist.
