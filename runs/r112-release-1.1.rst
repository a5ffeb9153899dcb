r112-release-1.1: make signoff and the hand-off views of all three revisions from one clean build
=================================================================================================

``make signoff``, then ``make views views-eco``, then ``make views CONFIG=mcdi_100``
ran one after the other in a fresh clone of commit ``b085de9`` placed beside the
locked folder, with an empty home folder, an empty build folder and 8 threads on
CPUs 0-7 (``PIN_CPUS=0-7``, the default ``THREADS=8``). It is the record of
releases 1.0.1 and 1.1. The three commands took 5,057 s, 388 s and 200 s, and
each exited 0.

The commits after ``b085de9`` change no stage's inputs: they add this record,
the README and integration figures, the report reader ``scripts/worst_paths.py``
with its bad input, and the rule that runs the own checks whatever the
sign-off's verdict (``flow/backend.mk``). The make files are not among the
stages' recorded inputs. With r112's build checked out at ``f84eddb`` (this
record's first commit) and again at ``820ec85`` (after the timing-model
read-back was added), ``make gds`` of the base and of the speed grade, the
stepping's GDS target, ``make views views-eco`` and ``make views
CONFIG=mcdi_100`` ran no stage.

Verdicts
--------

::

    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN mcdi_100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
          not applicable: frozen, rebuilt, levels, faults, record

The lock check ran in all three (``PASS lock 3 of 3``, ``2 of 2`` for the
stepping, ``3 of 3`` for the speed grade): the locked folder stood beside the
clone. The counts above include it. The speed grade's four open checks are
the rows of ``tb/pending``: the locked bench's runs ``test=resets`` seeds 8 and
11 fail at 10.0 ns on the bench's own race (``runs/r111-speed-flow.rst``), in
the RTL bench (14 of 16), in gate-level simulation (20 of 24, the same two runs
on the synthesized and the final netlists), and coverage and mutants, which
need every run to pass, did not judge. The sign-off command exits 0 on OPEN.

``--record`` wrote the figures of all three to ``runs/signoff.csv``; the
speed grade's rows are new, the base's and the stepping's are unchanged.

The released layout is release 1.0's
-------------------------------------

Release 1.0 (``fcfec99``) was rebuilt with ``make gds`` in a scratch clone on
CPUs 8-14 beside this run. Its synthesized netlist and its final DEF are equal
byte for byte to this run's base; the two GDS files differ only in their
headers' dates (KLayout's layout comparison found them equal). The ECO stage
gave release 1.0's result again: 348 added, 106 resized, 38 moved, 0 removed,
0 router violations, and the equivalence proof of the stepping against the
frozen design passed.

Figures
-------

From each revision's ``report.json`` (sign-off) and the make output (own checks).

=======================================  ==============  ==============  ==============
figure                                   mcdi            mcdi_eco        mcdi_100
=======================================  ==============  ==============  ==============
setup, func, ss                          +1.168 ns       +1.166 ns       +0.309 ns
setup, shift, ss                         +1.014 ns       +1.012 ns       +1.639 ns
hold, ff (both modes)                    +0.103 ns       +0.103 ns       +0.071 ns
port skew (sign-off)                     0.179 ns        0.187 ns        0.207 ns
clock-pin slew at tt (sign-off)          133.2 ps        132.9 ps        134.9 ps
core skew with SRAM pins, ss (own)       0.365 ns        0.375 ns        0.445 ns
clock-net transition, ss (own)           0.439 ns        0.438 ns        0.406 ns
hold buffers, share of cell area (own)   0.425%          0.640%          0.268%
cells moved by the ECO (own, sign-off)   \-              0.090%          \-
IR drop, VDD                             0.33%           0.33%           0.45%
power at tt on the workload              123.6 mW        123.6 mW        160.5 mW
logic cells                              34,635          34,635          36,485
die area                                 5,495,984 um2   5,495,984 um2   5,500,396 um2
floorplan utilization (own)              46.0%           46.0%           46.1%
DRC markers, LVS, router violations      0, clean, 0     0, clean, 0     0, clean, 0
bench runs, gate-level runs              12/12, 24/24    12/12, 24/24    10/12, 20/24
coverage, lines and branches             100%, 99.8%     100%, 99.8%     not judged
mutants caught, all and in control       27/30, 16/20    27/30, 16/20    not judged
=======================================  ==============  ==============  ==============

The scan shift through all 8 chains of each final netlist and the reset X
check passed on all three; the placed-design check ran in CI.

Worst path of each mode and clock
---------------------------------

Made by ``make worst-paths WORST_OF=<revision>`` (``scripts/worst_paths.py``)
from the sign-off reports of this run, setup at ss and hold at ff. "Cells"
counts the cells that drive the data path, clock tree left out. Times are from
the clock edge at 0.

Base, ``mcdi``. The stepping's setup paths are the same ones within 4 ps;
its hold figures, with 60 ps of uncertainty, are core_clk +0.103 ns on another
scan hop (below), fab_clk +0.152 ns and asynchronous +0.282 ns on the same
paths as the base::

    func  ss setup core_clk    +1.168  u_core.g_lane[1].u_lane.diff_bwd[25] -> sad_bwd[12], 21 cells,
                                       data 3.531 to 14.520 ns, required 15.688
    func  ss setup path delay  +1.176  fab_rst_n -> u_cfg_cdc.u_fab_reset_copy.stage1, 10 cells,
                                       data 9.779 to 12.557 ns, required 13.733 (13.333 bound + recovery)
    func  ss setup async       +3.614  fab_rst_n -> u_ahb_regs.hrdata[21] (recovery), 15 cells
    func  ss setup fab_clk     +3.670  ahb_hwdata[0] -> u_ahb_regs.u_shadow_gate (gating check), 4 cells
    shift ss setup path delay  +1.014  core_rst_n -> u_cfg_cdc.blocks[13], 14 cells,
                                       data 0 to 4.326 ns, required 5.340 (6.0 ns max_delay)
    shift ss setup core_clk   +15.182  scan_en -> a region buffer clock gate's test enable, 10 cells
    shift ss setup fab_clk    +16.718  scan_en -> u_passthru.out_data[62], 9 cells
    func  ff hold  core_clk    +0.103  region next_store[39], buffer 0 line 3 -> buffer 1 line 4
                                       (scan input), 1 cell, data 1.122 to 1.323 ns, required 1.221
    func  ff hold  fab_clk     +0.170  ahb_haddr[2] -> u_ahb_regs.word[0], 2 cells
    func  ff hold  async       +0.303  u_core_reset_sync.stage2 -> u_search_ctrl.accumulate_first_early
                                       (removal), 5 cells
    shift ff hold              the same core_clk and fab_clk paths; async +0.402 fab_rst_n -> hrdata[4]

What limits each:

* func core_clk: the lane's SAD adder tree (the absolute differences' sum in
  one stage), the logic depth of the stage budget in the specification; the
  clock arrives 3.5 ns late at both ends, so the path is nearly all logic.
* path delay group in func: the fabric reset enters 7.6 ns after fab_clk's
  mean arrival (2.18 ns into its tree), so the reset tree to the copy on
  core_clk has 3.95 ns under the crossing bound of one core period; it takes
  2.78 ns through 10 buffers.
* shift path delay: ``core_rst_n`` from the south pin to the configuration
  crossing's registers under the 6.0 ns max_delay, 4.33 ns through 14 cells
  across the die. It is the worst path of all modes, 1.014 ns.
* hold, core_clk: in all three revisions a scan-chain hop, a register's Q
  straight to the next register's scan input (SCD) with no cell between. In the
  base the capture register sits behind its region buffer line's clock gate and
  that gate's subtree, and its clock arrives 0.18 ns after the launch clock
  (1.299 against 1.122 ns); 40 ps of uncertainty, less 57 ps of reconvergence
  pessimism, comes on top. In the stepping (60 ps) the worst hold end is the
  hop from a lane's ``diff_bwd[58]`` to ``diff_fwd[9]`` at +0.103 ns, in the
  speed grade the hop from ``load_next_swap_d2`` into a gated region buffer
  line at +0.071 ns.
* hold, fab_clk: the AHB address port's minimum input delay against the
  address register, through the input buffer.

Speed grade, ``mcdi_100``::

    func  ss setup core_clk    +0.309  u_core.g_lane[1].u_lane.diff_bwd[17] -> sad_bwd[11], 18 cells,
                                       data 3.655 to 12.049 ns, required 12.357
    func  ss setup path delay  +0.422  fab_rst_n -> u_cfg_cdc.u_fab_reset_copy.stage1, 1 cell,
                                       data 9.777 to 10.006 ns, required 10.429 (10.0 bound + recovery)
    func  ss setup async       +3.678  fab_rst_n -> u_passthru.out_valid (recovery), 15 cells
    func  ss setup fab_clk     +3.880  ahb_haddr[0] -> u_ahb_regs.word[1], 8 cells
    shift ss setup path delay  +1.639  core_rst_n -> u_ahb_regs.start_error, 15 cells,
                                       data 0 to 3.691 ns, required 5.330 (6.0 ns max_delay)
    shift ss setup core_clk   +15.520  scan_en -> u_filler.hold_data[46], 17 cells
    shift ss setup fab_clk    +16.996  scan_en -> u_ahb_regs.hrdata[16], 11 cells
    func  ff hold  core_clk    +0.071  u_region.load_next_swap_d2 -> region next_store[7] (scan input),
                                       1 cell, data 1.131 to 1.352 ns, required 1.281
    func  ff hold  fab_clk     +0.147  pt_in_data[0] -> u_passthru.stage1_data[0], 1 cell
    func  ff hold  async       +0.287  u_core_reset_sync.stage2 -> u_search_ctrl.accumulate_first_early
                                       (removal), 6 cells
    shift ff hold              the same core_clk and fab_clk paths; async +0.313 fab_rst_n -> word[2]

At 10.0 ns the SAD tree is again the worst functional path, with 0.309 ns
left. The fabric reset's copy sits at the pin (``flow/settings_mcdi_100.tcl``),
so its path is one input buffer, and the bound of one core period, less the
7.6 ns input delay and fab_clk's 2.18 ns of latency, leaves it 0.422 ns.

Hand-off views
--------------

The SPEF of each corner was extracted by OpenROAD from the final DEF with the
procedure that the ECO stage uses (``flow/extract.tcl``), one corner a
session, and the Liberty models were written one corner a session. The
read-back timed the hand-off netlist with each mode's stand-alone SDC and each
corner's SPEF in a fresh session; sign-off's figure for the same mode and
corner stands beside it:

=================  ====================  ====================  ====================
mode, corner       mcdi                  mcdi_eco              mcdi_100
=================  ====================  ====================  ====================
func ss setup      +1.168 / +1.168       +1.166 / +1.166       +0.309 / +0.309
func tt setup      +3.171 / +3.167       +3.169 / +3.166       +1.275 / +1.279
func ff setup      +3.999 / +4.000       +3.998 / +3.999       +1.638 / +1.634
shift ss setup     +1.014 / +1.014       +1.012 / +1.012       +1.639 / +1.639
shift tt setup     +3.364 / +3.364       +3.362 / +3.362       +3.610 / +3.610
shift ff setup     +4.295 / +4.295       +4.292 / +4.292       +4.403 / +4.403
func ss hold       +0.507 / +0.507       +0.500 / +0.502       +0.409 / +0.409
func tt hold       +0.218 / +0.218       +0.223 / +0.223       +0.174 / +0.174
func ff hold       +0.103 / +0.103       +0.103 / +0.103       +0.071 / +0.071
=================  ====================  ====================  ====================

(read-back / sign-off; shift hold equals func hold in every column.) The
largest difference is 3.7 ps (base func tt setup, speed grade func tt setup).
The port check of the views passed for all three: 521 bits in 33 ports in the
LEF, both netlists and the three Liberty models, with supplies VDD and VSS.

Timing models
-------------

The Liberty models were then read back against the netlist they were made
from, port by port, with the check added at ``b96c0d0`` and run in r112's build
(``make views``, ``make views-eco``, ``make views CONFIG=mcdi_100``; the views
themselves were not made again). Each corner's model, in a wrapper, and the
netlist with that corner's SPEF were timed with a boundary copy of the
functional stand-alone SDC (port delays from the clock's edge at its port, no
driving cells, false paths between the clocks in place of the bounds that
ignore clock latency), and each port's worst setup and hold slack compared,
1,004 figures a corner. Inputs that the netlist leaves without a load
(``ahb_hwdata[31:17]`` and ``ahb_htrans[0]``) have no arc in any model, as
they must. The clock ports are left out:

==========  ==========================  ==========================  ==========================
corner      mcdi (and mcdi_eco)         mcdi_100                    limit
==========  ==========================  ==========================  ==========================
ss          +3.7 ps / -77.9 ps          +2.7 ps / -36.9 ps          +10 ps / -100 ps
tt          +3.3 ps / -51.4 ps          +1.4 ps / -18.6 ps          +10 ps / -100 ps
ff          +1.8 ps / -8.7 ps           +1.3 ps / -8.8 ps           +10 ps / -100 ps
==========  ==========================  ==========================  ==========================

(model slack above the netlist's at most / below it at most; the stepping's
figures equal the base's except tt, +3.4 ps.) No model is optimistic by more
than 3.7 ps. The largest pessimism is the hold of ``fetch_tag[0]`` at ss: the
netlist's worst hold path from the falling input reads -2.020 ns against the
boundary SDC's zero input delay, the model's arc -2.096 ns. The input fans out
to some twenty registers of the filler with different clock arrivals; the
latest capture (2.94 ns required) against the earliest data (0.77 ns) would
give 2.17 ns, so the model's arc lies between the worst single path and that
bound. The model costs the chip up to 78 ps of hold margin there and never
gives it margin that the block lacks.

The faulty case of the trap in which the fast model gets the slow delays (the
ss model under the ff library name, checked at ff; ``make handoff-bad``) failed
the read-back as it must, for example::

    check_views: FAIL ahb_hreadyout max slack: netlist +5.752 ns, model +3.383 ns
    check_views: FAIL ahb_hreadyout min slack: netlist +1.096 ns, model +3.088 ns

The other four faulty cases failed as before.

A rebuild of the speed grade with ``make views CONFIG=mcdi_100`` in a developer
build at ``b96c0d0``, started there by mistake, gave a final DEF equal byte for
byte to r112's and the same model figures.
