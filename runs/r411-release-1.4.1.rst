r411-release-1.4.1: make signoff of all seven revisions at one commit, then the views of all seven
==================================================================================================

``make signoff`` ran once in a fresh clone of commit ``1659ac7`` placed beside
the locked folder, with an empty home folder, an empty build folder and 8
threads on CPUs 0-7. It took 10,205 s and exited 0. The clone was then moved
to commit ``dcab83e``, where the hand-off views of all seven revisions and
their faulty cases were made and checked. Release 1.4.1 is ``dcab83e``.

Between the two commits only records, documents, the survivor checks
(``scripts/survivors.mk``, ``tests/formal/interp_survivor29``) and the
expected lines of one faulty views case
(``tests/cases/handoff_joint_inputs.expect``) changed. No stage of ``make
signoff`` or ``make views`` reads them. At ``dcab83e``, ``make gds views`` for
each of the five flow configurations and the ECO and metal-only stages ran no
stage at 8 threads (see "Thread count" below for the one time they did).

Verdicts
--------

The derivative ran first, as ``make signoff`` now orders it::

    SIGNOFF PASS mcdi_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check ran and passed in all seven (0 of 13 locked files missing or
changed, 0 pending rows off the locked list). ``signoff/pending`` holds the two
own targets ``mcdi_spare-route-reserve`` and ``mcdi_compact-route-reserve``,
neither of which is a sign-off check. ``--record`` wrote every revision's
figures to ``runs/signoff.csv``: the six released revisions' rows came out
unchanged, and ``mcdi_compact``'s are those of its new layout.

Own checks
----------

Every own check passed but the reserve check of ``mcdi_compact``. The clock
check extracts at max RC at ss and min RC at ff (run r409), so its figures for
the released layouts differ from run r304's:

=============  ===========  ===========  ============  ============  ==========
revision       core skew    core skew    clock-net     clock-net     hold
               ss           ff           transition    transition    share
                                         ss            ff
=============  ===========  ===========  ============  ============  ==========
mcdi           0.377 ns     0.157 ns     0.477 ns      0.193 ns      0.425%
mcdi_eco       0.384 ns     0.160 ns     0.475 ns      0.192 ns      0.640%
mcdi_100       0.466 ns     0.170 ns     0.436 ns      0.186 ns      0.268%
mcdi_spare     0.445 ns     0.159 ns     0.491 ns      0.208 ns      1.001%
mcdi_meco      0.445 ns     0.159 ns     0.491 ns      0.208 ns      1.001%
mcdi_lp        0.493 ns     0.204 ns     0.442 ns      0.195 ns      1.072%
mcdi_compact   0.488 ns     0.168 ns     0.472 ns      0.194 ns      2.575%
=============  ===========  ===========  ============  ============  ==========

The limits are 0.6 ns, 0.6 ns and 8%. The scan shift passed through all 8
chains of each final netlist, and the reset X check ran on the RTL of each
revision's design file. The stepping's ECO check read 348 cells added, 106
resized, 0.090% moved and 0 removed. ``mcdi_spare`` and ``mcdi_lp``: spare
check (98 modules, 833 spares, 1.74% and 1.88%, farthest point 148.1 um) and
spare capture (98 idle). ``mcdi_meco``: the ECO stage, equivalence with the
patched RTL, the changed masks, the spare checks with 15 spares in use, the
base-netlist and spares-in-use checks, the clock checks, scan shift, spare
capture (97 idle, 1 in use), reset X check and the cone timing, each with its
bad case where it has one. ``mcdi_compact``: spare check (78 modules, 16 of
them narrow, 719 spares, 1.56%, farthest point 144.5 um), spare capture (62
idle), the placed-design check against the slot (utilization 63.7%, aspect
1.831, die 2,759.54 x 1,517.76 um) and::

    check_reserve: edges_over 3
    check_reserve: FAIL 3 gcell edges over the reduced capacity, listed in build/mcdi_compact/reports/check_reserve.rpt
    check_reserve: the miss stands in signoff/pending

Layouts
-------

The six released layouts are run r304's. Their synthesized and final netlists
and their placed and final DEFs are equal byte for byte to r304's build, and
``scripts/compare_gds.py`` found no mask changed in any GDS (every kit cell and
macro in the same place, no via added or removed). ``mcdi_compact``'s
synthesized netlist (``c1fbcc68ada2d383``), placed DEF (``d1351bc08bd85daa``),
final DEF (``8410bd3e7fb33f23``), final netlist and masks equal those of the
developer build that run r409 describes.

=============  =====================  =====================
revision       final DEF (SHA-256)    masks changed
=============  =====================  =====================
mcdi           ``2469b0d0a55429a4``   none
mcdi_eco       ``cee7be804dc56da5``   none
mcdi_100       ``b3e3b68401eb747d``   none
mcdi_spare     ``7235b52eb8435b98``   none
mcdi_meco      ``83c0b77ee683da1e``   none
mcdi_lp        ``70267b4a1b0de795``   none
mcdi_compact   ``8410bd3e7fb33f23``   none against r409
=============  =====================  =====================

``mcdi_compact`` against its release 1.4 layout (run r406):

=================================  ==============  ==============
figure                             r406            r411
=================================  ==============  ==============
setup slack, worst (ss)            +0.293 ns       +0.552 ns
hold slack, worst (ff)             +0.016 ns       +0.058 ns
port skew (sign-off)               0.320 ns        0.256 ns
clock skew (sign-off)              0.640 ns        0.457 ns
core skew, own check (max RC)      0.679 ns        0.488 ns
clock-net transition, own check    0.663 ns        0.472 ns
clock-pin slew at tt (sign-off)    131 ps          129 ps
power at tt on the workload        93.19 mW        92.48 mW
static IR drop a rail              0.36%           0.36%
cell area                          543,445 um2     530,952 um2
``check-reserve`` edges over       1               3
=================================  ==============  ==============

Hand-off views
--------------

In the clone at ``dcab83e``, ``make views`` for each revision (``views-eco``
and ``views-meco`` for the ECOs) passed, as did ``make handoff-bad`` for all
seven (seven faulty cases each, each failed as expected, the new case
``joint_inputs`` among them) and ``make views-meco-lef-bad``. Each read-back,
with the stand-alone SDC of each mode and corner, came within 0.5 ps of the
sign-off report of the same layout (0 faults in each). The Liberty models are
now written with each gate input timed alone (design review F4), and
their port slacks against the netlist's:

=============  =====================  =========================================
revision       most above the         most below the netlist
               netlist (limit 10 ps)  (limits 5 ps at inputs, 15 at outputs)
=============  =====================  =========================================
mcdi           3.7 ps                 5.5 ps (``scan_out[0]`` hold, ss)
mcdi_eco       3.7 ps                 5.5 ps (``scan_out[0]`` hold, ss)
mcdi_100       2.7 ps                 6.7 ps (``scan_out[7]`` hold, ss)
mcdi_spare     2.0 ps                 9.6 ps (``scan_out[6]`` hold, ss)
mcdi_meco      2.0 ps                 9.6 ps (``scan_out[6]`` hold, ss)
mcdi_lp        3.5 ps                 5.3 ps (``scan_out[0]`` hold, ss)
mcdi_compact   2.0 ps                 6.5 ps (``scan_out[0]`` hold, ss)
=============  =====================  =========================================

The largest figures below are all at outputs. The inputs' own largest figure is
not printed by the check, only that each is within its 5 ps. Against run r304
only the Liberty views of each revision changed.

Thread count
------------

The views were first made with 3 threads (4 for ``mcdi_compact``) on CPUs 8-14
while the last sign-offs ran. The synthesis, ECO and metal-only stages record
the thread count among their inputs, so those makes ran synthesis of the five
flow configurations, the ECO stage and the metal-only stage again. Each came
out byte-equal: no stage after synthesis was redone, and the views'
recorded inputs name the ECO's and the metal-only change's final DEF and
database with the hashes of this run's. A make at 8 threads then recorded the
stages again, the layouts above were compared after it, and ``make views`` at
8 threads found every view up to date. The faulty cases were run at 8 threads.

Also run
--------

* ``make compact-pictures`` in the clone gave ``doc/compact_layout.png`` and
  ``doc/compact_congestion.png`` of the new layout.
* CI (``.ci/run``, empty home folder, CPUs 11-14) passed on ``8612c39``, an
  ancestor of the release without the survivor 29 checks and the case fix, in
  1,494 s.

Not done
--------

* ``make signoff`` itself did not run at ``dcab83e``; the stages were shown up
  to date there instead.
* ``mcdi_compact``'s reserve: three edges over (``signoff/pending``, runs r407
  to r410).
* The clock check's figures and sign-off's ``clock_skew_ns`` come from two
  extraction programs at the same rules. On ``mcdi_lp`` sign-off's reads
  0.571 ns on the flops alone, above the own check's 0.493 ns with the SRAM
  pins, where on the other layouts the own check reads higher. Both are under
  0.6 ns; the difference was not traced.
