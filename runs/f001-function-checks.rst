f001: testbench, coverage and mutants
=====================================

Sign-off's function checks on the RTL that later froze, first with the
testbench as written from the specification, then with the tests that the
mutant check asked for.

The first run (``--only lock,design,bench,mutants,coverage``) passed the bench,
at 109 core cycles a block, and coverage (100% of lines, 99.8% of branches), and
failed the mutant bar over all modules by one mutant::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Control logic was within its bar (15 of 20 against 14). Five survivors over all
modules were studied. Two changed outputs that the specification fixes, and got
tests:

* The fabric's copy of the core reset inverted to the raw pin. The specification
  now says that the fabric sees the core in reset until the second fab_clk edge
  after core_rst_n rises. Run ``test=start`` releases the core reset half a
  fab_clk period from an edge and checks that a START ending at the first or
  second edge is refused and one ending at the third is taken.
* The interpolator's ring release point off by two groups. Run ``test=stalls``
  now holds a field moving 60 pixels with the pixel sink stopped in every block
  while the fetch stays valid, so the filler runs up to the release point and
  an early release corrupts interpolated pixels.

A third test (``test=fields``) draws scenes until a block's label depends on its
left neighbour, which catches a control survivor in the checker. After these
changes the mutant check caught 27 of 30 over all modules and 16 of 20 in
control logic, and every run still passed.

Survivors that stay, each read against the RTL and argued to change nothing
that the specification defines. None was proved so by a tool.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - candgen ``buf_busy[0]`` stuck at 0
     - a region load into buffer 1 can start only four cycles early here, and it
       would need six to change a slot's setting
   * - win_addr ``group[4:0] > room_right`` stuck at 0
     - words beyond a row's right end feed only invalid candidates, whose cost is
       forced to 0xFFFF
   * - interp ``!cur_tag_d2`` stuck at 1
     - the block may start one cycle earlier; only the timing of pixel pairs
       changes, which the specification leaves free
   * - interp ``state == LOAD`` stuck at 1 (control)
     - the extra field n-2 reads while idle are overwritten by the block's own
       reads
   * - candgen ``state == PREP`` stuck at 0 (control)
     - ``last_slot`` only sets the right-end clamp, which affects invalid
       candidates alone
   * - region line 5 half 1 enable stuck at 1 (control)
     - that half is written last in every load and no buffer is read while it
       loads
   * - lane ``slot_capture`` inverted (control)
     - the vertical limit only changes between rows, and a row's first region
       is never ready straight after the last one of the row before

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 25 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 16 of 20
   * - lines and branches covered
     - 100% and 99.8%
     - 100% and 99.8% (whole run r104)
   * - block cycles, run ``test=workload``
     - 109
     - 109
