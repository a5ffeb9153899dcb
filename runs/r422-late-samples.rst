r422: STATUS and BLOCKS with the crossing's synchronizers sampling late
=======================================================================

The interface specification gives STATUS latencies for synchronizers that take
their input at the first edge after a change, and adds one edge for a
synchronizer that samples late. Until now every bench ran without delays, so
the late cases were only reasoned. ``tb/mcdi_late_sample_tb.sv`` runs mcdi in
the four-state simulator and holds the first stage of a synchronizer at its old
value for one edge, as a flop that resolves to the old value would. A sampler
module is bound into every ``mcdi_sync`` and ``mcdi_reset_sync``, so the seven
synchronizers of the crossing and the core's reset synchronizer are all covered
without naming them in the RTL. At an edge where the input differs from the
first stage it may force that stage to the value it already has and release it
1 ps later, after the edge's updates. The edge after a late one is always on
time.

Every case is run with no late samples, with a random draw of probability 1/2
per edge and synchronizer (seeds 1 and 2), and with each synchronizer in turn
late at every edge it can be. That is 11 modes, at six alignments of the two
clocks, over five groups of cases:

==================================  =======  ======  ========================================
group                               cases    checks  what is varied
==================================  =======  ======  ========================================
field without a reset               66       792     START to done, every latency of the table
core reset through a field          462      1,848   during the handshake, mid-field, just
                                                     before the last transfer, 0 to 2 cycles
                                                     after it
START against core_rst_n falling    330      1,782   data phase ends at edge 1 to 5, reset
                                                     0.05, 7.5 or 15.1 ns after fab_clk
START against core_rst_n rising     330      3,302   as above, accepted STARTs run a field
field across a fabric reset         330      1,836   last transfer at core_clk edge 1 to 5
                                                     after fab_rst_n rises
==================================  =======  ======  ========================================

The checks come from the interface's Configuration registers and Resets
sections. A latency may exceed the stated figure by the number of late samples
on the synchronizer that carries it within the event's window (all late
samples, for busy's rise from the START), and never fall below it. A START at
edge 3 after core_rst_n falls must be refused unless the reset level was
sampled late, and one at edge 3 after it rises must be accepted unless it was.
A field completed before a core reset must show done alone with BLOCKS loaded,
one cut before it abort alone. A last transfer at core_clk edge 3 after
fab_rst_n rises must set done unless the fabric reset's synchronizer sampled
late.

Results
-------

``make late-sample-bench`` (``+late=on``, the default) and ``make
late-sample-bench-off`` (which selects ``+late=off``) on the RTL, with
``PIN_CPUS=9``:

::

  mcdi_late_sample_tb: 1518 cases, 9576 checks, 0 cases failed, 0 failed checks
  mcdi_late_sample_tb: PASS
  mcdi_late_sample_tb: late samples off, 8 synchronizers, random seeds 1 to 2
  mcdi_late_sample_tb: 1518 cases, 9710 checks, 0 cases failed, 0 failed checks

Late samples injected in the passing run:

==================================  =============
synchronizer                        late samples
==================================  =============
u_core_reset_sync                   477
u_cfg_cdc.u_core_reset_level        339
u_cfg_cdc.u_acknowledge_sync        332
u_cfg_cdc.u_idle_sync               361
u_cfg_cdc.u_done_sync               112
u_cfg_cdc.u_fab_reset_copy          332
u_cfg_cdc.u_fab_reset_level         537
u_cfg_cdc.u_request_sync            350
==================================  =============

The late samples show in the outcomes, in fab_clk edges over all cases that
reach each figure:

=========================================  =======  ====================  =================
figure                                     stated   without late samples  with late samples
=========================================  =======  ====================  =================
busy rises after the START                 9 to 11  9 to 11               9 to 14
busy rises after the core leaves idle      2        2                     2 or 3
pending falls after the acknowledge falls  3        3                     3 or 4
busy falls after the last transfer         2 or 3   2 or 3                2 to 4
done and BLOCKS after the last transfer    3        3                     3 or 4
abort after core_rst_n falls               3 or 4   3 or 4                3 to 5
=========================================  =======  ====================  =================

A START at edge 3 after the fall was accepted and then aborted in the 12 cases
with a late sample of the reset level and refused in the other 54. One at edge
3 after the rise was refused in the 13 cases with such a late sample and
accepted in the other 53. A last transfer at core_clk edge 3 after the fabric
reset set no done in the 12 cases with a late sample of the fabric reset's
synchronizer and set it in the other 54. Each of these is within the
interface's statements, and no outcome fell outside them. Random seeds 3 to 14
were also run by hand (``+late_seed=3`` to ``+late_seed=13`` in steps of two,
with the file list that ``make late-sample-bench`` writes), and all passed.

Bad inputs
----------

==============================  ================  ==============================================
target                          result            first failure
==============================  ================  ==============================================
late-sample-bench-bad           fails, expected   done rose 5 edges after the last transfer
late-sample-bench-margin        passes without    done and abort both set, 4 edges after the
                                late samples,     last transfer and the core reset
                                fails with them
==============================  ================  ==============================================

Release 1.4.1's status return (``tests/cases/status_released.patch``) fails
1,051 of 1,380 cases. Besides the late done, it loses the done of a field that
completed before the core reset and aborts it instead, and it refuses a START
at edges 1 and 2 after the fall.

``tests/cases/late_sample_abort_margin.patch`` drops ``~done_event`` from the
abort of a running field, so the fabric judges the field on ``field_open``
alone, which the done event clears one edge later. Without late samples this
still passes, because the done toggle arrives one stage ahead of the core
reset. With a late sample of the done synchronizer, done and abort are set at
the same edge for a core reset 5.47 ns after the last transfer (cut 4), in four
of six phases with ``u_done_sync`` always late and in two random cases. The
status testbench and the crossing testbench both pass this copy, so only the
late samples find it.

``make ci-status PIN_CPUS=9-14`` took 47 s with the four new targets. Each run
of the late-sample testbench takes about 7 s, the margin target about 12 s.

Not simulated
-------------

* A first stage late for two edges in a row, and a second stage that samples
  late. Both are far less likely than one late edge, and the interface states
  only one added edge.
* Gate-level delays. The injection stands in for a late sample in zero-delay
  RTL.
* test_mode at 1, and the speed grade's core clock.
* Phases beyond the six clock alignments and three reset offsets swept here.
