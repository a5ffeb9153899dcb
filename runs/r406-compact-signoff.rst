r406-compact-signoff: mcdi_compact signed off in the 2,760 x 1,520 um slot
==========================================================================

The settings of run r405 (commit ``0a26bf6``) were built with ``make
signoff-config CONFIG=mcdi_compact`` (8 threads, CPUs 0-7, developer build
``build/mcdi_compact``). The first whole sign-off of that layout passed 28
checks and failed one::

    FAIL  electrical   15 of 19 items passed, 241 s
          fail slew/func/ss_100C_1v60: 11 pins over; worst u_ahb_regs.hrdata[19]$_DFF_PN0_/D 1.487 ns (at most 1)

The upper bits of ``hrdata`` are constant, and one ``conb_1`` drove the D pins
of nine of them, which the placer had spread along gap 2 under their pins. A
tie cell has no drive for such a wire. ``mcdi_compact`` now gives every load
of a tie net outside the spare modules a tie cell of its own after global
placement (``split_tie_nets``, ``repair_tie_fanout``), which added 23 tie cells.
The released revisions keep their single tie nets, whose loads stand close
together. The change moved cells, and the layout was built again from the
placement stage. A second whole sign-off of it then ended::

    PASS  electrical   19 of 19 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mcdi_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the own checks gave::

    check_clocks: floorplan_utilization_pct 60.0 59.0-61.0 PASS
    check_clocks: core_skew_ss 0.573 0.6 PASS
    check_clocks: clock_transition_ss 0.524 0.6 PASS
    check_clocks: hold_share_pct 2.650 8.0 PASS
    check_clocks: core_skew_ff 0.220 0.6 PASS
    scan_shift: SCAN PASS 8 chains
    xcheck: XCHECK PASS
    check_spares: share_pct 1.55
    check_spares: farthest_um 144.5
    check_spares: all targets met
    spare_capture: CAPTURE PASS
    check_placed: utilization_pct 63.6
    check_placed: aspect 1.831
    check_placed: die_um 2759.54 x 1517.76
    check_placed: all targets met
    check_reserve: edges_over 1
    check_reserve: FAIL 1 gcell edges over the reduced capacity

The spare check first failed 62 spare flops as "not on scan_en" and one as
driving more than its chain. Repair had put ``bufinv_8`` and ``bufbuf_8``
cells into the scan enable's tree, which the check's buffer pattern did not
name, and a flow-inserted ``antload`` inverter whose output drives nothing hung
on one chain net. The check now follows those buffers and passes loads whose
output drives nothing; its bad cases still fail as before.

The global-route reserve is kept but for one edge: ``make check-reserve``
finds one horizontal gcell edge in the lanes at x 1,028 um, y 752 um with 20
tracks used of 19, and the route stage's own report left 6 edges before its
repair and 1 after. The layout of run r405, before the tie cells were split,
had none in that check. The miss stands in ``signoff/pending``. The detailed
route has no violation. The synthesized netlist is ``mcdi_lp``'s (SHA-256
``c1fbcc68ada2d383``); the final DEF's begins ``d1bae135f844d7b5``.

At this commit the four released revisions that the flow builds were built
again in ``build/`` with 8 threads: the placed and final DEFs of ``mcdi``,
``mcdi_100``, ``mcdi_spare`` and ``mcdi_lp`` are those of run r304 byte for
byte (``2469b0d0``, ``b3e3b684``, ``7235b52e`` and ``70267b4a`` for the final
DEFs), so the changes to the floorplan, placement and spare scripts leave them
as released. ``mcdi_eco`` and ``mcdi_meco`` start from those layouts.

Area record
-----------

Each figure of ``mcdi_lp`` is from run r304 and each of ``mcdi_compact`` from
this run; sign-off's report unless the row names another source. Cell counts
are of the final DEF, by instance name (``hold*``, ``clkbuf*``, ``rebuffer*``
and ``load_slew*`` cells of the flow).

=========================================  ======================  ======================
figure                                     mcdi_lp (r304)          mcdi_compact (r406)
=========================================  ======================  ======================
die                                        2,864.64 x 1,918.56 um  2,759.54 x 1,517.76 um
die area                                   5,495,984 um2           4,188,319 um2
core                                       2,844.18 x 1,895.84 um  2,739.30 x 1,496.00 um
central band (between the rows)            889.0 um                562.6 um
macro gaps, row ends                       60 um or more,          59.62, 45.09, 45.09;
                                           30 um or more           26.97 and 33.45 um
utilization at the floorplan               45.5%                   60.0%
utilization placed (own check)             49.5%                   63.6%
placement target, least feasible density   0.30, 0.194             0.36, 0.325
routing reserve edges over, route stage    0 and 0                 6 and 1
(before and after repair)
reserve edges over, ``check-reserve``      0                       1
global-route usage met1 to met5            21.6, 27.9, 33.1,       37.0, 41.5, 50.1,
(``check-reserve``, %)                     14.9, 5.1               21.0, 28.2
wirelength                                 4.278 m                 4.167 m
of it met1, met2, met3, met4, met5         1.503, 1.259, 0.981,    1.458, 1.167, 1.011,
                                           0.504, 0.032 m          0.431, 0.100 m
vias                                       425,675                 469,202
cell area                                  525,647 um2             543,445 um2
placed standard cells (taps, fill aside)   44,335                  46,297
hold cells                                 1,394                   3,349
hold share of cell area (own check)        1.072%                  2.650%
repair buffers (``rebuffer``,              7,740 and 386           7,196 and 652
``load_slew``)
clock tree cells                           1,615                   1,466
clock insertion (sign-off)                 4.196 ns                4.230 ns
clock skew, sign-off and own check at ss   0.571, 0.490 ns         0.640, 0.573 ns
clock transition at ss (own check)         0.421 ns                0.524 ns
clock-pin slew at tt                       121 ps                  131 ps
port skew                                  0.389 ns                0.320 ns
setup slack, worst (ss)                    +0.287 ns               +0.293 ns
setup slack, shift at ss                   +0.829 ns               +0.454 ns
hold slack, worst (ff)                     +0.074 ns               +0.016 ns
power at tt on the workload (estimate)     93.24 mW                93.19 mW
of it macros, fixed 4 mW each included     41.36 mW                41.37 mW
of it clock                                11.53 mW                10.32 mW
of it sequential                           15.01 mW                14.67 mW
of it combinational                        25.34 mW                26.83 mW
static IR drop (estimate)                  0.29%, 5.2 mV           0.36%, 6.6 mV
DRC, router violations                     0, 0                    0, 0
=========================================  ======================  ======================

The shorter wires saved clock power, and the band's denser logic added
switching power, so the total is within 0.05 mW of ``mcdi_lp``'s. The hold
cells more than doubled, because the shorter wires give the 60 ps hold
uncertainty less delay of their own; their share stays far under the 8% limit.
The clock nets on met4 and met5 raised the tree's transition and skew, which
stay inside their 0.6 ns limits by 27 ps of skew at ss. The worst hold slack
at sign-off is 16 ps, against 74 ps in ``mcdi_lp``, on the scan path from
``spare_45_sdfrtp_1`` to ``u_cfg_cdc.cfg_still[7]`` in functional mode at ff
(``make worst-paths WORST_OF=mcdi_compact``).

The hand-off views of this layout were made in the developer build (``make
views CONFIG=mcdi_compact``): read back with the stand-alone SDC of each mode
and corner, they gave sign-off's worst setup and hold slack of every mode and
corner within 0.5 ps (``compare_readback: 6 modes and corners, 0 faults``).
Each corner's Liberty model read every port's slack at most 3.3 ps above the
netlist's and at most 40.6 ps below it (the hold of ``fetch_tag[0]`` at ss).
``make handoff-bad CONFIG=mcdi_compact`` failed each of its faulty copies of
the views and of the read-back, as it should.

Not run: a clean clone of this commit with an empty home for all seven
revisions, as release 1.3's run r304 did; CI passed on commit ``0a26bf6`` in
a clean clone with an empty home (24 minutes).
