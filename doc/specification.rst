Ocotillo-MCDI specification
===========================

Ocotillo-MCDI is the motion-compensated deinterlacer of a standard-definition
TV SoC. It turns 480i60 and 576i50 luma fields into progressive frames. For
every 8x4 block of field n it runs a symmetric bidirectional search against
fields n-1 and n+1, labels the block from how its forward and backward winners
agree with its neighbours, and fills the missing lines pixel by pixel. The
block is one flat level, ``mcdi``, in sky130hd with eight SRAM macros, closed at
75 MHz on the core clock.

What the ports and registers do, the algorithm included, is given in
``doc/interface.rst``. This page explains how the block is built, why its sizes are
what they are, and how it is laid out.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - clocks
   * - core_clk
     - 13.333 ns (75 MHz)
     - 40 ns
     - everything except the fabric units
   * - fab_clk
     - 15.151 ns (66 MHz)
     - 40 ns
     - AHB-Lite slave, configuration registers, pass-through bus

The two clocks are asynchronous. The modes are ``func`` (scan_en and test_mode
at 0) and ``shift`` (test_mode at 1, scan_en timed). The SDC names each clock
after its port.

``core_rst_n`` is released through a two-stage synchronizer in the core domain.
``fab_rst_n`` is released synchronously by the fabric, as HRESETn is, so the
fabric units take it directly and its recovery and removal are timed at the pin
against the AHB budget of 7.6 ns. Each domain samples the other's reset level
only through a two-stage synchronizer, so every register of the domain sees it
in the same cycle. The done toggle and its block count change at the edge that
takes a field's last transfer and are cleared by the fabric reset alone, through
a reset synchronizer, so a core reset after that edge cannot lose the field's
done. test_mode bypasses the reset synchronizers, not the two-stage
synchronizers through which each domain samples the other's reset level.

Scan is full scan in eight chains. Chains 0 to 6 hold the core_clk registers
and chain 7 the fab_clk registers, so no chain needs a lockup latch. Clock gates
are ``sky130_fd_sc_hd__sdlclkp_4`` with SCE on scan_en. SRAMs, clock gates,
synchronizers and reset synchronizers sit behind wrapper modules
(``mcdi_sram_512x32``, ``mcdi_sram_256x32``, ``mcdi_clock_gate``, ``mcdi_sync``,
``mcdi_reset_sync``).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - window filler
     - mcdi_filler
     - Takes the fetch stream and writes every SRAM through port 0, keeping the ring rules.
   * - candidate generator
     - mcdi_candgen
     - Forms and clamps the six predictors, reads the vector memories and marks each candidate valid or not.
   * - region buffer
     - mcdi_region
     - Captures window read data at the macro pins and holds two 6x16-pixel regions a window.
   * - search lane (LANES copies)
     - mcdi_lane
     - Scores one candidate every four cycles, one row of eight pixels a cycle.
   * - SAD tree
     - mcdi_sad_tree
     - Adds eight absolute differences to the running sum by Dadda column compression.
   * - winner
     - mcdi_winner
     - Keeps the forward and backward minima over the block's 90 candidates.
   * - consistency checker
     - mcdi_checker
     - Labels each block from its winners and its neighbours'.
   * - interpolator
     - mcdi_interp
     - Produces one pixel pair a cycle with its source code.
   * - outputs
     - mcdi_pix_out, mcdi_vec_out
     - Registered valid/ready outputs with skid buffers.
   * - AHB-Lite slave
     - mcdi_ahb_regs
     - Configuration registers, shadow copy and status.
   * - configuration crossing
     - mcdi_cfg_cdc
     - Start handshake into the core, status back to the fabric.
   * - pass-through
     - mcdi_passthru
     - Two fab_clk register stages of the 144-bit bus and its valid.

The SAD tree reduces its nine operands (eight differences and the running sum)
to two rows with full and half adders, keeping each stage within the Dadda
heights 9, 6, 4, 3 and 2, and ends in one carry-propagate adder. That is the
reduction of "Design and Implementation of highly efficient and effective
8,16,32-bit Faster DADDA Multiplier", section 2 (Algorithm), applied to a sum
of differences in place of partial products.

Search schedule
---------------

A candidate is a predictor plus a refinement ``(dx, dy)`` with ``dx`` in -2..+2 and
``dy`` in -1..+1. The lanes work in slots of four cycles, one SAD row a cycle,
and a slot never spans two predictors. A block therefore takes
``6 x ceil(15 / LANES) x 4`` cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - slots a predictor
     - cycles a block
     - with row changes
   * - 2
     - 8
     - 192
     - about 198
   * - 3
     - 5
     - 120
     - about 126
   * - 4
     - 4
     - 96, about 98 with the left region's load
     - about 104

The real-time budget is 75 MHz / (5,400 blocks x 59.94 Hz) = 231.7 cycles a
block for 480i60 (90 x 60 blocks) and 75 MHz / (6,480 x 50 Hz) = 231.5 for
576i50 (90 x 72 blocks), so we take 231. LANES is the block's only size
parameter. The first synthesis gave 27,491, 30,829 and 34,335 cells for two,
three and four lanes (run s001), so LANES is 4, the count nearest the planned
36,000 cells. The workload then takes 109 cycles a block.

**Regions.** For each predictor the region buffer loads six lines of 16 pixels
(four words a line) from each of the n-1 and n+1 windows. A window is split
over two macros by word parity, so port 1 of a pair returns any two adjacent
words in a cycle and a region loads in 12 cycles. Regions are double-buffered:
the next predictor's region loads while the current one is scored. The block's
own 8x4 pixels of field n sit in a double-buffered register as well, so block
b+1's pixels load during block b.

**Winner recurrence.** The left predictor of block b+1 is block b's forward
winner, and we score it second, after the zero vector. From the cycle in which
block b's last SAD row leaves the region buffer, the first port-1 read of the
left predictor's region must issue within 6 cycles. That leaves about four
cycles for the last tree pass, the accumulation, the compare across lanes and
the address. The region then loads in 12 cycles, within the 20 cycles that the
zero predictor's five slots take at three lanes. An assertion in the RTL
checks the 6-cycle bound.

**Admission.** So that no stall lands inside that loop, the search has a single
admission point, at the start of each block's last predictor. Block b's last
predictor is admitted only when the rings hold every group that block b+1 can
read (up to group b+10), the vector output has room, and the interpolator is
close enough. Every stall (fetch, pix_ready, vec_ready, reset release) is taken
there.

**Interpolator.** The interpolator keeps its local buffers by line. Output row
r of a block reads lines r and r+1, so we load line k of the next block as soon
as the send has passed row k, and a row is sent once its own two lines are
full. With a label waiting and pix_ready high, a block's 32 pixel pairs leave in
32 cycles while the search is idle and in 32 to 40 while it runs, because the
search has first use of port 1 of the window and field memories (run r423).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - holds
     - port 0
     - port 1
   * - u_win_prev_even, u_win_prev_odd
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - field n-1, 16 lines of 256 pixels, even or odd words
     - filler
     - region loads, interpolator
   * - u_win_next_even, u_win_next_odd
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - field n+1, same layout
     - filler
     - region loads, interpolator
   * - u_field_cur
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - field n, five lines of 256 pixels
     - filler
     - current block, interpolator
   * - u_field_old
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - field n-2, five lines of 256 pixels
     - filler
     - interpolator
   * - u_vec_fwd, u_vec_bwd
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - two block rows of words, ``[31:16]`` this field's winner, ``[15:0]`` last field's vector
     - filler (low half), winner (high half)
     - predictors, checker

**Sizes.** A block row searches lines ``4r-6`` to ``4r+9``: four lines plus six
above and six below for ``|dy| <= 6``, which is 16 lines. Horizontally the search
of block b reads groups b-8 to b+9, and the interpolator, about two blocks
behind, groups b-10 to b+6. So at most 21 groups are live, and a ring of 32
groups (256 pixels) leaves room for the filler to run about ten groups ahead. A
window is 16 lines x 64 words = 1,024 words, two 512-word macros. Field n and
field n-2 need five lines each (the block's four and the line next to the
missing ones), 320 words of a 512-word macro. The vector memories hold two
block rows of 128 words.

**Rings.** Group ``(r, g)`` is linear group ``L = rW + g`` and lands in slot
``L mod 32``. Within a slot the window holds line ``i`` (field line ``4r-6+i``) at
address ``32i + slot``, and the field memories hold line ``i`` at ``64i + 2 slot``
and ``64i + 2 slot + 1``. The filler writes group L only once no block still
reads group L-32, and starts row r only once the search has scored all of row
r-1. The latter rule costs the fill of about ten groups at each row change
(10 x 53 cycles, since a group is 43 beats and the CUR and OLD beats take two
cycles), about six cycles a block at W = 90. It keeps last field's vectors of
row r-1 alive until the search no longer needs them, since row r's VEC beats
overwrite that half of the vector memory.

**Read timing.** The sky130 macros drive read data after the falling edge, and
the model holds it only until just after the next rising edge, so each read is
captured at the next rising edge and the window read data has half a cycle to
its first register. Their dout pins allow 27.6 fF, so that register sits within
about 100 um of the pins. Their Liberty is typical-only and stops at a 40 ps
input slew, and it gives the address and mask pins a 40 ps transition limit
that no sky130hd cell meets at the slow corner. Those pins are listed as macro
pins with that reason and held to the SDC's own transition limit, each driven
by a dedicated cell within about 30 um. Every figure that rests on the macro
model is an estimate.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - logic a core stage at ss
     - about 10.5 ns
     - 13.333 ns less scan-flop clock-to-Q (0.72) and setup (0.44), 0.4 ns uncertainty, 0.6 ns skew and 5% derate
   * - window read to first register
     - about 4.6 ns (estimate)
     - half a cycle (6.67 ns) less the same setup, uncertainty, skew and derate and the macro's own delay after the falling edge
   * - SRAM address and mask pins
     - SDC limit, driver within 30 um
     - the macro Liberty's 40 ps is met by no cell
   * - winner recurrence
     - 6 cycles
     - left region load (12 cycles) inside the zero predictor's 20
   * - core-domain skew, SRAM clock pins included
     - 0.6 ns at ss, max-RC parasitics
     - the specification's limit, measured as in Core-domain skew below
   * - clock-net and data-net transition
     - 0.6 ns and 1.5 ns
     - the specification's limits (1.0 ns on data after the ECO)
   * - hold buffers
     - under 8% of cell area
     - hold uncertainty 40 ps (60 ps after the ECO)
   * - static IR drop
     - 3% a rail
     - 4 mW a macro plus the workload's logic power

Port budgets are the specification's: fetch 6.0 ns in and out, pixels 5.3 ns,
vectors 6.7 ns, AHB-Lite 7.6 ns, pass-through 8.3 ns, scan 40% of the period.
Each counts from the mean clock arrival at the registers.

Core-domain skew
~~~~~~~~~~~~~~~~

The core-domain skew is the latest less the earliest core_clk arrival over
every pin that launches or captures data on core_clk. These are the clock pins
of all flops, spare flops included, and the clk0 and clk1 pins of the eight
SRAMs. The SRAM pins count because the half-cycle window read starts at a
macro's clock and ends at a register, and the write ports capture register
data. A clock gate is no sink. It passes the clock on, and its enable is timed
by the gating check. There are no latches on core_clk.

The figure is taken on the routed layout at ss, with the kit's max-RC
extraction rules and via resistances, without derate and without pessimism
removal. We take it there because the budget of a core stage spends the skew
at ss, and sign-off times setup at ss with max-RC parasitics. At ff the same
figure uses the min-RC rules. The nominal rules read it low by the uneven part
of the wire delay, which matters on a long tree. On ``mcdi_compact`` they gave
0.573 ns where the max-RC rules give 0.679 ns. The rules are made for
OpenROAD's extractor, and the figure is taken on its parasitics. The router's
extraction with the same rules reads the long clock nets on met3 and met4 up to
a fifth light, and put ``mcdi_lp``'s skew at 0.493 ns where OpenROAD's
parasitics give 0.596 ns. The own check (``make check-clocks``) measures this
figure.

Sign-off's ``clock_skew_ns`` is close to it but not the same. It takes each
register's latency midway between the early and late arrival, which with equal
derates is the underated arrival, on the same flop pins and parasitics corner.
It leaves out macro pins, so the SRAM clock pins are not in it. An SRAM pin
that arrives first or last therefore shows in the own check alone, as on
``mcdi``. On the same parasitics the two figures agreed for the flops of
``mcdi_lp``: both read 0.571 ns from ``spare_8_sdfrtp_1`` to
``g_buffer[1].g_line[3].g_half[0].prev_store[46]``, and the own check reads
0.596 ns because ``u_win_prev_odd.u_sram/clk1`` arrives 26 ps after that
register.

.. list-table::
   :header-rows: 1

   * - figure at ss
     - mcdi (release 1.3)
     - mcdi_compact, run r406's layout
   * - own check, nominal rules (before)
     - 0.365 ns, u_vec_fwd clk0 to lane_next_row[8]
     - 0.573 ns, spare_4 to u_win_prev_odd clk1
   * - own check, max-RC rules
     - 0.377 ns, u_vec_fwd clk0 to lane_next_row[8]
     - 0.679 ns, spare_4 to u_candgen.cur_sel
   * - sign-off ``clock_skew_ns``
     - 0.303 ns, u_interp.cur_lines[2][24] to lane_next_row[8]
     - 0.640 ns, spare_4 to u_cfg_cdc.cfg_still[7]

That layout's clock nets ran on met4 and met5. The final layout of
``mcdi_compact``, with its clock nets on met3 to met5 again, reads 0.488 ns
in the own check and 0.457 ns in sign-off's figure (runs r409 and r411), and
0.487 ns in the own check on OpenROAD's parasitics (run r412).

Speed grade at 100 MHz
----------------------

``mcdi_100`` is the same block with core_clk at 10.0 ns (100 MHz): the same
RTL, LANES = 4, macros, outline, pin sides and pin order, and fab_clk at
15.151 ns as before. It takes the second stepping's figures from the start
(60 ps of hold uncertainty, 1.0 ns on data nets), and its core_clk port budgets
keep the released share of the period: fetch 4.5 ns, pixels 3.975 ns, vectors
5.025 ns. In scan shift it has the released figures.

.. list-table::
   :header-rows: 1

   * - item
     - budget at 10.0 ns
     - derivation
   * - logic a core stage at ss
     - about 7.3 ns
     - 10.0 ns less clock-to-Q (0.72), setup (0.44), 0.4 ns uncertainty, 0.6 ns skew and a 5% derate of the period
   * - window read to first register
     - about 2.8 ns (estimate)
     - half a cycle (5.0 ns) less setup, uncertainty, skew, derate and the macro's own delay after the falling edge (0.42 to 0.58 ns in its typical view with the 1.10 derate)
   * - block cycles
     - at most 231
     - the released figure; 100 MHz alone would allow 308

Synthesis for 10.0 ns maps every unit close to that budget (run r110), and the
repair after the clock tree closes the one path that placement left short (a
seven-full-adder ripple of a lane's absolute difference, from the region
buffer's row register to ``diff_bwd``, -0.278 ns at placement, run r111). The pipeline is therefore the released one: no stage is added, the
winner recurrence keeps its 6 cycles and its assertion, and the workload still
takes 109 cycles a block. The only layout change is at the fabric reset. Its copy on core_clk
counts the 7.6 ns input delay from the fabric clock's mean arrival, about
2.2 ns into the fabric tree, so about 0.6 ns of the one-period crossing bound
is left for its wire. The copy's two flops therefore sit beside the fab_rst_n
pin on the port buffer alone. The target density of placement falls by 5%,
from 0.30 to 0.285, in proportion to the 5.3% more cells that synthesis gives at
10.0 ns. That spreads the central band about 11% wider than the base's and
keeps global routing inside its reserve.

Floorplan
---------

The eight macros cover 6 x 683.1 x 416.5 + 2 x 479.8 x 397.5 = 2.09 mm2. With
about 0.4 mm2 of standard cells at 46% starting utilization the core is about
5.4 mm2, and at 1.5 to 1 that is about 2,850 x 1,900 um. The flow derives the
outline from the synthesized area.

* The north row holds, west to east, u_vec_fwd, u_win_prev_even,
  u_win_prev_odd and u_field_old. The south row holds u_vec_bwd,
  u_win_next_even, u_win_next_odd and u_field_cur. A row is
  479.8 + 3 x 683.1 + 3 x 60 = 2,709 um wide, so the gaps are at least 60 um.
* The north row is flipped (FS) and the south row is not (N), so every dout1
  faces the central band and every din0, dout0 and wmask0 faces an outer
  channel of about 80 um, where the filler's write buses run. addr0, csb0, web0
  and clk0 lie on each macro's west side and most of addr1 on its east side or
  outer edge, so their drivers sit in the gaps and outer channels, with room
  left ahead of them for hold cells.
* The central band, about 900 um tall, holds the filler and candidate generator
  at the west, the region buffers along the window macros' inner edges, the
  lanes between the n-1 and n+1 pairs, and the winner, checker and
  interpolator at the east.
* The 144-bit pass-through bus runs on met3 along the middle of the central
  band. Stage 1 sits about a third of the width from the west edge and stage 2
  about a third from the east edge, so every segment is about 950 um long. That
  gives each segment far more delay than the hold check needs and leaves
  several nanoseconds of setup slack. A stage stands in two columns of
  registers, with every second register 30 um east of the others, so that the
  nets crossing the stage keep enough horizontal tracks (run r424).
* Pins follow the data: fetch and pt_in on the west edge, pixels and pt_out on
  the east edge, AHB-Lite and vectors on the north edge, clocks, resets and test
  on the south edge, all at the central band's height or over a macro gap.
* The grid has met4 vertical and met5 horizontal straps. The met5 straps cross
  the macros to reach their met4 supply pins (vccd1, vssd1), and the supply
  pins are the met5 strap ends on the west and east edges. Signals route on
  met1 to met5.

Spare cells
-----------

``mcdi_spare`` is the block with spare cells, so that a late change can be made in
the metal layers alone. It has the frozen RTL, the released socket (outline,
macros and their places, pins, power grid) and a layout of its own, timed at the
second stepping's figures (60 ps of hold uncertainty, 1.0 ns on data nets). The
spares are grouped in small modules over the whole standard-cell area. A change
cuts a spare's inputs from its tie net and wires them, and takes the output,
which no other cell loads. A metal-only change cannot add a cell, so the mix,
the count and the spacing below decide which changes remain possible.

**Mix.** We expect late changes in the consistency checker, the interpolator,
the search control, the output stages and the AHB-Lite slave. To see what their
logic is made of, ``scripts/unit_cells.py`` counts the cells of the synthesized
netlist in the fan-in cones of each unit's registers (run r201; the netlist is
equal to the base's):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gates in their cones
     - largest classes
   * - consistency checker
     - 503
     - 1,397
     - AO/AOI 542, inverters 257, OA/OAI 207, adders 158, XOR/XNOR 83
   * - interpolator
     - 1,956
     - 4,859
     - AO/AOI 3,015, NAND 531, OA/OAI 414, inverters 369, NOR 130
   * - search control
     - 143
     - 456
     - inverters 112, AO/AOI 110, OA/OAI 83, adders 43, NAND 38
   * - pixel output
     - 38
     - 168
     - AO/AOI 84, inverters 35, OA/OAI 24
   * - vector output
     - 66
     - 122
     - AO/AOI 93, inverters 15
   * - AHB-Lite slave
     - 168
     - 204
     - AO/AOI 99, NAND 31, inverters 26, OA/OAI 22, NOR 12

Of the 10,025 cells in these cones, 39% are AO and AOI gates, 29% flip-flops,
8% inverters, 8% OA and OAI gates, 7% NAND, 3% adders, 2% NOR, 2% XOR and
XNOR, and AND and OR 1% each. Most of the AO gates are ``a22o`` and ``a221o``
cells that select a register's next value, so a new enable or a new source for
a register needs a 2-to-1 multiplexer or an AOI gate, and the spares hold both.
The adders of the checker and the search control are XOR gates and majority
logic, which XOR, XNOR, AOI and OAI spares rebuild. Flip-flops are over a
quarter of the cones, but a late change mostly alters logic and adds at most a
status bit or a stage of a few bits, and every spare flop loads a clock tree.
A module therefore holds one scan flop, 12% of the spares. Every second module
also holds an antenna diode, for the long nets that a change draws across the
block. For example, a new labelling rule in the checker that compares the
forward and backward winners with a threshold takes an XOR per bit, a NOR tree
and an AOI gate to merge the result, and a register for the label, from the
two or three nearest modules.

Two kinds of module take turns on the grid:

.. list-table::
   :header-rows: 1

   * - cell
     - kind a
     - kind b
     - block (98 modules)
   * - ``inv_2``
     - 1
     - 1
     - 98
   * - ``buf_2``
     - 1
     - \-
     - 49
   * - ``nand2_1``, ``nor2_1``
     - 1 each
     - 1 each
     - 98 each
   * - ``and2_1``, ``or2_1``
     - \-
     - 1 each
     - 49 each
   * - ``a21oi_1``
     - 1
     - \-
     - 49
   * - ``o21ai_1``
     - \-
     - 1
     - 49
   * - ``xor2_1``
     - 1
     - \-
     - 49
   * - ``xnor2_1``
     - \-
     - 1
     - 49
   * - ``mux2_1``
     - 1
     - \-
     - 49
   * - ``sdfrtp_1``
     - 1
     - 1
     - 98
   * - ``diode_2``
     - 1
     - \-
     - 49
   * - spares
     - 9
     - 8
     - 833
   * - ``conb_1`` (tie)
     - 1
     - 1
     - 98

**Count.** The plan allows 1 to 2% of the standard cells. The final layout of run
r201 has 833 spares among 48,010 standard cells (taps and fill left out), 1.74%,
and they take 7,084 um2, with 368 um2 of tie cells.

**Spacing.** No point of the standard-cell area (the core less the macros and their
10 um halos) may lie farther than 150 um from a module centre. The flow aims at
145 um and places modules in rows along the three free bands across the core.
The central band is 869 um tall. Its four rows stand 85 um from the macros and
233 um apart, staggered by half a pitch. The farthest point then lies either at
the band's edge between two modules of an outer row, which allows a pitch of
2 x sqrt(145^2 - 85^2) = 235 um, or at the centre of the circle through two
neighbours of one row and the module between them in the next, which allows
2 x sqrt(2 x 233 x 145 - 233^2) = 230 um. The rows therefore hold 13 and 14
modules, 219 um apart. Each outer channel (73 and 76 um tall) has one row of 11
modules, 259 um apart. The gaps between macros and the row ends, 35 to 57 um
wide, are the narrowest parts of the area, and each of these ten strips gets two
modules. That makes 96 modules on the grid. The flow adds a module wherever a
point is still out of reach. It added two, where the 1 kB vector memories leave
the band 19 and 27 um taller than the window memories do. Measured on a 5 um
grid over the final layout of run r201, the farthest point lies 148.1 um from a
module.

Each module is packed around its centre on free sites, with its tie cell in the
middle and a free site on each side of the tie (npc.2). The modules keep out of
the macro halos, and the centres keep 14 um from every halo and from the core's
edge.

**Ties, clocks and scan.** One ``conb_1`` a module holds every spare input: gate
inputs, diodes and flop D pins low, flop resets high. Gates, diodes, ties and
the tie nets are dont_touch. The flops are left free, because the tree builder
cannot take a dont_touch flop. Each is hung on the root of the clock of most of
the 12 scan flops nearest its module, and the tree builder then puts it on that
clock's tree. In run r201, 90 spare flops are on core_clk and 8 on fab_clk.
The eight lie in the north channel, the north gaps and at the band's north
edge, where the AHB-Lite slave's registers are. No module beside the
pass-through stages took fab_clk, because core_clk flops are the majority
around them. Their SCE pins are on
scan_en, and the stitching by location puts them into the chains of their clock
(seven core_clk chains of 1,312 or 1,313 flops and a fab_clk chain of 494 in
run r417). A change that
uses a spare flop rewires D and takes Q, which still drives the next scan
input, so the block keeps full scan and needs no edit of the clock tree.

**First use.** On release 1.4.1's layout of ``mcdi_spare``, revision
``mcdi_meco`` (``runs/r202-meco-eco.rst``) took 15 spares from modules 53 to 60
for a register and its cone. Since release 1.5 it is laid out in full from its
patched sources, and the notes below are that ECO's. The two compares
that it needs were found inside the released cone of ``parts_unreliable`` at
x 2,065 um, beside the checker's 64 cost registers (x 2,004 to 2,136 um), while
its test and label registers lie near x 400 um, so one inverter a module
carries the result across six modules of the same row. Such a relay took 0.37
to 0.49 ns a step of 220 um at ss. A change whose sources and sinks lie far
apart should therefore look for modules along the row between them first.
Modules 54 to 59 have no inverter left, so a second relay along that row must
use their ``buf_2`` or a NAND or NOR gate with its inputs joined.

The spares that ECO used are listed in ``eco/meco_spares_used.txt``, and the
ECO stage fails if its own list differs. The spare check takes such a list
(``SPARE_USED``), reports the spares on it and fails on any other spare that is
no longer tied, so a later change adds its spares to the same list.
``scripts/spare_budget.tcl`` reports the idle spares of each module near a
unit's registers. The ECO names nets of ``mcdi_spare``'s final netlist, so it
starts only from the netlist whose SHA-256 is in
``eco/meco_base_netlist.sha256``.

Power
-----

Sign-off measures power on the testbench's workload run (``test=workload``,
one field of 180 blocks). The simulator runs it on the final netlist and
counts each pin's toggles and time high over the whole run, reset and tail
included. OpenSTA then computes every instance's power in mode ``func`` at the
tt corner (025C, 1.80 V) with the tt parasitics, taking all activity, clocks
included, from that simulation. The SRAM Liberty views are typical-only, and
sign-off adds a fixed 4.0 mW to each of the eight macros on top of them.
``make power-table`` breaks a sign-off run down by group, unit, SRAM port and
clock gate (``scripts/power_breakdown.py``).

On the layout of run r204, ``mcdi_spare`` draws 125.9 mW (run p001):

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - holds
   * - clock
     - 14.5
     - clock tree buffers and inverters, clock gates
   * - sequential
     - 22.4
     - flops
   * - combinational
     - 26.2
     - all other standard cells
   * - macro, Liberty
     - 30.8
     - 30.6 of it clock-pin energy (13.81 pJ a port and edge for a 2 kB macro, 9.59 pJ for a 1 kB macro, selected or not)
   * - macro, fixed
     - 32.0
     - 4.0 mW a macro
   * - total
     - 125.9
     - internal 62.2, switching 31.6, leakage 0.1

By unit, a cell that synthesis or the timing repair named goes to the unit of
the nearest flop that its output reaches, and flow cells keep rows of their
own (run p001 gives the rule):

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - of it flops and clock gates
   * - SRAMs (Liberty 30.8, fixed 32.0)
     - 62.8
     - \-
   * - region buffer
     - 16.1
     - 4.5
   * - clock tree
     - 14.4
     - \-
   * - search lanes (four)
     - 13.3
     - 5.5
   * - interpolator
     - 7.3
     - 6.0
   * - candidate generator
     - 2.2
     - 1.7
   * - window filler
     - 2.1
     - 0.7
   * - port buffers
     - 1.7
     - \-
   * - pass-through
     - 1.6
     - 0.5
   * - consistency checker
     - 1.5
     - 1.5
   * - search control
     - 0.9
     - 0.5
   * - winner, AHB-Lite slave, spare cells
     - 1.2
     - 1.0
   * - outputs, crossing, core registers, hold buffers, SRAM pin drivers
     - 0.7
     - 0.6

Of the 9,675 flops, 3,806 sit behind the 44 clock gates (the region buffers,
the pass-through stages, the shadow and configuration copies). The other
5,869 take 28.7 mW of clock power, their leaf buffers included.

Every SRAM port is clocked in all 109 cycles of a block. The table gives the
cycles a block in which csb is low, and the bursts (runs of such cycles), as
measured in run p001. Port 0 only writes. A port's clock pin costs 2.071 mW
(2 kB macro) or 1.438 mW (1 kB macro) whatever the select.

.. list-table::
   :header-rows: 1

   * - memories
     - port 0 selected cycles
     - port 0 bursts
     - port 1 selected cycles
     - port 1 bursts
   * - u_win_prev_even, u_win_prev_odd, u_win_next_even, u_win_next_odd (each)
     - 16.0 (14.7%)
     - 1.0
     - 80.1 (73.5%)
     - 5.05
   * - u_field_cur
     - 10.0 (9.2%)
     - 1.0
     - 28.0 (25.7%)
     - 2.0
   * - u_field_old
     - 10.0 (9.2%)
     - 1.0
     - 10.0 (9.2%)
     - 1.0
   * - u_vec_fwd, u_vec_bwd (each)
     - 2.5 (2.3%)
     - 2.0
     - 2.0 (1.8%)
     - 1.0

Power-recovered revision
------------------------

``mcdi_lp`` is ``mcdi_spare`` at lower power: the same function, socket,
limits and spare plan, with the SRAM ports and some register banks on gated
clocks. It is a full-layer revision with a layout of its own, and its goal is
at most 105.0 mW at tt on the workload, where ``mcdi_spare`` draws 125.9 mW
(run r204). The labelling change of ``mcdi_meco`` is not in it.

The RTL is shared. ``rtl/mcdi_power_pkg.sv`` sets ``CLOCK_GATES`` to 0 for
every released revision, and ``rtl/lp/mcdi_power_pkg.sv`` sets it to 1.
``design_lp.json`` differs from ``design.json`` only in that file, and the
gated code stands in generate branches under ``CLOCK_GATES``, so the released
netlists stay byte-equal to those of r204.

**SRAM port clocks.** The Liberty of the macros charges every cycle of a clock
pin, whether the port is selected or not (27.6 pJ on a 512x32 pin, 19.2 pJ on
a 256x32 pin), and all 16 pins ran every core cycle (run p001). Each port now has
its own clock gate in ``mcdi_sram_port_clocks``. Its enable is the port's
select in this cycle or in the cycle before:

.. code-block:: systemverilog

   enable0 = !csb0 || selected0;   // selected0 <= !csb0, set in reset

The extra cycle matters. The macro latches CSB, WEB and the address only on a
rising edge of its port clock. If the clock stopped right after a write, the
port would stay latched as writing, and a read of that word on the other port
would see a collision and return unknown data. The interpolator does exactly
that on field n-2 at the last block of every field, and a bottom field does it
on field n. One more edge with CSB high latches the port as idle. The
``selected`` registers are set in reset, so that a reset asserted in the middle
of a burst still gives every port edges with CSB high (the filler and readers
deselect in reset), and the first cycle after reset starts from idle ports.

The enable reaches the gate's latch in the cycle in which the port is
selected, as CSB reaches the macro. The write selects decode the filler's
registered beat (and the winner's write strobe for the vector memories), and
the read selects are registered requests through one OR gate. The tree builder
puts the gates early on the tree (about 1.5 ns ahead of the registers at ss),
so the enable has a cycle less that early clock and the gate's setup, which
still leaves about 8 ns. The gated clock has the gate's insertion delay
plus the driver that the flow puts in front of every SRAM clock pin. The tree
builder balances these 16 branches against the registers within the 0.6 ns
skew limit, so the half-cycle read path keeps its released budget. The macro
still drives its output unknown after every rising edge of its port clock and
holds it while the clock stops, and the logic reads dout only in the cycle
after a read, as before. In scan shift, scan_en opens every gate. In capture a
port's clock follows its enable, and no macro is in a chain.

**Banks.** Register banks that load under an enable and were still on the free
tree get a gate of their own through ``mcdi_clock_gate`` (the kit's
``sdlclkp_4``, opened by scan_en). The gate's enable is the bank's existing
load condition, a function of registers alone, and the bank then loads on
every edge of its gated clock, so its feedback multiplexers go too. The
pass-through stages, the configuration shadow and the region buffers were gated
already.

Run p001 chose the banks. Of the 5,869 flops still on the free tree, the
interpolator's 1,956 drew 9.4 mW of clock power, so its local buffers got one
gate for each slice that a read return writes (38 gates, 1,424 flops). Each
lane's slot candidate and slot costs, the search control's lane settings,
twelve banks of the candidate generator, the filler's winner write and the
winner's vectors followed, 129 gates in all with the SRAM ports'. The
checker's banks stay free, since a gated copy of them would take the
labelling patch of ``mcdi_meco`` in place of its released branch. The SRAM
gates alone gave 105.48 mW (run r301), and with the banks the layout draws
93.2 mW (runs r302 and r303).

**What stays.** The tree keeps its 0.2 ns slew aim, because sign-off holds
clock pins to 150 ps at tt and the tree gave 134.6 ps at that aim (run r104).
A tree built to the 0.6 ns limit would fail there, so the tree is no lever.
The spare flops stay on the free tree, since the spare-flop capture check needs
their edges and they draw about 0.34 mW. LANES stays 4, every unit and macro
keeps its size, and the workload takes 109 core cycles a block.

Downsizing after routing is not used. Priced on the routed layout with
sign-off's parasitics and activity, it would resize 3,193 cells at a 0.2 ns
setup margin for about 0.6 mW (run p002), because most of the combinational
group's power is the switching of nets, which a smaller driver does not
change. Data gating of operand buses was not tried, since the clock gates
alone met the goal.

Area-recovered derivative
-------------------------

``mcdi_compact`` is ``mcdi_lp`` in the next chip's smaller slot, at most
2,760 um wide and 1,520 um tall with the same pin sides. It has
``mcdi_lp``'s RTL, synthesis settings, limits and clock gates, and a floorplan,
power grid, pins, spare plan and layout of its own. Its synthesized netlist is
``mcdi_lp``'s, byte for byte (SHA-256 ``c1fbcc68ada2d383``), because both
configurations read ``design_lp.json`` and SDC files that source the same
constraints. The goal on die area is at most 4,195,200 um2, and the width and
height against the slot are checked by ``scripts/check_placed.tcl``.

**Outline.** The core is 5,955 sites by 550 rows, 2,739.30 x 1,496.00 um. Its
corner sits 10.12 um and 10.88 um from the die's, so that it lies on the site
grid, and the die is 2,759.54 x 1,517.76 um, 4,188,319 um2. The synthesized
cells and the macros (370,848 and 2,088,656 um2) fill 60.0% of the core, and
the aspect is 1.83. These two figures replace the base's 46% and 1.5 for this
configuration alone, because the slot fixes them.

**Macro rows and the strap pitch.** The rows keep the base's order and
orientation. A row is 479.78 + 3 x 683.1 = 2,529.1 um of macros, so the three
gaps and two ends share 210.2 um. The macro origins sit on the met4 strap
pitch, so a gap after the 256x32 macro can only be (n - 17.79) pitches and a
gap between two 512x32 macros (n - 25.33) pitches. At the base's 27.14 um
there is no gap near 45 um. We derive the pitch and the row together: at
26.97 um the origins lie 1, 21, 48 and 75 pitches from the core's west edge,
which gives

.. list-table::
   :header-rows: 1

   * - strip
     - width (um)
     - over it (north)
     - over it (south)
   * - west end
     - 26.97
     - 34 vector pins
     -
   * - gap 0
     - 59.62
     - 52 AHB-Lite inputs
     -
   * - gap 1
     - 45.09
     -
     - 22 clock, reset and test pins
   * - gap 2
     - 45.09
     - 34 AHB-Lite outputs
     -
   * - east end
     - 33.45
     -
     -

The north pins keep their west-to-east order (vectors, bus inputs, bus
outputs). The vector pins stand one met2 track apart, since the 26.97 um end
holds 58 tracks. In y the rows stay on the met5 pitch of 27.2 um: the south row
sits two pitches above the core edge and the north row 38, which leaves outer
channels of 54.6 and 45.7 um and a central band of 562.6 um between the rows
(482.0 to 1,044.6 um), against 889 um in the base.

**Outer channels and gaps.** During global placement the outer channels and
the gaps carry soft blockages, as in the base. The first trial (run r401) left
the channels open, and the placer put about 740 registers of the
interpolator, the region buffers and the checker there. Their nets then
crossed the strips between macros, 100 to 155 vertical wires a strip against
about 110 tracks after the reserve, and 1,855 gcell edges were over. With the
blockages only the SRAM pin drivers, the read registers at the dout1 pins and
later repair cells stand in the channels and gaps, and each strip carries the
nets of its own pins and those of the macros beside it. A strip's tracks are
its width over the met2 pitch (0.46 um) at 80% and over the met4 pitch
(0.92 um) at 90%, less the tracks under the met4 straps and their via stacks.
The nets are the routed wires of the final layout (run r406) across each strip
at three heights, the most of the three:

.. list-table::
   :header-rows: 1

   * - strip
     - tracks after the reserve
     - nets across it, north row
     - nets across it, south row
   * - west end
     - 61, or 88 with the die margin
     - 64 (with the die margin)
     - 32
   * - gap 0
     - 144
     - 85
     - 62
   * - gap 1
     - 110
     - 67
     - 76
   * - gap 2
     - 111
     - 78
     - 50
   * - east end
     - 79, or 114 with the die margin
     - 10
     - 18

The AHB-Lite outputs were first planned over gap 1. There that gap carried
101 nets in the north row, beside the write nets of ``u_win_prev_odd``, and 14
of its edges were over the reserve (run r402), so the outputs moved to gap 2.
The tightest strip is the north row's west end, under the vector pins, and a
metal-only change should route its new nets elsewhere.

**Central band.** The band holds about 0.47 mm2 of cells on 1.46 mm2 of free
rows, a least feasible density of 0.32, and the placer's target density is
0.36. A lower target spread the lanes into more edges over, and a higher one
packed them (run r403). Taller bands, from narrower channels or a coarser met5
pitch, left more edges too, because the placer then kept the lanes in a more
compact block (run r404). These settings serve the band (runs r405 and r408):

* The placer swells cells where its routing estimate exceeds 90% of the
  reduced capacity (``place_routability_target``), since its own estimate read
  the band's worst 1% at 1.04 of the target where global routing then
  overflowed. It looks at its routes from an overflow of 0.3 on
  (``place_routability_check_overflow``), because from the default start it
  looked only three times and stopped at 1.10 of the target.
* Each pass-through stage is one column of 145 registers in bit order, with
  every second register 30 um east of the others, spread evenly over 500 um
  about the core's middle. Each pin has a region of its own at the height of
  its registers, so every bit runs straight across the band and the bus takes
  about a fifth of the met3 tracks wherever it runs. The released revisions
  keep their own order of the stage registers (design review D2).

Clock nets route on met3 to met5, as in the released revisions. On met4 and
met5 alone their horizontal runs left met3 to the logic, which was worth about
three edges of the reserve, but at max-RC parasitics their long met5 runs gave
0.66 to 0.72 ns of clock transition and up to 0.68 ns of skew, over the 0.6 ns
limits (runs r406 to r409).

The tree is built from sink clusters of at most 100 um across
(``clock_sink_max_diameter``). Without that limit the tree builder hung the
SRAM port clock gates of the window memories on leaves up to 630 um away,
whose edges reached the gates at 0.44 ns, so the gate and the SRAM's clock
driver took 0.6 ns behind the leaf and the SRAM clock pins came 0.1 ns after
the latest register: 0.682 ns of core-domain skew at ss with the SRAM pins
(run r417). With the limit the skew is 0.490 ns, and the tree takes 7% more
clock wire (run r419).

Each constant load gets a tie cell of its own (``split_tie_nets``), because
the constant upper bits of ``hrdata`` stand along gap 2 and one tie net to all
of them had a 1.49 ns edge at ss (run r406). The split comes ahead of global
placement, so that the placer sees the new cells (run r407). Release 1.4.1's
layout had three edges over the reserve by one track each in the lanes (run
r409). The one layout of runs r407 to r410 that met the reserve failed the
shift-mode reset recovery and the clock transition limit (run r408). Release
1.5.1's layout, with the smaller sink clusters, has 100 edges over, which
stand in ``signoff/pending`` (run r419).

**Power grid.** The met4 straps follow the 26.97 um pitch, 13.485 um from the
core edge, and the met5 straps keep 27.2 um. The shorter die has 110 met5
strap ends a rail on the west and east edges, against 138 and 140, and the
static drop at sign-off is 0.36% (6.6 mV, an estimate with 4 mW a macro)
against 0.29% for ``mcdi_lp`` and the 3% limit (run r406).

**Spare cells.** The plan is ``mcdi_spare``'s (mix, 1 to 2% of the standard
cells, every point of the standard-cell area within 150 um of a module). The
band and the outer channels get the released grid. The gaps and row ends are
too narrow for it: a module centre keeps 14 um from each halo, and the strips
are 16.97 um (west end), 25.09 um (gaps 1 and 2) and 23.45 um (east end) wide
beside their 10 um halos. Each such strip gets two modules of a narrow kind at
a quarter and three quarters of its height, with one of each gate of the
released kinds (``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``and2_1``,
``or2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``,
``diode_2``) and no flop, since an ``sdfrtp_1`` is 20.24 um wide. Narrow modules
are numbered from 900, so that the spare check knows their kind. Gap 0, at
39.62 um beside its halos, takes modules of the released kinds.

**What stays.** The clock gates and the tree's 0.2 ns slew aim, the eight scan
chains, hold repair, the port budgets and the half-cycle window read, whose
first registers stand at the dout1 pins as before, are ``mcdi_lp``'s.

Change on the derivative
------------------------

Revision ``mcdi_compact_eco`` sends code 1 in place of 3 for a still pixel of
an unreliable block whose backward winner is zero (``doc/interface.rst``,
Interpolation). It is laid out from its patched copy of the sources with
``mcdi_compact``'s settings, limits, slot and outline (``make
compact-eco-layout``).

**RTL.** The patch ``eco/compact_eco_rtl.patch`` adds a flag "B is zero" for
each of the four queue entries, written at the queue's write from
``label_bwd``, selected at the pop and carried through the popped block's
settings, the sent block's settings and the stage and measure registers beside
the label. Each flag is a register of its own on the ungated clock, with
exactly the enable of the clock gate of the register beside it (the entry's
write enable, ``queue_pop``, ``take``, and the stage and measure advance
terms). The term sits on code bit 1 where it leaves the interpolator, ahead of
both the pixel output register and its skid register, and the
interpolated-pixel select keeps the label. The winners lie in -64..64 (dx) and
-6..6 (dy), so the zero test reads the low 7 bits of dx and 4 of dy, and an
assertion holds the range. A zero test after the pop is not possible: synthesis
folds the forcing of an unreliable block's n-1 offsets into the queue's read
select (run r413).

**Layout.** ``mcdi_compact``'s spare cells could not carry the change: on
release 1.4.1's layout none of its 23 released drivers had a spare gate within
50 um (run r413). The revision is therefore a full layout of its own. The ECO
flow that made it on that layout (``flow/compact_eco.tcl``) stays in the tree
and runs at commit ``79452fb``.

**Checks.** Sign-off checks it as any revision, against its patched RTL. The
patched bench adds its scenes after ``test=stalls`` seed 7
(``+still_source``), and the released RTL fails them.

Verification
------------

The reference model (``model/mcdi_model.sv``) follows ``doc/interface.rst`` and was
written before the RTL. The top-level testbench (``tb/``) was written from the
specification alone. It compares every pixel pair and vector word with the
model, checks AHB-Lite, the pass-through and the resets cycle by cycle where the
specification fixes them, and prints the throughput of a sustained workload.
The runs and what each covers are listed in ``tb/runs.txt`` and
``doc/design_review.rst``. Sign-off reads the same runs from ``design.json``,
and the Verilator runner (``tb/run_verilator.sh``) stops before it builds if
the two lists differ.

Sign-off takes twelve runs at most, and the released bench has twelve. A later
revision that needs new scenes therefore adds them to the end of a released
run through a plusarg of its own, so that every released run is still run
whole. Revision ``mcdi_meco`` runs its labelling scenes after ``test=stalls``
seed 7 (``+meco_rule``), and ``scripts/copy_design.py`` fails its design file
unless it lists every released run exactly once. Revision ``mcdi_compact_eco``
runs its scenes after the same run (``+still_source``): unreliable blocks with a
zero and a nonzero backward winner, still and moving pixels, in both field
parities, the last two fields with the pair ahead of each moved pair held at
the port, so that a moved pair leaves from the skid register. The bench counts
the moved codes in each parity and fails if either count is zero.

Testbench timing
~~~~~~~~~~~~~~~~

The testbench samples the outputs of each clock domain once a cycle, 1 ns after
the rising edge of that domain's clock (the check instant). The core check
reads fetch_ready and the pixel and vector streams. The fabric check reads the
AHB-Lite response and the pass-through outputs. Stimulus must never share a
time step with a check, because the simulator may then run the check before or
after the design reacts to the stimulus. The table lists every stimulus event.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - When it happens
     - Why it cannot meet a check
   * - fetch_valid, fetch_tag, fetch_data, pix_ready, vec_ready
     - at the core check instant, driven by the core check process after its
       checks
     - One process does both in program order, so the checks always read the
       outputs from before the new inputs.
   * - AHB-Lite master signals, the other master's HREADY, pt_in_valid,
       pt_in_data
     - at the fabric check instant, driven by the fabric check process (AHB-Lite
       before its checks, pass-through after them)
     - The same process, with no time step between drive and check, so the
       checks read the outputs from before the drive.
   * - core_rst_n falling and rising, fab_rst_n falling, test_mode
     - any time, from the test sequences (a number of whole nanoseconds after a
       point 2 or 3 ns past an edge, or a fixed length after the last change)
     - Each one goes through ``clear_of_checks``, which waits 0.25 ns while
       the time is a check instant of either domain.
   * - fab_rst_n rising
     - 0.5 ns after the fab_clk edge that follows a release request
     - It comes before that edge's check, and ``clear_of_checks`` also applies.

At 13.333 ns the test sequences' whole-nanosecond offsets rarely reach a check
instant. At 10.0 ns they do, since every core check instant then lies a whole
number of nanoseconds after every core_clk edge. A reset edge that meets a
clock edge is legal, because the resets assert asynchronously, and the
sequences still produce it.

The testbench also checks the rule itself. A reset or test_mode edge in the time
step of a check fails the run with a ``bench:`` message, in whichever order the
simulator takes the two, and so does a time step that holds both domains'
checks. Each run prints how many stimulus edges were moved. The faulty copies in
``tests/cases/bench_cases.txt`` show that these checks, the reset checks and
the first-row label scene of ``test=fields`` work. ``make bench-cases``
applies each patch to a copy of the sources, runs the listed runs and requires
each run to fail with its message.

RTL freeze
----------

The RTL was frozen at commit ``2aa504d``, after the first whole sign-off run
(runs r102 and r103) had passed the bench, equivalence, crossings, timing and
gate-level simulation on it. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and the ECO of the next stepping leaves the
frozen RTL and scripts as they are.
