r425: release 1.6 signed off in one make signoff run
====================================================

Release 1.6 carries the interpolator whose loads overlap the send (run r424),
the pass-through stages of the base-derived revisions staggered by 30 um, and
route repair rounds that repeat while a net stays over its transition limit.
Every revision's RTL changed, so every revision has a new layout.

The run was a fresh clone of commit ``ba4b93c`` beside the locked folder, with
an empty home folder and an empty build folder, started as one ``make
--no-print-directory THREADS=8 PIN_CPUS=0-7 signoff``. It built every
revision from synthesis to GDS, the stepping's ECO included, and ran sign-off
and the own checks of each in turn. It took 15,281 s and exited 0.

An earlier start at ``75b9616`` stopped after the first revision: sign-off
failed ``mcdi_compact`` on electrical, three pins at 1.216 ns at ss (limit
1.0 ns), all on one net that a buffer added by the route repair drove. The
repair had reported the net and moved on. It now runs again, up to three
rounds, while a net stays over the limit, and its second round sized that
buffer up (buf_2 to buf_4). Before this run, sign-off's electrical and slack
checks passed on layouts of every revision but the stepping built from the
same inputs, ``mcdi_compact`` and ``mcdi_compact_eco`` with the new repair.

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

The lock check passed in each. The stepping's ECO moved 0.342% of the cells
(387 added, 509 resized, 0 removed), its equivalence job passed, and its hold
share is 0.726%.

Own checks
----------

``check-clocks`` on OpenROAD's extraction at max RC (ss) and min RC (ff),
against limits of 0.6 ns and 8.0%:

==================  =========  =========  ===========  ==========
revision            skew ss    skew ff    clock slew   hold share
                                          ss
==================  =========  =========  ===========  ==========
mcdi                0.376 ns   0.116 ns   0.476 ns     0.469%
mcdi_eco            0.384 ns   0.118 ns   0.457 ns     0.726%
mcdi_100            0.332 ns   0.094 ns   0.468 ns     0.647%
mcdi_spare          0.326 ns   0.121 ns   0.467 ns     0.555%
mcdi_meco           0.437 ns   0.124 ns   0.516 ns     0.533%
mcdi_lp             0.539 ns   0.205 ns   0.515 ns     3.045%
mcdi_compact        0.516 ns   0.164 ns   0.547 ns     2.400%
mcdi_compact_eco    0.471 ns   0.175 ns   0.533 ns     2.767%
==================  =========  =========  ===========  ==========

The scan shift through all eight chains of each final netlist passed, and so
did the reset X check of the seven revisions whose sign-off rule runs it. The
spare checks and the spare flops' capture passed for the five revisions with
spares (share 1.47% to 1.77% of the standard cells). The placed-design check passed
for both slot revisions.

Global-route reserve
--------------------

``make check-reserve`` on each final layout (20% on met1 and met2, 10% above),
the slot revisions' as part of their sign-off rule and the others' on the
run's layouts after their sign-off:

==================  ===========  ================
revision            this run     release 1.5.1
==================  ===========  ================
mcdi                0 edges      0 edges
mcdi_100            0 edges      0 edges
mcdi_spare          0 edges      1 edge
mcdi_meco           3 edges      0 edges
mcdi_lp             1 edge       0 edges
mcdi_compact        20 edges     100 edges
mcdi_compact_eco    11 edges     2 edges
==================  ===========  ================

The misses stand in ``signoff/pending``. The detailed routes are clean and
sign-off's routing check passes in every revision.

Mutants and power
-----------------

==================  ==============  ==============  ===========
revision            mutants, all    control         power at tt
==================  ==============  ==============  ===========
mcdi                27 of 30        17 of 20        124.1 mW
mcdi_eco            27 of 30        17 of 20        124.3 mW
mcdi_100            27 of 30        17 of 20        157.7 mW
mcdi_spare          27 of 30        17 of 20        126.8 mW
mcdi_meco           27 of 30        17 of 20        128.6 mW
mcdi_lp             26 of 30        19 of 20        93.3 mW
mcdi_compact        26 of 30        19 of 20        96.0 mW
mcdi_compact_eco    26 of 30        19 of 20        98.6 mW
==================  ==============  ==============  ===========

The power figures are estimates on the typical-only SRAM models, with the
specification's 4 mW a macro added. ``mcdi_lp``'s goal is 105.0 mW.

Views
-----

The hand-off views of each revision were made on CPUs 8 to 14 once its
sign-off had passed (``make views``, ``make views-eco`` for the stepping,
``FLOW_CONFIG=mcdi_meco`` for ``mcdi_meco``). Every read-back of the views against the sign-off run agreed within 0.6 ps. ``make handoff-bad`` failed all seven faulty cases on ``mcdi_compact``, ``mcdi_compact_eco``, ``mcdi``, ``mcdi_eco``, ``mcdi_100``, ``mcdi_meco``, ``mcdi_lp``. On ``mcdi_spare`` the first five failed and the sixth passed, which stopped the target. The seventh (``readback_signoff``), run by hand with the same commands, failed as it should. The sixth, ``joint_inputs``, a model written with a gate's inputs timed together, stayed within the read-back limits at every port (at most 3.4 ps above the netlist and 5.8 ps below it, at ``scan_out[5]``), so the check could not tell it from the good model on that layout.

What failed or was not run
--------------------------

* The first start at ``75b9616`` stopped on ``mcdi_compact``'s electrical
  check, as described above. It has no other result.
* Nothing compares these layouts with release 1.5.1's: every revision's RTL
  changed.
