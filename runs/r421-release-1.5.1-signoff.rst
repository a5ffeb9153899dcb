r421: release 1.5.1 signed off in one make signoff run
======================================================

Release 1.5.1 had been signed off in two parts: six revisions in run r417 and
the two revisions in the smaller slot, laid out again, in run r419. This run
signs off all eight in one ``make signoff``, as the requirements define
sign-off.

The run was a fresh clone of commit ``10f9311`` beside the locked folder, with
an empty home folder and an empty build folder, started as one ``make
--no-print-directory THREADS=8 PIN_CPUS=0-7 signoff``. It built every
revision from synthesis to GDS, the stepping's ECO included, and ran sign-off
and the own checks of each in turn. It took 14,049 s and exited 0.

Verdicts
--------

In the order of the recipe::

    SIGNOFF PASS mcdi_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_compact_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_meco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed in each. The stepping's ECO again moved 0.034% of the
cells (241 added, 55 resized, 0 removed), its equivalence job passed, and its
hold share is 0.425%.

Own checks
----------

``check-clocks`` on OpenROAD's extraction at max RC (ss) and min RC (ff),
against limits of 0.6 ns and 8.0%:

==================  =========  =========  ===========  ==========
revision            skew ss    skew ff    clock slew   hold share
                                          ss
==================  =========  =========  ===========  ==========
mcdi                0.313 ns   0.115 ns   0.471 ns     0.288%
mcdi_eco            0.313 ns   0.115 ns   0.473 ns     0.425%
mcdi_100            0.331 ns   0.131 ns   0.504 ns     0.171%
mcdi_spare          0.456 ns   0.184 ns   0.489 ns     1.361%
mcdi_meco           0.400 ns   0.139 ns   0.452 ns     0.393%
mcdi_lp             0.469 ns   0.165 ns   0.508 ns     0.592%
mcdi_compact        0.490 ns   0.206 ns   0.561 ns     3.182%
mcdi_compact_eco    0.555 ns   0.221 ns   0.549 ns     2.245%
==================  =========  =========  ===========  ==========

The scan shift through all eight chains of each final netlist passed, and so
did the reset X check of the seven revisions whose sign-off rule runs it.
``make signoff-eco`` runs the ECO's shares, the clock check and the scan shift
after the stepping's sign-off, and no reset X check. The spare checks and the spare flops' capture
passed for the five revisions with spares (share 1.47% to 1.93% of the
standard cells). The placed-design check passed for both slot revisions. The
reserve check found ``mcdi_compact`` 100 gcell edges over and
``mcdi_compact_eco`` two, as in run r419. Both stand in ``signoff/pending``,
so ``signoff-config`` went on past them. ``mcdi_spare``'s reserve edge (run
r417) is not measured by ``make signoff``.

Layouts
-------

Every final DEF and netlist equals the one that runs r417 and r419 signed off,
byte for byte (first 16 hex digits of SHA-256):

==================  ==================  ==================
revision            9_final.def         9_final.v
==================  ==================  ==================
mcdi                c92820301133453f    a8284361df564375
mcdi_eco            c117a02586a71331    b049141fdc9e3822
mcdi_100            c80d8b0ac880c0a6    e5aa28ba23965cd7
mcdi_spare          7f827629aec4ec5e    582d3da9b700f9a5
mcdi_meco           ee671f2bb3c9cf87    d300025218d383f1
mcdi_lp             f9f97a59f2e255b9    5396b997316434d0
mcdi_compact        348973d3c37db7a8    208a6f8a15579997
mcdi_compact_eco    6336150b798308bf    aaafcdecc6fac5fb
==================  ==================  ==================

The GDS files differ in their bytes, and ``scripts/compare_gds.py`` found no
mask changed in any of them. Every figure of the eight sign-off reports that
the runs table carries (setup and hold slack, clock and port skew, power, IR
drop, cells, DRC and router violations) equals that of runs r417 and r419.

Views
-----

The hand-off views of each revision were made on CPUs 8-14 once ``make
signoff`` had moved past its sign-off. Read back, they gave sign-off's worst
setup and hold slack of every mode and corner within 0.5 ps, and ``make
handoff-bad`` failed all seven of its faulty cases on each.

The first views run of ``mcdi_meco`` was started without
``FLOW_CONFIG=mcdi_meco``. Its stage inputs then differed, so it laid the
revision out again with ``mcdi_spare``'s settings, after that revision's
sign-off had ended. The read-back found nine faults and the views failed.
``make meco-layout`` then made the layout again with its own settings, in
100 s. Its DEF equals the one that sign-off had read (the report's input hash
``ee671f2b...``), and its views read back within 0.5 ps.

At commit ``007618f``, the last that touches a makefile or a script of this
run, ``make gds`` of the five configurations, ``meco-layout``,
``compact-eco-layout`` and ``eco-gds`` ran no stage in this clone. That commit
renames the work folders of ``mcdi_compact_eco``'s equivalence targets, which
belong to the ECO flow that runs at ``79452fb``; those targets were not run.

``mcdi_compact``'s reserve
--------------------------

The route stage's log gives the global route 120 gcell edges over the reduced
capacity before its hold repair and 143 after it. That repair found 356 ends
under 0 ns (worst -0.051 ns, total -1.12 ns) and inserted 2,952 hold buffers
to bring every end to its 30 ps margin. A probe in a copy of the tree stage
(not kept) found 224 scan inputs and 6 data inputs under the tree stage's
50 ps margin before its own hold repair. So most hold cells come at the route
stage, on global-route wires, and they add about a sixth of the edges over;
the rest is there before them. Nothing was changed.
