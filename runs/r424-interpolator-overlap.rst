r424: interpolator loads overlapping the send
============================================

The interpolator used to load a block's buffers and only then send its 32
pixel pairs, so a block took 57 cycles with the search idle and up to 69 while
it ran (run r418), short of one pixel pair a cycle. It now keeps its buffers by
line. Line k holds window row k, field n line k and field n-2 line k, and
output row r reads lines r and r+1. Each read port walks a block line by line
and reads a line once the block before has sent the rows that read it. A line
is full from the edge that writes its last read to the end of the last row
that reads it, and a row is sent once its two lines are full. The popped
block's settings and the sent block's settings are separate registers, and
the word order of a window read travels with the read.

Function
--------

All 12 runs of ``tb/runs.txt`` pass in the four-state simulator with the RTL's
assertions (``tools/run_sim.sh``). The first version released line 4 at the
end of output row 0 (a two-bit compare of a three-bit line number), and the
liveness assertion and the testbench's watchdog both stopped ``test=edges``,
``test=stalls`` and ``test=resets`` on it.

Sign-off's function checks (``make ci-function``: lock, design, bench,
coverage and mutants) pass for ``mcdi`` and ``mcdi_lp``:

============  ======================  ======================  ====================
revision      mutants, all            mutants, control        survivors
============  ======================  ======================  ====================
mcdi, r421    26 of 30 (86.7%)        16 of 20 (80%)          5, 18, 21, 29 / 91,
                                                              97, 102, 109
mcdi          27 of 30 (90%)          17 of 20 (85%)          5, 18, 21 / 95, 101,
                                                              109
mcdi_lp       26 of 30 (86.7%)        19 of 20 (95%)          4, 19, 22, 29 / 99
============  ======================  ======================  ====================

The two interpolator survivors of r421 (29, ``tags_empty``, and 91,
``old_issue``) are gone with the code they mutated. Candidate generator
survivor 97 and region survivor 102 are the same mutants as 95 and 101 under
this RTL's numbers, and their module testbench copies were renamed to match.

The old interpolator's survivor 29 miter and its proof that no read is in
flight while a block is sent no longer apply, since reads now overlap the send
by design. In their place ``make formal-interp-lines`` proves the RTL's four
line assertions by k-induction (depth 6) from reset with every input free,
with the invariants in ``tests/formal/interp_lines/lines.sv`` that make them
inductive (38 assertions in all). The proof takes about two seconds. Two covers reach a return of the
next block landing beside the send at step 24 and the second block's send at
step 46. A copy whose field n reads ignore full lines fails at step 25, where a
field n read in flight meets a full line (``make formal-interp-lines-bad``). A bounded check of the same assertions took
4.5 minutes to reach depth 70 and was dropped for the proof.

The testbench's faulty copies (``make bench-cases``) showed one loss. With
the new RTL, ``test=reset_edge`` seed 4 passes ``bench_ahb_reset`` (the AHB
slave's write phase and word register left out of reset) at 13.333 ns, where it
failed before, and still fails it at 10.0 ns with the same message (``AHB read
of 008: got 00010716, expected 00003c5a``). No other run of ``tb/runs.txt``
fails that copy at 13.333 ns. The locked testbench cannot change, so the case
now runs at 10.0 ns, and the 13.333 ns run stands in
``tests/cases/bench_cases.txt`` as a listed miss, which the check requires to
keep passing the copy, so that a change in either direction is seen. Listing
``bench_pt_reset``, which the testbench catches, as a miss made the check fail,
as it should. A module testbench of the AHB slave
(``tests/cases/ahb_reset_tb.sv``, ``make ahb-reset-check``) writes FIELD,
GLOBAL, THRESH and COST with the address phase in the last cycle of reset and
reads them back at their reset values, and writes two of them in the first
cycle after reset and reads the data back. It passes on the RTL and fails the
copy (``read of 008 got 00010716, expected 00003c5a``).

``make meco-bench-bad`` required that the released RTL, under ``mcdi_meco``'s
patched model and testbench, fail the run with the labelling scenes only
inside those scenes. With the new RTL the released part of ``test=stalls``
seed 7 reaches the new rule at field 3 (``pixel pair 32 (x 8, y 0): expected
1086 source 2, got 107b source 0``), and the testbench stops at its 20th error,
all of them pixel sources, before the scenes. The check now requires that
every failure be a pixel source where the old rule sends a blend. A copy that
also inverts the interpolated pixel fails it (``the run failed, but not on a
pixel source``). The scenes are no longer seen to catch the released RTL on
their own.

Rate and figures are in run r423.

Layout
------

Every revision was laid out through GDS with the new RTL (8 threads) and the
global-route reserve checked with ``make check-reserve``. Synthesis of
``mcdi`` gives 34,560 cells, 9,621 of them registers, against 34,598 and
9,582 before (r421). Timing closed in every revision.

Without further change three revisions that had kept the reserve lost it:
``mcdi`` by one edge in the lanes, ``mcdi_100`` by ten along the pass-through
bus's second stage (x 1,890 to 1,897 um, y 973 to 1,083 um, the router's layer totals 7 on met3
and 4 on met1, 14 to 20 tracks after the reserve). The cells there were
select gates (``a22o``, ``o21ai``, ``nand2``) next to the stage's two solid
columns of registers, which take horizontal tracks where they stand. Padding
the ``a22o`` gates as the read multiplexers are padded cleared ``mcdi_100``
but left ``mcdi`` two edges over, one of them on the same column.
Staggering every second stage register by 30 um, as ``mcdi_compact`` does,
cleared both:

==================  =============  ==============  ==============  ==========
revision            r421           new RTL         padded a22o     staggered
==================  =============  ==============  ==============  ==========
mcdi                0              1               2               0
mcdi_100            0              10              0               0
mcdi_spare          1              0               \-              0
mcdi_meco           0              1               \-              3
mcdi_lp             0              0               \-              1
mcdi_compact        100            20              \-              20
mcdi_compact_eco    2              11              \-              11
==================  =============  ==============  ==============  ==========

Gcell edges over the 20/10% reserve. ``mcdi_compact`` and its derivative set
their own pass-through stagger of 30 um already, and were not laid out again
for the last column. The
staggered layouts time as follows at the route stage, core_clk setup at ss and
hold at ff on extracted wires: ``mcdi`` 0.844 and 0.108 ns, ``mcdi_100`` 0.107
and 0.094 ns, ``mcdi_spare`` 1.074 and 0.062 ns, ``mcdi_lp`` 0.803 and 0.080 ns,
``mcdi_meco`` 0.576 and 0.094 ns.

The stagger was kept. ``mcdi_lp`` (one met1 edge at x 1,484 um, y 1,001 um in
the lanes) and ``mcdi_meco`` (three at x 1,753 um, y 925 to 1,007 um) now miss
the reserve by a little, and no fix was tried for them in this run.
