p001-power-spare: where the power of mcdi_spare goes
====================================================

We measured where the 125.9 mW of ``mcdi_spare`` goes, to choose the levers
of the power-recovered revision ``mcdi_lp``. No tool was run on the design.
``scripts/power_breakdown.py`` reads the sign-off run of ``mcdi_spare`` on
the layout of run r204 (final DEF, SHA-256 ``7235b52eb8435b98``), that is
its ``report.json``, the timer's per-instance power (``power/instances.tsv``),
the clock and register groups of ``power/clocks.log``, the Liberty files named
in ``power/power.tcl``, the simulated activity (``activity/activity.tcl``) and
the final netlist (``layout/final.v``). The tables below are its output::

    make power-table            # scripts/power_breakdown.py build/signoff/mcdi_spare

It takes 7 s on one core.

How sign-off measures power
---------------------------

Sign-off simulates the bench's workload run (test=workload seed 1, one field
of 180 blocks) on the final netlist and counts every pin's toggles and time
high over the whole run, 261,202 ns or 19,591 core cycles. OpenSTA then
computes each instance's power at tt (025C, 1.80 V) with the tt SPEF, in mode
``func``, from that activity alone, so clock pins also take their simulated
rate and not the SDC's.
The two SRAM Liberty views are typical-only, and sign-off adds the
specification's fixed 4.0 mW to each of the eight macros on top of them.

The script adds the instances up again and fails unless they give
``power_mw`` of ``report.json`` within 0.5 mW once the 32 mW are added. Here
every group agrees with ``report.json`` to 0.001 mW.

Groups
------

=========================  =======
group                      mW
=========================  =======
total                      125.929
internal                   62.250
switching                  31.554
leakage                    0.126
clock                      14.547
sequential                 22.358
combinational              26.240
macro                      62.783
macro: Liberty clock pins  30.606
macro: Liberty rest        0.177
macro: fixed 4 mW a macro  32.000
=========================  =======

The clock group holds the cells whose output carries a clock (tree buffers and
inverters, clock gates), the sequential group the flops, and the combinational
group every other standard cell. The macro group is 49.9% of the block, and
its Liberty part is almost all clock. The views charge 13.81 pJ (2 kB macro) and 9.59 pJ (1 kB macro) for each
clock edge at each port, whatever csb and web are, and give the address, data
and mask pins no internal power. So every port costs 2.071 or 1.438 mW at
75 MHz whether it is selected or not. We took the clock-pin part as that
energy times the clock pin's toggle rate, and the rest (0.177 mW, the dout
nets' switching and leakage) as the macro instances' power less it.

Units
-----

Flops and clock gates keep their hierarchical names and so their unit. Each
cell named by synthesis (``_NNNNN_``) or by the timing repair (``rebuffer``,
``load_slew``, ``max_cap``, ``remap``, ``antbuf``, ``antload``) goes to the
unit of the nearest flop or clock gate that its output reaches through other
unnamed cells, counting cells in between. When several units are equally
near, the one with more such inputs wins, then the first by name. A cell whose
output reaches no register (only SRAM inputs or output ports) takes the unit
of the nearest flop, SRAM output or input port that drives it. The search
passes through hold buffers, port buffers and SRAM pin drivers, but these stay
rows of their own, as do the clock tree (buffers, inverters and the SRAM
clock-pin buffers), the spares with their ties, and fill, taps and antenna
diodes. An SRAM's row holds its Liberty power and its 4 mW.

=============================  =====  ===========  ===========  ===============  ==============  =========  =======
unit                           flops  clock gates  other cells  flops and gates  other cells mW  switching  total
=============================  =====  ===========  ===========  ===============  ==============  =========  =======
u_core.u_region                4156   40           11818        4.475            11.669          9.574      16.144
clock tree                     0      0            1575         0.000            14.442          9.358      14.442
SRAM u_win_next_odd            0      0            0            0.000            0.000           0.011      8.171
SRAM u_win_prev_odd            0      0            0            0.000            0.000           0.011      8.171
SRAM u_win_next_even           0      0            0            0.000            0.000           0.011      8.171
SRAM u_win_prev_even           0      0            0            0.000            0.000           0.011      8.171
SRAM u_field_cur               0      0            0            0.000            0.000           0.004      8.164
SRAM u_field_old               0      0            0            0.000            0.000           0.001      8.161
u_core.u_interp                1956   0            6055         6.036            1.260           1.056      7.296
SRAM u_vec_fwd                 0      0            0            0.000            0.000           0.001      6.887
SRAM u_vec_bwd                 0      0            0            0.000            0.000           0.001      6.887
u_core.g_lane[2].u_lane        327    0            1831         1.374            2.142           1.809      3.516
u_core.g_lane[0].u_lane        327    0            1817         1.387            2.072           1.744      3.458
u_core.g_lane[1].u_lane        327    0            1766         1.390            1.923           1.617      3.313
u_core.g_lane[3].u_lane        327    0            1772         1.337            1.699           1.375      3.035
u_core.u_candgen               513    0            2040         1.680            0.531           0.498      2.211
u_core.u_filler                195    0            1892         0.679            1.419           1.316      2.099
port buffers                   0      0            493          0.000            1.721           1.434      1.721
u_passthru                     290    2            583          0.528            1.049           1.076      1.577
u_core.u_checker               503    0            1624         1.504            0.022           0.019      1.526
u_core.u_search_ctrl           143    0            530          0.501            0.392           0.367      0.893
u_core.u_winner                97     0            1026         0.300            0.160           0.128      0.459
u_ahb_regs                     168    1            431          0.325            0.091           0.075      0.417
spare cells                    98     0            833          0.344            0.000           0.000      0.344
u_core.u_vec_out               66     0            154          0.198            0.002           0.001      0.200
u_core                         46     0            192          0.162            0.009           0.009      0.171
u_core.u_pix_out               38     0            175          0.130            0.029           0.028      0.159
u_cfg_cdc                      96     1            56           0.108            0.005           0.005      0.113
hold buffers                   0      0            1383         0.000            0.026           0.008      0.026
SRAM pin drivers and ties      0      0            135          0.000            0.019           0.007      0.019
u_core_reset_sync              2      0            6            0.007            0.000           0.000      0.007
logic reaching no register     0      0            76           0.000            0.000           0.000      0.000
fill, taps and antenna diodes  0      0            384402       0.000            0.000           0.000      0.000
total                          9675   44           422665       22.464           40.682          31.554     125.929
=============================  =====  ===========  ===========  ===============  ==============  =========  =======

The region buffer's 11.7 mW outside its flops is mostly switching (9.6 mW),
and 5.8 mW of it is repair buffers. The interpolator is nearly all clock:
its 1,956 flops take 6.0 mW, and their outputs change 0.018 times a cycle on
average. The largest single consumers, in order, are the fixed SRAM figure
(32.0 mW), the clock tree (14.4 mW), the region buffer's logic (11.7 mW), the
interpolator's flops (6.0 mW), the region buffer's flops (4.5 mW) and the
eight macros' Liberty power (4.16 to 4.17 mW each for the 2 kB macros, 2.89 mW
for the 1 kB ones).

SRAM ports
----------

The bench measures 109 cycles a block, so the table gives cycles a 109-cycle
block: the port's cycles with csb low, and its bursts (csb falling edges).
Every port's clock pin toggles 149.99 times a microsecond, so it runs in all
109 cycles. Port 0 of every macro only writes
(web0 is tied low).

======================  ===============  ======  =======  ============  ==============================  ===============
port                    selected cycles  bursts  write %  clock pin mW  clock cycles left when gated %  gating saves mW
======================  ===============  ======  =======  ============  ==============================  ===============
u_field_cur port 0      10.0             1.00    100      2.071         10.1                            1.862
u_field_cur port 1      28.0             2.00             2.071         27.6                            1.500
u_field_old port 0      10.0             1.00    100      2.071         10.1                            1.862
u_field_old port 1      10.0             1.00             2.071         10.1                            1.862
u_vec_bwd port 0        2.5              2.00    100      1.438         4.1                             1.379
u_vec_bwd port 1        2.0              1.00             1.438         2.8                             1.399
u_vec_fwd port 0        2.5              2.00    100      1.438         4.1                             1.379
u_vec_fwd port 1        2.0              1.00             1.438         2.8                             1.399
u_win_next_even port 0  16.0             1.00    100      2.071         15.6                            1.748
u_win_next_even port 1  80.1             5.05             2.071         78.1                            0.453
u_win_next_odd port 0   16.0             1.00    100      2.071         15.6                            1.748
u_win_next_odd port 1   80.1             5.05             2.071         78.1                            0.453
u_win_prev_even port 0  16.0             1.00    100      2.071         15.6                            1.748
u_win_prev_even port 1  80.1             5.05             2.071         78.1                            0.453
u_win_prev_odd port 0   16.0             1.00    100      2.071         15.6                            1.748
u_win_prev_odd port 1   80.1             5.05             2.071         78.1                            0.453
all ports                                                 30.606                                        21.441
======================  ===============  ======  =======  ============  ==============================  ===============

A gate that lets the port's clock through in each selected cycle and in the
one after it gives each burst one extra edge. The table's last two columns
take that rule with the measured select duty and burst count: 9.16 of the
30.61 mW of clock-pin power stay, so the port gates save 21.4 mW, 17% of the
block. The sixteen gates cost about 2 uW each (a region buffer gate at the
full clock draws 2.2 to 2.4 uW). The sixteen clock-pin buffers (0.09 mW in
all) stop with them if the tree keeps them at the macro pins. The fixed 32 mW does not change, because
sign-off adds it whatever the activity. The window macros' port 1 is busy
(73.5%), so four of the sixteen ports give back only 0.45 mW each, and the
vector memories' ports (2.3% and less) give the most for their size.

Clock gates and ungated banks
-----------------------------

``mcdi_spare`` has 44 clock gates and 9,675 flops, 3,806 of them behind a
gate. We followed each flop's clock pin up the tree through buffers and
inverters to the first clock gate or the clock port.

=========================================================  =====  ==========  ===========  =============
gates                                                      count  flops each  GATE high %  flops mW, all
=========================================================  =====  ==========  ===========  =============
``u_core.u_region.g_buffer[*]...u_gate``                   24     128 or 112  2.8          0.71
``u_core.u_region.g_cur_buffer[*]...u_gate``               16     32          0.5          0.03
``u_passthru.u_stage1_gate``, ``u_stage2_gate``            2      144         40.5         0.51
``u_ahb_regs.u_shadow_gate``, ``u_cfg_cdc.u_cfg_gate``     2      63          0.0          0.00
=========================================================  =====  ==========  ===========  =============

The script lists each gate. The share of clock edges that each gate passes
equals its GATE duty to the first decimal. The 5,869 flops behind no gate are
listed by unit below. Their clock-pin power is the Liberty CLK internal
energy at 120 ps (the run's clock slew figure; the tables are flat to 2%
between 10 and 280 ps) times the pin's toggle rate, plus the pin's share of the clock net's
switching (C V^2 f / 2 at 1.8 V). The leaf buffer share splits each leaf
clock buffer's power over the flops it drives.

=======================  =====  =====================  =================  ====================  ========  =======================  =======================
unit                     flops  clock pin internal mW  clock pin load mW  leaf buffer share mW  clock mW  Q changes a cycle, mean  Q changes a cycle, most
=======================  =====  =====================  =================  ====================  ========  =======================  =======================
u_core.u_interp          1956   5.895                  0.859              2.673                 9.427     0.018                    0.294
u_core.u_region          764    2.286                  0.331              1.061                 3.678     0.375                    0.661
u_core.u_candgen         513    1.568                  0.232              0.691                 2.491     0.025                    0.735
u_core.u_checker         503    1.506                  0.218              0.668                 2.392     0.000                    0.018
u_core.g_lane[0].u_lane  327    0.977                  0.141              0.437                 1.556     0.313                    0.649
u_core.g_lane[1].u_lane  327    0.977                  0.141              0.432                 1.551     0.316                    0.654
u_core.g_lane[2].u_lane  327    0.977                  0.141              0.430                 1.548     0.314                    0.644
u_core.g_lane[3].u_lane  327    0.977                  0.141              0.410                 1.529     0.294                    0.598
u_core.u_filler          195    0.633                  0.099              0.306                 1.038     0.053                    0.386
u_core.u_search_ctrl     143    0.439                  0.065              0.224                 0.728     0.105                    0.882
spare cells              98     0.344                  0.058              0.349                 0.751     0.000                    0.000
u_ahb_regs               105    0.323                  0.053              0.233                 0.610     0.001                    0.050
u_core.u_winner          97     0.294                  0.043              0.127                 0.465     0.012                    0.021
u_core.u_vec_out         66     0.198                  0.029              0.092                 0.320     0.000                    0.018
u_core                   46     0.162                  0.027              0.066                 0.256     0.001                    0.009
u_core.u_pix_out         38     0.115                  0.017              0.054                 0.185     0.058                    0.145
u_cfg_cdc                33     0.106                  0.018              0.054                 0.178     0.000                    0.000
u_core_reset_sync        2      0.007                  0.001              0.003                 0.011     0.000                    0.000
u_passthru               2      0.006                  0.001              0.012                 0.019     0.418                    0.418
all                      5869   17.792                 2.616              8.324                 28.731
=======================  =====  =====================  =================  ====================  ========  =======================  =======================

A bank's clock can stop only in cycles where none of its flops changes, so a
gate over a whole unit passes at least the share of cycles in which its
busiest flop changes (last column). With that floor, gating each unit's bank
saves at most 16.6 mW of the 28.7 mW, or 15.8 mW without the spare flops,
which must stay on the tree. The bulk is the interpolator (at most 6.7 mW of
9.4 mW) and the checker (at most 2.35 mW of 2.39 mW, its busiest flop changes
in 1.8% of cycles), then the winner, AHB-Lite slave, vector output, filler
and candidate generator (0.3 to 0.7 mW each). The flops of the lanes and the
region buffer's ungated flops change in 29 to 38% of cycles on average, and
the search control's busiest flop in 88%, so whole-unit gates there give back
little, and finer banks need the RTL's load conditions. These figures are upper bounds for the granularity
named, because a bank's enable is at least as busy as its busiest flop.

Data gating
-----------

The data cells' power by how often their output changes:

===============  =====  ============  ========
changes a cycle  cells  switching mW  total mW
===============  =====  ============  ========
0 to 0.01        14254  0.046         9.968
0.01 to 0.1      9278   0.803         3.205
0.1 to 0.3       8567   4.770         8.390
0.3 to 0.6       13289  15.667        25.942
0.6 and more     204    0.852         1.092
===============  =====  ============  ========

Most of the data cells' switching (15.7 of 22.1 mW) is in cells whose output changes 0.3 to 0.6
times a cycle, the search's datapath working in every slot. The top single
cells are buffers and inverters of control nets in the search control and the
region buffer that change 0.88 times a cycle (about 0.02 mW each). The SRAM
inputs change far more often than the ports are selected: port 0's address,
data and mask pins change 310 to 694 times a block while the port writes in
2.5 to 16 cycles. Because the macro's input pins carry no internal power in
Liberty, those nets cost only their switching, 0.30 mW over all sixteen ports,
so holding them while the port is not selected saves at most about 0.26 mW.
Data gating is therefore the smallest of the three levers in this
measurement.

Expected savings
----------------

=================================================  ===============  ==============================
lever                                              measured mW      expected saving
=================================================  ===============  ==============================
SRAM port clock gating, one extra edge a burst     30.61            21.4 mW (from the duty above)
clock gating of ungated banks, one gate a unit     28.73            at most 15.8 mW
data gating of SRAM inputs                         0.30             at most 0.26 mW
=================================================  ===============  ==============================

With the first lever alone, sign-off would read about 104.5 mW on the same
workload. With both clock levers at their bounds it would read about 88.6 mW.

Not measured
------------

* The enables of the ungated banks. The bank bounds take each unit's busiest
  flop, not the RTL's load conditions.
* When the SRAM inputs change against the select. The saving assumes that
  their changes are spread evenly over selected and unselected cycles.
* The clock tree above the leaf buffers, which a bank gate placed near the
  root would also stop, and the tree that the new gates need.
* The macros' real power. The Liberty views charge the clock pin alone and
  the 4 mW a macro is the specification's figure, so neither responds to the
  select as silicon would.
* Other corners, the ``shift`` mode and other workloads. The figures are the
  one workload run at tt.
* The side-by-side form (``POWER_AFTER``) ran only with the same folder on
  both sides, since no ``mcdi_lp`` run exists yet.

The script's checks were tried on copies under the build folder: an
``instances.tsv`` cut in the middle of a line fails with ``instances.tsv:355308:
cannot parse``, one with a macro raised by 1 mW fails with ``instances.tsv gives
126.929 mW with 4 mW a macro, report.json 125.929 mW``, and a missing folder
fails on its ``report.json``. Each exits 1.

``runs/runs.csv`` has no row for this record. Its columns are those of a flow
run (stage reached, slack, overflow, DRC, cells, utilization), and this
record measures none of them.
