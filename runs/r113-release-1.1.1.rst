r113-release-1.1.1: make signoff and the hand-off views of all three revisions with the mended testbench
=========================================================================================================

``make signoff``, then ``make views views-eco``, then ``make views CONFIG=mcdi_100``
ran one after the other in a fresh clone of commit ``34a6b63`` placed beside the
locked folder, with an empty home folder, an empty build folder and 8 threads on
CPUs 0-7 (``PIN_CPUS=0-7``, ``THREADS=8``). It is the record of release 1.1.1.
The three commands took 5,011 s, 489 s and 279 s, and each exited 0. CI
(``.ci/run``, empty home folder) passed on ``34a6b63`` in 12 min 38 s.

Verdicts
--------

::

    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check ran and passed in all three (``2 of 2``, ``1 of 1`` and ``2 of
2``). ``tb/pending`` and ``signoff/pending`` are empty, so nothing was open.
The own checks passed on all three layouts: clock skew, clock-net transition
and hold share (``check-clocks``), the ECO's moved, removed and added cells
(``check-eco``), the scan shift through all 8 chains of each final netlist, and
the read-back of every hand-off view. ``--record`` wrote the figures of all three
to ``runs/signoff.csv``, which came out unchanged, since no stage's inputs
changed since r112 and the bench's activity at 13.333 ns is the same.

What changed since r112
-----------------------

Only the testbench and its bad inputs (``9dacb34``, ``34a6b63``). The diff of
``tb/mcdi_tb.sv`` against release 1.0's bench (``fcfec99``) adds 120 lines and
changes 19, and was read line by line:

* ``set_core_reset``, ``set_fab_reset`` and ``set_test_mode`` replace the 14
  direct assignments of the test sequences. Each waits 0.25 ns while the time is
  a check instant of either domain (``clear_of_checks``).
* The fabric reset is released 0.5 ns after a fab_clk edge by a process of its
  own, ahead of the fabric check at 1 ns, in place of the release inside the
  check's own step. That process marks the edge as one in reset, so the check's
  reference is built as before, and the three waits for the release end in the
  same time step as before.
* Both checks record their time step. A reset or test_mode edge in the step of a
  check fails the run with ``bench: ... changed in the time step of a check`` or
  ``bench: ... check in the time step of a ... edge``, whichever comes first, and
  a step that holds both domains' checks fails with its own ``bench:`` message.
* The run prints how many stimulus edges were moved.
* ``now_ps`` reads ``$realtime`` through a variable, because Verilator rounded
  ``$realtime * 1000.0`` to whole nanoseconds inside the expression. The first
  build compared whole nanoseconds and failed every run on the coincidence
  message, which is how that was found.

No check was removed, moved or changed in its condition, and no run was
removed, shortened or reseeded.

Bench figures before and after
------------------------------

Verilator, developer build, all 12 runs of ``tb/runs.txt``, release 1.0's bench
against this one:

==========================  ===================  ===================
period                      release 1.0's bench  this bench
==========================  ===================  ===================
13.333 ns                   12 of 12             12 of 12, 0 edges moved
10.0 ns                     10 of 12             12 of 12, 14 edges moved
==========================  ===================  ===================

At 13.333 ns every run printed the same counts of fields, pixel pairs, vector
words, beats, AHB transfers, pass-through beats and STATUS bits as before.
At 10.0 ns the counts changed only in ``test=resets`` seed 8, where 3 edges
moved and the run went on differently from the first of them (60 fields checked,
where the failing run had 61). Seed 11 moved 9 edges, ``test=fields`` seed 1 and
``test=workload`` one each, with the same counts as before. Release 1.0's bench
failed seed 8 at 318,919.1 and 341,209.1 ns and seed 11 at 330,749.1 ns, each
1 ns after a core_clk edge.

``make bench-cases`` (``tests/cases/bench_cases.txt``) ran in CI and passed: 7
faulty copies, each of whose runs failed with its message:

.. list-table::
   :header-rows: 1

   * - copy
     - runs and periods
     - first message
   * - fetch_ready cleared one core_clk edge late
     - ``test=resets`` seeds 8 and 11, at 10.0 and 13.333 ns
     - ``core outputs not idle in reset: fetch_ready 1``
   * - pix_valid cleared one core_clk edge late
     - the same four
     - ``core outputs not idle in reset: fetch_ready 0 pix_valid 1``
   * - the bench without the move
     - ``test=resets`` seed 8, at 10.0 ns
     - ``bench: core_rst_n changed in the time step of a check`` (8,899.1 ns)
   * - the four earlier patches
     - ``test=reset_edge`` and ``test=ahb``, at 13.333 ns
     - as in ``runs/f001-function-checks.rst``

Sign-off's figures that moved with the bench
--------------------------------------------

The speed grade's bench, coverage, mutant and gate-level checks were judged for
the first time:

=======================================  ==============  ==============  ==============
figure                                   mcdi            mcdi_eco        mcdi_100
=======================================  ==============  ==============  ==============
bench runs, gate-level runs              12/12, 24/24    12/12, 24/24    12/12, 24/24
coverage, lines and branches             100%, 99.8%     100%, 99.8%     100%, 99.8%
mutants caught, all and in control       27/30, 16/20    27/30, 16/20    26/30, 16/20
=======================================  ==============  ==============  ==============

At 10.0 ns one more mutant survives than at 13.333 ns: survivor 1,
``block_row[1]`` stuck at 1 in ``block_row != 7'd0`` (``rtl/mcdi_checker.sv``
line 103, the checker's ``pending_has_upper``). The bar is 85%, met with
86.7%. The mutant is not yet argued or caught by a better test; it is listed
in the README.

Every other figure equals r112's (``runs/r112-release-1.1.rst``): setup +1.014,
+1.012 and +0.309 ns, hold +0.103, +0.103 and +0.071 ns, power 123.6, 123.6 and
160.5 mW, the ECO's 348 added, 106 resized and 38 moved cells. The hand-off
read-back gave the same slacks as r112 at every mode and corner, and the model
check the same bounds (at most 3.7 ps above the netlist, at most 77.9 ps below
it at ``fetch_tag[0]`` hold, ss). The base's synthesized netlist, placed DEF and
routed DEF are equal byte for byte to those of a developer build made with the
spare revision's flow scripts (``runs/r201-spare-signoff.rst``), which leave the
base's stages as they were.

Not checked
-----------

* The four-state run (``make bench-four-state``) ran only at 13.333 ns, in CI.
* Survivor 1 of the speed grade's mutants was not looked into.
