r423: interface figures with the interpolator's loads overlapping the send
==========================================================================

The interpolator now keeps its buffers by line and loads a block's line k as
soon as the send of the block before has passed row k. We measured again every
figure of runs r418 and r420 with ``tb/mcdi_rates_tb.sv`` in the four-state
simulator, on this RTL and on the RTL before the change (commit 6911d18, its own
testbench, in a second working tree), with the same arguments on both. Every
one of the 64 runs ended with CHECK PASS, and every output was checked against
the model. The runs at 100 MHz add ``+period_ns=10.0`` as the last argument, as
r420's did. Each run had a build folder of its own so that four could run side
by side, for example::

  make rates B=build/mcdi/rate2 RATES_ARGS="+measure=rate +sizes=12x4,90x2 +hold=60 +spread=500 +stride=3 +seed=2"

Both columns of every table below are this run's. The RTL before the change
gave r418's and r420's figures, apart from one register value noted at the
end.

Throughput
----------

``+measure=throughput +sizes=1x1,2x1,1x2,2x2,3x1,3x2,4x2,8x4,90x2,90x60,90x72
+seed=1``, always-valid upstream and always-ready sinks, both parities (equal
counts), core cycles from the first fetch beat taken to the last pixel pair:

=======  ================  ================  ==============  ==============
size     cycles, before    cycles, after     a block,        a block,
                                             before          after
=======  ================  ================  ==============  ==============
1 x 1    247               234               247.00          234.00
2 x 1    458               420               229.00          210.00
1 x 2    430               417               215.00          208.50
2 x 2    795               757               198.75          189.25
3 x 1    613               575               204.33          191.67
3 x 2    1,104             1,066             184.00          177.67
4 x 2    1,413             1,375             176.62          171.88
8 x 4    5,171             5,133             161.59          160.41
90 x 2   19,507            19,469            108.37          108.16
90 x 60  579,149           579,111           107.25          107.24
90 x 72  694,937           694,899           107.24          107.24
=======  ================  ================  ==============  ==============

The 282-size sweep of r418 (every size up to 12 x 12, W x 1 for W 13 to 90,
1 x H for H 13 to 72, both parities, ``+seed=5``) gave every 1 x H field 13
cycles less and every wider field 38 cycles less. 1 x 1 alone is over 231, at
234, and 2 x 1 is the slowest field of two or more blocks, at 210. Seeds 1 and 6, and ``+interleave=1`` and ``2`` with seed 5, gave the same
counts as seed 5. The time of the last vector word did not move in any of the
564 fields.

A real-time field gains the same 38 cycles as a field of 2 x 1, so the saving
lies in the field's tail and the search still sets the pace. The workload run
of the function testbench (``test=workload``, a 90 x 2 field, four-state) took
19,469 cycles against 19,507 and still reads 109 cycles a block.

Interpolator rate
-----------------

The backlog runs of r418, ``+measure=rate +sizes=12x4,90x2 +hold=60 +spread=500
+stride=3 +seed=2`` and ``+measure=rate +seed=1`` (12 x 4), count the cycles
from one block's last pair to the next block's last pair when the label was
already waiting and ``pix_ready`` stayed high:

===========================  ==========================================  ==========================================
samples                      before (loads after the send)               after (loads overlap the send)
===========================  ==========================================  ==========================================
search idle, seeds 1 and 2   57 in all 12                                32 in all 12
search waiting, seed 2       57 in all 8                                 32 in all 8
search running, seed 1       20 at 57, 20 at 69                          20 at 34, 20 at 36
search running, seed 2       95 at 57, 2 at 61, 1 at 64, 8 at 65,        7 at 32, 4 at 33, 5 at 34, 80 at 36,
                             6 at 68, 11 at 69 (123)                     1 at 38, 1 at 40 (98)
===========================  ==========================================  ==========================================

With the search idle the send is now the limit, one pair a cycle. While the
search runs, the loads wait whenever the search takes port 1 of the window or
field memories, and a row waits for its lines. Two lines of the seed 2 log::

  mcdi_rates_tb: rate summary search idle samples 8 min 32 max 32 mean 32.00 cycles a block of 32 pairs
  mcdi_rates_tb: rate summary search running samples 98 min 32 max 40 mean 35.55 cycles a block of 32 pairs

40 is the worst seen, not a bound. The number of samples differs from r418's
because the backlog forms at other blocks.

Coupled sinks
-------------

``+measure=vec_after_pix`` and ``+measure=pix_after_vec`` over the sizes above
(``+seed=1``) and over the 282-size sweep (``+seed=5``), both parities. No run
stalled for 20,000 cycles.

=======  ============  ==============================  ==============================  =========================
size     free sinks,   vector word after pairs,        vector word after pairs,        pairs after vector word,
         after         before                          after                           after
=======  ============  ==============================  ==============================  =========================
8 x 4    160.41        167.59                          160.41                          160.41
90 x 2   108.16        116.19                          108.16                          108.16
90 x 60  107.24        115.07                          107.24                          107.24
90 x 72  107.24        115.07                          107.24                          107.24
=======  ============  ==============================  ==============================  =========================

Taking the vector word after the pairs now costs nothing. Every one of the 586
fields took exactly as many cycles as with free sinks, where the RTL before
the change lost up to 7.3%. The second coupling still never holds a pair.

STATUS, resets and the first fetch beat
---------------------------------------

``+measure=status +seed=1``, ``+measure=status_timing``, ``+measure=core_reset``
and ``+measure=fab_reset``, each with ``+phases=32`` and seeds 1 and 2 and with
the default 16 phases, ``+test_mode=1 +measure=core_reset +phases=32`` with
seeds 1 and 2, and at 10.0 ns ``+measure=status_timing +phases=32`` (seeds 1
and 2), ``+measure=core_reset +phases=32``, ``+measure=fab_reset +phases=32``,
``+measure=status``, ``+measure=rate`` and ``+measure=throughput
+sizes=1x1,2x1,8x4,90x2`` (seed 1). Every STATUS and BLOCKS read of the bus
equalled the probed registers.

Every figure of the interface's STATUS table, of its core and fabric reset
paragraphs, of test_mode and of the first fetch beat is equal to r418's and
r420's: busy rises 9 to 11 fab_clk edges after the START at 75 MHz and 8 or 9
at 100 MHz, the first fetch beat is taken 12 or 13 core_clk edges after it (13
or 14 at 100 MHz), done and BLOCKS follow the last transfer by 3 edges and busy
by 2 or 3. The status and core reset logs are equal line for line to the RTL
before the change, with test_mode at 0 and at 1. At 10.0 ns the rate and
throughput runs give the same cycle counts as at 13.333 ns.

A 1 x 1 field now ends 13 cycles earlier, so the last transfer falls at other
phases of fab_clk and the polls read less often:

=====================================  ===============  ===============
run                                    reads, before    reads, after
=====================================  ===============  ===============
status_timing, 32 phases, seed 1       11,411           10,861
status_timing, 32 phases, seed 2       11,412           10,858
status_timing, 16 phases               5,704            5,429
status_timing, 10.0 ns, seeds 1 and 2  8,704            8,276, 8,272
fab_reset, 32 phases, seeds 1 and 2    8,765            8,772
fab_reset, 10.0 ns                     8,704            8,700
core_reset, 32 phases                  1,152            1,152
=====================================  ===============  ===============

For the same reason done rose at the edge at which busy fell in 84 of 96
cases at 75 MHz, seed 1 (90 before), and one edge later in 12 (6 before). At
100 MHz busy fell 2 or 3 core_clk edges after the last transfer, against 2 to
4 before. Neither is a figure of the interface, whose fab_clk figures are
unchanged.

Lead of one output stream
-------------------------

``+measure=lead``, the 156 cases of r420. With the pixel sink held the vector
stream ran on by four words, or to the field's end (78 cases). With the vector
sink held the pixel stream ran on by one block, or by two in the 22 cases where
the second block ends a row. That is r420's result case for case. In 10 cases
the upstream got further before everything stopped (for example 2,610 of 3,900
beats against 2,309 at 30 x 3 held after 29 blocks). The interface does not
specify when fetch_ready is high, so none of its statements changes.

Not repeated or left open
-------------------------

r418's bad inputs (hand-made copies of the RTL) were not repeated. The STATUS
run read STATUS 0x1 in the first data-phase cycle and 0x400 in the second on
both RTLs, where r418's record gives 0x0 and 0x400. The read returned the
first cycle's value in both, as the interface states. The README's open item
on the interpolator still gives r418's rate and was left as it is.

Documents changed: the interface specification in Configuration registers,
Output streams, Resets and Throughput, the specification in Search schedule,
and the integration notes in Speed grade mcdi_100.
