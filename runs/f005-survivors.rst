f005: module checks of the mutant survivors
===========================================

Seven mutants of the released RTL survive sign-off's mutant check in every
released revision (``runs/f001-function-checks.rst``,
``runs/f003-bench-1.2.1.rst``). Survivor 91 was proved equivalent by a miter of
the interpolator in ``runs/f003-bench-1.2.1.rst``. The other six (5, 18, 29,
97, 102 and 109) rested on argument alone. This run gives five of them a
check of our own that catches them, outside the locked bench, and leaves 29
listed. The RTL and the bench did not change.

Each of the five changes what its module does at its own ports, so a
testbench of that module catches it. At the block's ports they still change
nothing that the bench can see, as argued before, so sign-off's mutant check,
which runs only the bench, still counts them as survivors.

Checks
------

Three testbenches in ``tests/survivors`` run in the four-state simulator, each
with a model or a rule of its own and a ``CHECK PASS`` line only when every
compare held:

.. list-table::
   :header-rows: 1

   * - testbench
     - what it drives and checks
   * - ``candgen_tb``
     - six fields of 3 to 12 by 2 or 3 blocks through the candidate
       generator, with vectors at the window's ends and buffer releases 0 to
       40 cycles after each load. No load may start in a region buffer that
       the search has not released, and the slot of every window read must be
       known and inside the block's own row.
   * - ``region_tb``
     - both region buffers filled half by half in random order, then single
       halves overwritten. Every lane reads back every line at every pixel
       offset and is compared with a model of the buffers.
   * - ``lane_tb``
     - 2,000 slots with limits within two pixels of the candidate, while the
       limit inputs take random values after the capture. The costs must be
       the model's sums, or 0xFFFF when the captured candidate is invalid.

Each survivor's copy is the RTL with a patch in ``tests/survivors``, which
``make survivor-checks-bad`` applies to a copy of ``rtl/`` in the build folder.
Survivor 18's mutant sits in the even slot of ``u_prev_addr`` alone, so its
patch gives that instance its own module. Survivor 5 is element 1 of
``buf_busy`` in the source, as ``runs/f001-function-checks.rst`` found.

Results
-------

``make PIN_CPUS=8-10 THREADS=3 ci-survivors`` (``survivor-checks`` and
``survivor-checks-bad``) passed in 1.05 s::

    candgen_tb: 6 fields, 576 loads, 6912 window reads, 5384 cycles with a load held back by a buffer
    region_tb: 224 line-half loads, 11520 lane rows compared
    lane_tb: 697 valid and 1303 invalid slots scored
    survivor5_buf_busy: candgen_tb: CHECK FAIL at 855.0 ns: load into region buffer 1 before its release (block 0, load 5)
    survivor18_even_unclamped: candgen_tb: CHECK FAIL at 3185.0 ns: window read outside row 0 (width 7, block 2): slots 07 06 00 00
    survivor97_last_slot: candgen_tb: CHECK FAIL at 3185.0 ns: window read outside row 0 (width 7, block 2): slots xx 06 00 00
    survivor102_line_enable: region_tb: CHECK FAIL at 596.0 ns: buffer 0 line 5, lane 1 n-1 row at pixel 1: got 73343f278f367181, expected b8343f278f367181
    survivor109_slot_capture: lane_tb: CHECK FAIL at 386.0 ns: candidate 020b with limits x 12 y 0 (invalid): costs 16b8 1674, expected ffff ffff
    5 survivor copies, each failed by its testbench as expected

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - method
     - result
   * - 5
     - candgen ``buf_busy`` element 1 stuck at 0
     - ``candgen_tb``
     - RTL passes, copy fails: a load into buffer 1 before its release
   * - 18
     - win_addr ``group[4:0] > room_right`` stuck at 0, even slot of
       ``u_prev_addr``
     - ``candgen_tb``
     - RTL passes, copy fails: an n-1 read at slot 7 in a row of width 7
   * - 29
     - interp ``!cur_tag_d2`` stuck at 1 in ``tags_empty``
     - stream miter, buffer check
     - not settled: the miter gave no result, see below
   * - 97
     - candgen ``state == PREP`` stuck at 0 for ``last_slot``
     - ``candgen_tb``
     - RTL passes, copy fails: ``last_slot`` is never written, so the clamped
       read's slot is unknown
   * - 102
     - region buffer 0 line 5 half 1 enable without its line compare
     - ``region_tb``
     - RTL passes, copy fails: line 5 of buffer 0 holds another line's half 1
   * - 109
     - lane 0 ``slot_capture`` inverted for ``block_limit_y``
     - ``lane_tb``
     - RTL passes, copy fails: an invalid candidate gets a cost

Every run took about 0.1 s. The simulator is stopped after 20 s a run, and a
time-out fails the check, so ``ci-survivors`` stays under 3 minutes in the
worst case. ``make ci`` now ends with it.

Survivor 29
-----------

With the mutation, a load may end while the last field n word is still in
the second stage of its tag pipeline, so the interpolator starts sending one
cycle earlier. That word lands in ``cur_lines`` at the same edge, so we expect
the pixel values to be the same and only their timing to move. The
specification does not fix when a pixel pair leaves, so no check of the block
can catch the copy without a latency rule of its own. Its copy passed all 12
runs of ``runs/f003-bench-1.2.1.rst`` at both periods.

We tried to settle it with a stream miter in ``tests/formal/interp_survivor29``.
The released interpolator and the survivor's copy (the RTL with ``!cur_tag_d2``
replaced by ``1'b1``, made by ``make interp-survivor29-copies``) run side by
side from one reset and compare their pixel pairs in transfer order, not cycle
by cycle:

.. list-table::
   :header-rows: 1

   * - part
     - model
   * - memories
     - six fixed memories of arbitrary content (solver arrays), one for each
       window bank, field n and field n-2. Each copy reads them through its
       own addresses. Window and field n words arrive two cycles after the
       read (macro, then the search's data register), n-2 words one cycle
       after. Outside a read's slot the data is free and differs per copy.
   * - environment
     - one label stream for both copies, each with its own port-busy and
       ``out_ready`` inputs. The field settings are held for the run, there
       is no start after reset, and no label comes while either queue holds
       four.
   * - rules
     - for a free transfer number (``watch``), the pixel pair of that transfer
       must be the same in both copies, and whenever both copies are idle with
       empty queues and drained stages they must have made the same number of
       transfers.

The released copy cannot make its first transfer before cycle 29 (label at
cycle 1, 20 field n reads from cycle 3, three cycles of tags, two output
stages), so BMC steps up to 29 compare nothing. The first step with a compare
is 30, and only the run with fixed handshakes got through it. Each task of
``interp_survivor29.sby`` was run with ``sby -f interp_survivor29.sby <task>``
in the copies' folder, on one CPU:

.. list-table::
   :header-rows: 1

   * - task
     - what it checks
     - result
   * - ``stream`` (``make formal-interp-survivor29``, depth 40)
     - the rules above, BMC
     - steps 0 to 29 passed in 2 min 41 s. Step 30 was still open after
       44 min and was stopped.
   * - ``flow``
     - the same with the ports never busy and ``out_ready`` held high
     - steps 0 to 30 passed in 13 min 28 s, so the first pixel pair of the
       first block is the same in both copies. Step 31 was still open after
       17 min and was stopped.
   * - ``stages``
     - the 11 pixels and the label loaded into the first output stage, ahead
       of the arithmetic, instead of the pixel pairs
     - steps 0 to 28 passed in 5 min 49 s. Step 29, its first compare, was
       still open after 11 min and was stopped.
   * - ``prove``
     - the rules above, k-induction to depth 20
     - counterexamples to induction at every length from 1 to 15 in 9 min,
       then stopped. The two copies drift apart in time, and we found no
       invariant that ties their states together.
   * - ``fault`` (``make formal-interp-survivor29-bad``)
     - the survivor's copy with its interpolated pixel inverted
     - fails at step 30 in 2 min 53 s, as it must

So the miter is in place and sees a wrong pixel, but for the survivor it
proved one pixel pair, with fixed handshakes. In that first block the survivor's
copy already sends a cycle early, so the compare does cover the mutation's
effect, but for one pair of one block in 30 cycles. Every later pair and block
is unchecked. The check without the pixel arithmetic (``stages``) was no
faster, which suggests that the time goes into relating the two copies' array
reads at different cycles rather than into the arithmetic.

What we could prove is the step of the argument that the mutation touches. A
second check (``frozen.sby``, ``make formal-interp-frozen``) holds the
released interpolator and the survivor's copy with free inputs and proves by
k-induction that no read of a copy is in flight (``*_read``, ``*_tag_d1``
and ``*_tag_d2`` of all three ports) in any cycle in which that copy is in
``SEND``. So every buffer write of a load lands before the first pixel is
selected, in both copies, and nothing is written while a block is sent. The
proof takes about 1 s. Its bad case is a copy that also drops ``!cur_tag_d1``,
which fails at step 25 (``make formal-interp-frozen-bad``). Both run in
``ci-survivors``, which now takes about 5 s::

    SBY  4:23:44 [frozen_frozen] DONE (PASS, rc=0)
    SBY  4:23:45 [frozen_fault] engine_0: ##   0:00:00  Assert failed in interp_frozen: frozen.sv:84.9-84.35 (_witness_.check_1051)
    SBY  4:23:46 [frozen_fault] DONE (FAIL, rc=2)

That the same words are read and written to the same slots in both copies,
and that the pixel stages depend only on the buffers and the block settings,
is still argument from the source, which the mutation does not touch. The
survivor stays listed.

Not checked
-----------

* The checks catch the copies at module ports. No block-level test or proof
  shows that survivors 5, 18, 97, 102 and 109 change a block output, and the
  arguments of ``runs/f003-bench-1.2.1.rst`` say they do not.
* The testbenches read ``rtl/mcdi_power_pkg.sv``, with the clock gates off.
  ``mcdi_lp``'s survivors 4, 19 and 100 are the same mutations, but the checks
  were not run with its package.
* The stream miter of survivor 29 compared one pixel pair, with fixed
  handshakes, and none with free ones. ``make formal-interp-survivor29``
  (depth 40) fails by its 30 min time-out until a faster engine or a tighter
  model gets through. It was not run through make, since its ``stream`` task
  stayed at step 30 for 44 min when run directly.
* Sign-off's mutant check was not run again, since the bench did not change.
