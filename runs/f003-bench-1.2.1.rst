f003: testbench of release 1.2.1
================================

The next release holds the bench and the model fixed, so this run made the
bench changes that were still wanted: the survivor of the speed grade's mutant
check, the twelve-run limit of ``mcdi_meco``'s sign-off, and a look at the
seven older survivors. The RTL, constraints, flow and design files of the
released revisions did not change.

The first-row survivor
----------------------

At 10.0 ns one more mutant survived than at 13.333 ns (run r113):
``block_row[1]`` stuck at 1 in ``block_row != 7'd0``, the checker's
``pending_has_upper`` (``rtl/mcdi_checker.sv`` line 103). We put it by hand
into a copy of the RTL. It makes every first-row block take an upper
neighbour, and the winners it then reads are those the vector memories hold at
``{1, column}``, which are the last odd row's of the field before. A first-row
block whose own winners disagree and whose vote that stored pair tips gets
another label, so the pixel outputs do change. The old bench failed this copy
in ``test=fields`` seeds 1 and 10 and ``test=stalls`` seed 6 at 13.333 ns, and
passed all 12 runs at 10.0 ns. Its scenes are drawn from a random stream that
the per-cycle stall draws also consume, so the fields at 10.0 ns differed and
none of them happened to hold such a block.

``test=fields`` now ends with one more field of 6 by 4 blocks after a field of
the same size. It is redrawn, as the left-neighbour scenes before it are, until
the model says that some first-row label would change if the stored pair
counted as its upper neighbour (``upper_sensitive_job``). The label rules of
the bench's helpers now sit in one function (``label_from``). The copy now
fails both ``fields`` seeds at both periods, at 10.0 ns in the new field::

    field 15: 1 first-row labels hang on a false upper neighbour (attempt 2)
    BENCH FAIL at 653729.100 ns: pixel pair 64 (x 16, y 0): expected e775 source 1, got e7db source 2; field 15 block (0, 2) label 1 ...

The copy is kept as a faulty case (``tests/cases/bench_first_row_upper.patch``),
so ``make bench-cases`` fails if a later change loses the scene.

mcdi_meco within twelve runs
----------------------------

The released bench has twelve runs, which is all that sign-off takes, and
``design_meco.json`` had left out ``test=resets`` seed 11 to make room for
``test=meco_rule``. The patched bench now runs the new scenes after the
released ``test=stalls`` seed 7 when the run line carries ``+meco_rule``, so the
copy's ``tb/runs.txt`` and design file list exactly the 12 released runs with
that one extended. The stalls part of the run is unchanged (9 fields and 5,152
pixel pairs, as in the released bench), and the four fields of the new scenes
follow. Their trial runs of the model now take the core's own first-field flag,
which after the stalls part is 0. The run printed::

    meco_rule scenes after test stalls
    64 blocks with agreeing winners and one cost above the limit: 33 covered, 31 uncovered, 32 with F != B

against the 20 that the run requires. ``scripts/copy_design.py`` now fails
unless the copy's design file lists the same runs as its ``tb/runs.txt``, at
most twelve, with each released run carried by exactly one of them. It failed
the old patches (``design.json runs differ from tb/runs.txt``) and a copy that
dropped seed 11 from both lists (``released run '+test=resets +seed=11' is not
carried by exactly one run``). ``make meco-bench-bad`` now also requires that
the released RTL fails only inside the new scenes, after the stalls part has
passed::

    BENCH FAIL at 686991.781 ns: pixel pair 0 (x 0, y 0): expected 7777 source 1, got 7777 source 0; field 10 block (0, 0) label 1 ...
    the released RTL failed the meco_rule scenes, as expected

With a patched bench that does not print the line that opens the new scenes,
the same target failed with ``the run failed before the meco_rule scenes``.

Note that ``design_meco.json`` is an input of ``mcdi_meco``'s synthesis record,
so ``make meco`` will synthesize the patched RTL again. The RTL is unchanged,
but we did not rebuild the revision.

Other bench changes
-------------------

* ``tb/run_verilator.sh`` stops before building when ``tb/runs.txt`` and the
  runs of ``design.json`` differ, because sign-off runs the one and the make
  targets the other. It failed a copy without seed 11 in ``tb/runs.txt``. The
  four-state runner (``tools/run_sim.sh``) has the same check, and failed the
  same copy.
* CI runs the speed grade's bench in the four-state simulator at 10.0 ns as
  well, which checks the RTL's assertions at 100 MHz. It passed 12 of 12 in
  8.5 s on 4 threads (``BENCH_PERIOD_NS=10.0 make CONFIG=mcdi_100
  bench-four-state``), so CI's time barely moves.

The earlier survivors
---------------------

We put each of the seven survivors of ``runs/f001-function-checks.rst`` by hand
into a copy of the RTL, as sign-off describes it, and ran the final bench's 12
runs at 13.333 and at 10.0 ns. None failed a run. Each keeps its argument.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port shows it
   * - 5, candgen ``buf_busy`` element 1 stuck at 0 (sign-off's
       ``buf_busy[0]``)
     - a region load into buffer 1 can start only four cycles early here, and
       it would need six to change a slot's setting. Loads take 12 cycles and
       a predictor is scored in 16 without a stall
   * - 18, win_addr ``group[4:0] > room_right`` stuck at 0 (previous field,
       even word)
     - words beyond a row's right end feed only invalid candidates, whose cost
       is forced to 0xFFFF
   * - 29, interp ``!cur_tag_d2`` stuck at 1
     - the block may start sending one cycle earlier. Only the timing of pixel
       pairs changes, which the specification leaves free, so no bench can
       fail it without a rule the specification does not make
   * - 91, interp ``state == LOAD`` stuck at 1 in ``old_issue`` (control)
     - ``old_count`` counts only in LOAD, so the extra field n-2 reads happen
       only between a reset or START and the first block, and land in
       ``old_lines`` ahead of that block's own reads of the same words (proved
       below)
   * - 97, candgen ``state == PREP`` stuck at 0 for ``last_slot`` (control)
     - ``last_slot`` only sets the right-end clamp, which affects invalid
       candidates alone
   * - 102, region buffer 0 line 5 half 1 enable without its line compare
       (control)
     - that half is written by every half-1 load of buffer 0, but line 5 is
       written last in every load and no buffer is read while it loads
   * - 109, lane 0 ``slot_capture`` inverted for ``block_limit_y`` (control)
     - the vertical limit only changes between rows, and a row's first region
       is never ready straight after the last one of the row before

Survivor 91 is the one whose reasoning stays inside one module, so we proved
it with SymbiYosys. ``old_issue`` reaches only the n-2 read port, the read tags
and index pipeline, the writes into ``old_lines``, and ``tags_empty``, which
gates the end of a load. The pixel stages read ``old_lines`` only while a block
is sent. The check is a miter of the interpolator and its mutated copy, both
reset in the first cycle from a start of zeros, with every input shared, the
n-2 read data included. The copies add two observation ports (``state`` and
``old_lines``) and the miter asserts::

    assert (state_seen[0] == state_seen[1]);
    if (state_seen[0] == 2'd2) assert (old_lines_seen[0] == old_lines_seen[1]);
    if (old_read[0] && old_read[1]) assert (old_addr[0] == old_addr[1]);

The third assertion is what makes the shared read data stand for one memory
that both copies read, since the mutant's extra reads go to the read port
alone. ABC's PDR proved all three (``DONE (PASS, rc=0)``, 18 minutes on one
CPU, script ``prep; memory_map; techmap; setundef -undriven -init -zero;
setundef -zero``). With equal states and equal lines while a block is sent,
every other register of the interpolator sees the same inputs in both copies,
so only the read port's pins differ, and only while no block is loading. The
same miter with the low half of line 4 written into line 0 in the mutated copy
failed the second assertion at step 27 (bounded check, depth 30). A first
miter that compared every output directly found its bad case (``drained``
also made to depend on ``old_read``) at step 2, but did not finish the proof in
25 minutes.

The other six rest on how the search, the lanes and the interpolator work
together (load order, ring slots, invalid candidates), which a module-level
proof cannot see without restating the rest of the core. Sign-off's own proof
on the whole block left them undecided.

Sign-off's function checks
--------------------------

With the bench of ``1cc02be`` (``tb/mcdi_tb.sv`` has not changed since) and,
for ``mcdi_meco``, the patches of ``f0862a9``, each ``--only`` run in its own
folder under ``build/signoff/`` (``h1-mcdi``, ``h1-mcdi_100`` and ``h1-meco``):

=========================  ===================  ===================  ===================
figure                     mcdi (13.333 ns)     mcdi_100 (10.0 ns)   mcdi_meco
=========================  ===================  ===================  ===================
bench runs                 12 of 12             12 of 12             12 of 12
lines                      1154 of 1154 (100%)  1154 of 1154 (100%)  1155 of 1155 (100%)
branches                   473 of 474           473 of 474           473 of 474
mutants, all modules       27 of 30             27 of 30             27 of 30
mutants, control           16 of 20             16 of 20             16 of 20
=========================  ===================  ===================  ===================

The uncovered branch is ``rtl/mcdi_checker.sv:131 (cond_then)`` in every run.
The mutant lines were::

    mcdi      all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    mcdi      control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    mcdi_100  all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    mcdi_100  control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    mcdi_meco all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    mcdi_meco control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The survivors are 5, 18, 29, 91, 97, 102 and 109 in each. Mutant 1, the
first-row survivor, was caught by ``test=stalls`` seed 6 at 13.333 ns and by
``test=fields`` seed 10 at 10.0 ns. ``mcdi_meco``'s run of
``lock,design,bench,coverage,mutants`` (with ``-D build_dir=build/mcdi_meco -D
start_dir=build/mcdi_spare``, after ``make meco-source``) needed no layout
file. Its lock check passed, its design check counted 12 runs (at most 12),
and its extra line is the checker's new compare.

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.2's bench)
     - after
   * - mutants caught at 13.333 ns, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - mutants caught at 10.0 ns, all and control
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - runs in ``mcdi_meco``'s sign-off
     - 12 of its bench's 13 (``test=resets`` seed 11 left out)
     - all 12, ``test=stalls`` seed 7 extended
   * - blocks with agreeing winners and one cost over the limit
     - 53 (``test=meco_rule`` seed 12)
     - 64 (after ``test=stalls`` seed 7)
   * - four-state bench in CI
     - 13.333 ns
     - 13.333 and 10.0 ns
   * - faulty bench copies in ``make bench-cases``
     - 7
     - 8

End checks
----------

All on CPUs 8-11 with ``PIN_CPUS=8-11 THREADS=4``, after ``make place`` had
built the placed netlist that the scan shift reads:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make ci-checks``
     - passed in 7 min 16 s, and in 5 min 53 s at ``611a81b``: four-state
       bench 12 of 12 at 13.333 ns,
       ``8 faulty copies, 0 not caught as expected``, reset X check and its
       bad copy, scan shift through 8 chains and the cut chain 3, the worst-path
       reader's bad report
   * - ``make ci-meco``
     - passed in 49 s, and in 2 min 47 s at ``611a81b``: sign-off's lock,
       design and bench on the patched copy,
       12 of 12 runs of ``make meco-bench``, ``make meco-bench-bad`` failing as
       required
   * - ``make ci-grade``
     - passed in 2 min 59 s: sign-off's design and bench at 10.0 ns, the new
       four-state bench at 10.0 ns (12 of 12), the speed grade's flow through
       placement, the placed-design check, equivalence and the early sign-off
   * - ``make bench-four-state``, ``make meco-four-state``
     - 12 of 12 each, in 10 and 11 s; the copy's run printed the same 64
       blocks as Verilator
   * - hand-made survivor copies, 12 runs at 13.333 and 10.0 ns each
     - the seven older survivors pass every run; the first-row copy fails
       ``fields`` seeds 1 and 10 at both periods

The new faulty copy failed with::

    ok   bench_first_row_upper: test=fields,seed=1 at 10.0 ns: BENCH FAIL at 653729.100 ns: pixel pair 64 (x 16, y 0): ...
    ok   bench_first_row_upper: test=fields,seed=10 at 13.333 ns: BENCH FAIL at 756715.267 ns: pixel pair 32 (x 8, y 0): ...

Not checked
-----------

* ``mcdi_meco``'s synthesis and ECO were not run again after its design file
  changed, and gate-level simulation of any revision was not run.
* Six of the seven survivors have no tool proof. Survivor 29 is argued to move
  pixel pairs by a cycle, so a proof of equal outputs would not hold for it,
  but we did not show that move with a tool.
* The whole of ``make ci`` (``.ci/run``) was not run, only the parts in the
  table above.
* The miters of survivor 91 stay in the build folder and are not part of the
  repository.
