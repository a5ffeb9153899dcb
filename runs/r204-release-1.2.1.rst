r204-release-1.2.1: make signoff of all five revisions at one commit, then the views of all five
================================================================================================

``make signoff`` ran once in a fresh clone of commit ``f0e8446`` placed beside
the locked folder, with an empty home folder, an empty build folder and 8
threads on CPUs 0-7. It is the record of release 1.2.1. It took 8,470 s and
exited 0. The hand-off views of all five revisions were then made in the same
clone, with 8 threads. CI (``.ci/run``, empty home folder, CPUs 8-14) passed on
``f0e8446`` in 1,239 s, beside this run.

Verdicts
--------

::

    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_meco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check ran and passed in all five. ``signoff/pending`` holds only the
own target ``mcdi_spare-route-reserve`` (one global-route edge over the
reserve), which is not a sign-off check. ``--record`` wrote every revision's
figures to ``runs/signoff.csv``, which came out unchanged.

Own checks
----------

All passed in the same run:

* ``mcdi``, ``mcdi_eco``, ``mcdi_100``, ``mcdi_spare``: the clock checks (core
  skew at ss 0.365, 0.375, 0.445 and 0.420 ns, clock-net transition 0.439,
  0.438, 0.406 and 0.456 ns, hold buffers 0.425, 0.640, 0.268 and 1.001% of
  cell area), the scan shift through all 8 chains of each final netlist and
  the reset X check. The stepping's ECO check: 348 cells added, 106 resized,
  0.090% moved, 0 removed.
* ``mcdi_spare``: the spare check (98 modules, 833 spares, 1.74%, farthest
  point 148.1 um) and the spare-flop capture check (98 flops idle).
* ``mcdi_meco``: the ECO stage (16 cells reconnected, 31 nets routed again),
  equivalence with the synthesized patched RTL (exit 0) and its bad case, the
  changed layers (mcon, met1, via, met2, via2 and met3) and their bad case, the
  spare check with the 15 spares in use and its two bad cases, the base-netlist
  and spares-in-use checks and their bad inputs, the clock checks, the scan
  shift, the spare-flop capture check (97 idle, 1 in use), the reset X check of
  the patched RTL, and the cone timing with its bad case::

      meco: setup func/ss through the new nets: slack 2.147 ns, u_cfg_cdc.cfg_cost[2]$_DFF_P_/Q to spare_54_sdfrtp_1/D
      meco: hold func/ff through the new nets: slack 0.444 ns, spare_54_sdfrtp_1/Q to spare_54_sdfrtp_1/D
      meco: timing PASS, every path at least 0.000 ns
      meco-timing failed the 3 ns bound, as expected

Layouts against the released ones
---------------------------------

The build folders of r113 and r203 are not on this machine, so we built the
release commits again here (``34a6b63`` for ``mcdi``, ``mcdi_100`` and the
stepping's ECO, ``17e7d30`` for ``mcdi_spare`` and ``mcdi_meco``, 8 threads) and
compared. The stepping's ECO at ``34a6b63`` read this run's sign-off
parasitics of ``mcdi``, whose layout is equal. The synthesized netlist, the
placed DEF, the final DEF and the final netlist are equal byte for byte in
every revision, and ``scripts/compare_gds.py`` found every kit cell and macro in
the same place and no mask changed in any GDS (the files differ only in their
time stamps):

=============  =====================  =====================  =========================
revision       9_final.def (SHA-256)  9_final.v (SHA-256)    GDS, mask by mask
=============  =====================  =====================  =========================
mcdi           ``2469b0d0a55429a4``   ``50b03bbe1ccb07a7``   no mask changed
mcdi_eco       ``cee7be804dc56da5``   ``e1c8f9c18c907766``   no mask changed
mcdi_100       ``b3e3b68401eb747d``   ``ac2b51868ccb6ee2``   no mask changed
mcdi_spare     ``7235b52eb8435b98``   ``cd4c14fc5afce4d8``   no mask changed
mcdi_meco      ``83c0b77ee683da1e``   ``d82aadaea2fbcdf2``   no mask changed
=============  =====================  =====================  =========================

The hashes are the first 16 digits. The synthesized netlists of ``mcdi`` and
``mcdi_spare`` are the same file (``e49aecbc904dba18``), since the spares are
placed after global placement.

Figures
-------

From ``report.json`` of each revision:

==============================  ==========  ==========  ==========  ==========  ==========
figure                          mcdi        mcdi_eco    mcdi_100    mcdi_spare  mcdi_meco
==============================  ==========  ==========  ==========  ==========  ==========
setup, ss, worst of both modes  +1.014 ns   +1.012 ns   +0.309 ns   +0.333 ns   +0.333 ns
hold, ff                        +0.103 ns   +0.103 ns   +0.071 ns   +0.092 ns   +0.091 ns
port skew                       0.179 ns    0.187 ns    0.207 ns    0.233 ns    0.233 ns
cells at synthesis              34,645      34,645      36,495      34,645      34,627
cell area (um2)                 519,269     520,973     555,589     545,498     545,498
power at tt on the workload     123.6 mW    123.6 mW    160.5 mW    125.9 mW    125.9 mW
static IR drop a rail           0.33%       0.33%       0.45%       0.33%       0.33%
bench runs, gate-level runs     12, 24      12, 24      12, 24      12, 24      12, 24
lines covered                   1154/1154   1154/1154   1154/1154   1154/1154   1155/1155
branches covered                473/474     473/474     473/474     473/474     473/474
mutants caught, all             27/30       27/30       27/30       27/30       27/30
mutants caught, control         16/20       16/20       16/20       16/20       16/20
==============================  ==========  ==========  ==========  ==========  ==========

With the bench of ``runs/f003-bench-1.2.1.rst``, the speed grade catches 27
of 30 mutants over all modules (26 in r113), and every revision leaves the same
seven survivors, 5, 18 and 29 over all modules and 91, 97, 102 and 109 in
control. ``mcdi_meco``'s sign-off ran all 12 released runs, ``test=stalls``
seed 7 carrying the labelling scenes.

Hand-off views
--------------

In the same clone, ``make views``, ``make views CONFIG=mcdi_100``, ``make views
CONFIG=mcdi_spare`` and ``make views-meco`` passed, as did ``make handoff-bad``
for ``mcdi``, ``mcdi_eco``, ``mcdi_100`` and ``mcdi_spare`` and ``make
views-meco-lef-bad``. Each read-back was compared with the sign-off report of
the same layout (``scripts/compare_readback.py``):

==========  ==========================  ===========================  ==================================
revision    largest difference, ss      largest difference, tt, ff   models against the netlist (ss)
==========  ==========================  ===========================  ==================================
mcdi        0.3 ps                      3.7 ps                       +3.7 ps, -77.9 ps (fetch_tag[0])
mcdi_eco    1.7 ps                      2.8 ps                       +3.7 ps, -77.9 ps (fetch_tag[0])
mcdi_100    0.5 ps                      3.7 ps                       +2.7 ps, -36.9 ps (fetch_tag[0])
mcdi_spare  0.4 ps                      15.2 ps                      +2.0 ps, -46.8 ps (fetch_tag[0])
mcdi_meco   0.4 ps                      15.3 ps                      +2.0 ps, -46.8 ps (fetch_tag[0])
==========  ==========================  ===========================  ==================================

The 15 ps of ``mcdi_spare`` and ``mcdi_meco`` is the functional mode's worst
late path at tt (11 ps at ff), the recovery of ``fab_rst_n`` into
``u_cfg_cdc.u_fab_reset_copy.stage1``. Its input budget counts from a
reference pin, which sign-off picks per corner (``spare_72_sdfrtp_1/CLK`` at
tt) and the stand-alone SDC once (``u_passthru.stage1_data[68]$_DFF_P_/CLK``).
The comparison allows 5 ps at ss and 20 ps at tt and ff.

``make views-meco`` found ``mcdi_meco``'s abstract LEF and both stand-alone SDC
files equal to ``mcdi_spare``'s, byte for byte, and its netlists, SPEF and
Liberty views different. The netlists hold the reconnected spares and the SPEF
the changed nets. Every number of the Liberty views keeps its place, and the
largest change of a table value is 9.6 ps at ss (a constraint table of
``fetch_data[39]``), 4.9 ps at tt and 2.5 ps at ff. We did not trace why a port
that the change does not reach moved by 9.6 ps.

``make spare-picture meco-picture`` in the clone gave ``doc/spare_layout.png``
and ``doc/meco_layout.png`` equal to the committed files.

What failed
-----------

``make views-eco`` at ``f0e8446`` first made the stepping's views with its own
SDC and then, in its comparison with sign-off, made them again with the base's
SDC, because that step's call left out the stepping's SDC and depended on the
read-back. The comparison caught it: the hold slack read 18 to 20 ps above
sign-off at every corner, the base's 40 ps hold uncertainty against the
stepping's 60. The stepping's views were then made in the same clone by the
two steps of that target with the stepping's SDC (``make handoff`` and ``make
readback-signoff`` with ``REVISION=build/mcdi_eco``, ``FUNC_SDC`` and
``SHIFT_SDC``), and passed as listed above. ``ee02d11`` mends the target, and no stage of
``make signoff`` reads ``flow/views.mk``. With the clone checked out at
``ee02d11``, ``make views-eco`` then passed in 3 s, remaking nothing and
comparing the stepping's read-back with sign-off within 1.7 ps.

Not checked
-----------

* r113's and r203's own files were not compared, since they are not on this
  machine; the comparison is with builds of their commits made here.
* The GDS files were compared mask by mask, not byte for byte, because each
  carries its time of writing.
* The mended ``make views-eco`` was not run from an empty hand-off folder.
