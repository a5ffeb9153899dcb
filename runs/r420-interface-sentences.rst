r420: START to busy at 100 MHz, test_mode and the reset samplers, and the lead of one output stream
=====================================================================================================

Four sentences of the interface specification are measured on the RTL with
``tb/mcdi_rates_tb.sv`` in the four-state simulator, as in run r418, and
``make rates RATES_ARGS="..."`` with the arguments below. Every run ended with
PASS, and every STATUS and BLOCKS read of the bus equalled the probed registers
after its address phase. The simulation has no delays, so every synchronizer
takes its input at the first edge after a change; a late sample adds one edge.

START to busy
-------------

``+measure=status_timing +phases=32``, 96 cases a run, fab_clk 15.151 ns,
edges counted from the fab_clk edge at which the START's data phase ends:

==================  ========  =========================  ==============
core_clk            seeds     busy rises, fab_clk edges  core_clk edges
==================  ========  =========================  ==============
13.333 ns, 75 MHz   1         9 to 11                    11 to 13
10.0 ns, 100 MHz    1 and 2   8 or 9                     12 to 14
==================  ========  =========================  ==============

The same runs count the core_clk edges from the end of the START's data phase
to the edge that takes the first fetch beat of the 1x1 field, upstream always
valid: 12 or 13 at 75 MHz and 13 or 14 at 100 MHz, seeds 1 and 2 at each. The
interface had said "at least about 10".

The other rows of the STATUS table count fab_clk edges after one core event
and read the same at 100 MHz (busy rise after the core leaves idle 2, pending
fall after the acknowledge falls 3, busy fall after the last transfer 2 or 3,
done and BLOCKS 3); pending's fall after the acknowledge rises is 7 at
100 MHz against 7 or 8 at 75 MHz and is not in the table. The 75 MHz run
repeats r418's figures.

The rest of the interface's figures were measured again at 10.0 ns, seed 1,
against the same runs at 13.333 ns: ``+measure=core_reset +phases=32``,
``+measure=fab_reset +phases=32``, ``+measure=status``, ``+measure=rate`` and
``+measure=throughput +sizes=1x1,2x1,8x4,90x2``. Every summary line is equal
at the two core clocks but the count of coincident clock edges and, for
fab_reset, the number of bus reads (8,704 against 8,765). So busy's rise from
the START is the one figure that depends on the core clock.

test_mode and the core reset
----------------------------

``+test_mode=1`` (new in this run; it holds test_mode at 1 with scan_en at 0)
with ``+measure=core_reset +phases=32``, seeds 1 and 2, against the same run
with test_mode at 0 (seed 1). The three logs are equal but for the header
line: the fabric sees the core reset at edge 2 after core_rst_n falls and its
release at edge 2 after it rises; a START whose data phase ends at edge 1 or 2
after the rise is refused in all 32 phases and one at edge 3 is accepted. In
the RTL the fabric's sampler of core_rst_n (``u_core_reset_level``) and the
core's sampler of the fabric reset level (``u_fab_reset_level``) have no
test_mode input; only ``mcdi_reset_sync`` bypasses its two stages.

Lead of one output stream
-------------------------

The interface said only that the block "may run ahead on one stream by a few
blocks". ``+measure=lead`` (new in this run) lets the held sink take the first
k blocks of its stream and then nothing, waits until no transfer has moved for
2,000 core cycles, counts what the other stream sent, then releases the sink
and checks that the field completes against the model. Sizes 1x1, 2x1, 3x1,
1x2, 2x2, 8x4, 30x3 and 90x2, both parities, k at 0, 1, 5, a row's last two
blocks, the first row's second last, the middle and the last three: 156
cases, no deadlock, no mismatch.

================  ==========================================================
held sink         the other stream ran on by
================  ==========================================================
pixel pairs       four vector words, or to the field's end (78 cases)
vector words      one block of pixel pairs, two where the second block ends a
                  block row (78 cases, two in the 22 where it does)
================  ==========================================================

With the vector sink held, two vector words wait in the block and the search
has stopped, so only the first of the two blocks can be labelled, unless the
second ends its row and needs no right neighbour.

Vector word before pixel pairs
------------------------------

Not measured here. r418's coupled-sink runs had a vector sink that took every
word when offered. The interface now states that condition: with a stalled
vector sink the vector word waits while the pixel stream, which is independent,
goes on.

Documents changed: interface specification (Ports; Configuration registers,
STATUS table; Output streams, twice; Resets), specification (Clocks, resets and
modes), integration notes (Scan; Speed grade mcdi_100).
