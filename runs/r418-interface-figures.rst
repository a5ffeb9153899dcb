r418: figures of the interface specification
=============================================

The interface stated a throughput that a one-block field misses, an
interpolator rate that was only estimated, and left open a few outcomes at the
registers and the streams. ``tb/mcdi_rates_tb.sv`` measures them on the RTL in
the four-state simulator, checking every output against the model, and
``make rates RATES_ARGS="..."`` runs it with the arguments given below. Every
run ended with CHECK PASS.

Throughput
----------

``+measure=throughput +sizes=1x1,2x1,1x2,2x2,3x1,3x2,4x2,8x4,90x2,90x60,90x72
+seed=1``, always-valid upstream and always-ready sinks, both parities (equal
counts), core cycles from the first fetch beat taken to the last pixel pair
sent:

=======  =======  ================
size     cycles   cycles a block
=======  =======  ================
1 x 1    247      247.00
2 x 1    458      229.00
1 x 2    430      215.00
2 x 2    795      198.75
3 x 1    613      204.33
3 x 2    1,104    184.00
4 x 2    1,413    176.62
8 x 4    5,171    161.59
90 x 2   19,507   108.37
90 x 60  579,149  107.25
90 x 72  694,937  107.24
=======  =======  ================

A sweep of 282 sizes in both parities (every size up to 12 x 12, W x 1 for W
13 to 90 and 1 x H for H 13 to 72, ``+seed=5``) found 1 x 1 alone over 231.
Seeds 1, 5 and 6 and the three beat orders (``+interleave=0``, ``1``, ``2``)
gave the same counts.

Interpolator rate
-----------------

A sink that holds ``pix_ready`` low at the start of every third block builds a
backlog of labelled blocks (``+measure=rate +sizes=12x4,90x2 +hold=60
+spread=500 +stride=3 +seed=2``, and ``+measure=rate +seed=1`` on 12 x 4).
The testbench reads the interpolator's state, queue count and load counts and
the search's port requests through hierarchical references, and counts the
cycles from one block's last pair to the next block's last pair when the label
was already waiting and ``pix_ready`` stayed high.

* Search idle: 57 cycles in all 12 samples (1 to take the label, 24 to load
  the block's rows, 32 to send).
* Search running: 57 to 69 cycles (seed 2: 95 at 57, 2 at 61, 1 at 64, 8 at 65,
  6 at 68, 11 at 69; seed 1: 20 at 57 and 20 at 69). The load waits while the
  search holds port 1 of the window and field memories.

69 is the worst seen, not a bound.

Coupled sinks
-------------

``+measure=vec_after_pix`` takes a block's vector word only after its pixel
pairs, ``+measure=pix_after_vec`` holds a block's pixel pairs until its vector
word is taken. Over the sizes above (``+seed=1``) and the 282-size sweep
(``+seed=5``), both parities, no run stalled for 20,000 cycles.

=======  ============  =========================  =========================
size     free sinks    vector word after pairs    pairs after vector word
=======  ============  =========================  =========================
8 x 4    161.59        167.59                     161.59
90 x 2   108.37        116.19                     108.37
90 x 60  107.25        115.07                     107.25
90 x 72  107.24        115.07                     107.24
=======  ============  =========================  =========================

The second coupling never holds a pair, because a block's vector word always
leaves before its first pair.

Register outcomes
-----------------

``+measure=status +seed=1``: a W1C write of done in the cycle in which done is
set leaves it set (STATUS 0x400), the same write a cycle later clears it. A
read whose register changes between its two data-phase cycles returns the
first cycle's value (STATUS 0x0 then 0x400 returned 0x0, BLOCKS 2 then 1
returned 2).

STATUS timing
-------------

These runs are on the status return of run r416. ``+measure=status_timing``,
``+measure=core_reset`` and ``+measure=fab_reset``, each with ``+phases=32``
and seeds 1 and 2 (equal results), and with the default 16 phases, realign
fab_clk to a set offset after a core_clk edge before each case. Every STATUS and
BLOCKS read of the bus was compared with the probed registers (11,411, 1,152
and 8,765 reads, no mismatch). Edges are fab_clk edges, the first after the
event counting 1.

=====================================================  ==================  ====================
from                                                   to                  edges (core edges)
=====================================================  ==================  ====================
core leaves idle (``u_core.running`` rises)            busy rises          2 (1 to 2)
START data phase ends                                  busy rises          9 to 11 (11 to 13)
START data phase ends                                  pending rises       0, the same edge
acknowledge rises                                      pending falls       7 to 8 (7 to 9)
acknowledge falls                                      pending falls       3 (2 to 3)
last transfer (the core edge with ``field_ending``)    busy falls          2 to 3
last transfer                                          done, BLOCKS        3
=====================================================  ==================  ====================

At the start busy, pending and done all read 0 for one edge in 84 of 96
cases, none in the others. At the end done rose at the edge at which busy fell
in 90 of 96 cases and one edge later in 6, never earlier.

Core reset, falling and rising 1.0 to 13.7 ns after a fab_clk edge: the fabric
sees it at edge 2 after the fall and sees the release at edge 2 after the
rise. A START whose data phase ends at edge 0, 1 or 2 after the fall is
accepted and aborted at edge 3, one from edge 3 on is refused. After the rise
a START is refused at edges 1 and 2 and accepted from edge 3. A running field
with nothing pending gets abort at edge 4.

Fabric reset, released 0.5 ns after a fab_clk edge, with a field running
across it: busy reads 1 from edge 2 after the release. A core reset that falls
while fab_rst_n is low, or before the first edge after the release, sets no
abort and the field leaves STATUS. One that falls after edge j (j from 1) sets
abort at edge j + 4. A last transfer while fab_rst_n is low, or at core edge 1
or 2 after the release, sets no done and leaves BLOCKS 0. From core edge 3 on
done and BLOCKS are set.

The simulation has no delays, so every synchronizer takes its input at the
first edge after a change. The late samples that the interface allows for
(one more edge on any crossing) cannot appear here. Only 1 x 1 fields were
used for these three measurements.

Bad inputs
----------

Hand-made copies of the RTL, kept out of the tree, each failed: the W1C clear
ahead of the event (the status run), the interpolator's mean without its
rounding bit (pixel mismatches), ``pix_valid`` stuck low (the deadlock
watchdog), busy and pending swapped in the STATUS read (the read against the
registers), ``field_ending`` taken from ``field_complete`` (the last-transfer
check) and a START accepted during a core reset (the start_error and abort
check).
