f002: function of revision mcdi_meco
====================================

Revision ``mcdi_meco`` labels a block consistent only when both of its costs
are at most ``C`` (``doc/interface.rst``, section Labels). The released RTL,
model and bench are unchanged. ``make meco-source`` copies them to
``build/mcdi_meco/source`` and applies the three patches of ``eco/``, and
writes ``build/mcdi_meco/design_meco.json``, which names the copy's files from
the project root, as sign-off reads a design file.

In the checker, the component-difference stage now also registers whether
either cost is above the limit (``parts_either_over``), and the distance-test
stage clears ``test_consistent`` with it. That is one flip-flop, an OR of the
two compares the stage already makes and an AND, and the label keeps its three
stages. Synthesized on its own, released against patched, the checker grew from
1,834 to 1,846 cells and from 21,652 to 21,702 um2, with one flip-flop more and
the compare logic mapped afresh. The ECO should take only the new flip-flop and
two gates.

The new run ``test=meco_rule`` builds four fields of noise moved by a
horizontal motion. In two of them most blocks match loosely on one side, so
that side's cost is about twice the other's with both winners on the motion.
In the other two, one side matches loosely at the motion plus an offset within
``A``, so ``F`` and ``B`` differ. The cost limit of each field is the lower
cost of one such block, chosen from a trial run of the model so that the most
blocks with agreeing winners have exactly one cost above it. The run fails
unless at least 20 such blocks arise, with covered, uncovered and ``F != B``
among them. Seed 12 printed::

    53 blocks with agreeing winners and one cost above the limit: 30 covered, 23 uncovered, 26 with F != B

The same scene builder, run in the model alone for seeds 1 to 100, gave at
least 47 such blocks a seed. Each random value is drawn in its own statement,
so Verilator and the four-state simulator build the same fields.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make meco-bench``, patched copy in Verilator at 13.333 ns
     - 13 of 13 runs pass, 109 block cycles
   * - ``make meco-four-state``, patched copy in the four-state simulator
     - 13 of 13 runs pass
   * - ``make meco-bench-bad``, ``test=meco_rule`` on the released RTL
     - fails as required, at block (0, 2) of field 1: ``expected 4949 source 2, got 4941 source 0``
   * - all 13 runs on the released RTL with the patched model and bench
     - 11 fail on a pixel source, ``test=workload`` and ``test=stalls`` seed 7 pass
   * - sign-off ``--only design,bench`` on ``design_meco.json``
     - 14 of 14 and 16 of 16 items pass
   * - sign-off ``--only coverage,mutants`` on ``design_meco.json``
     - 100% lines, 99.789% branches (473 of 474); 27 of 30 and 16 of 20 mutants caught

The coverage and mutant figures are those of the released block in
``f001-function-checks.rst``, with the same uncovered branch and the same seven
survivors. No mutant of the draw fell on the two new lines of the checker.

Each new check was seen to fail once. ``make meco-bench-bad`` with the RTL patch
applied as well reported ``the released RTL passed test=meco_rule``. A copy of
the bench that asks for 200 blocks failed with ``stimulus: 55 blocks with
agreeing winners and one cost above the limit, 20 needed`` (the text keeps the
bar of the source, and the count is from the bench before the random draws
were split). The four-state simulator also failed ``test=meco_rule`` on the
released RTL with the same first message as Verilator.

Sign-off takes twelve runs at most, so ``design_meco.json`` lists the released
runs without ``test=resets`` seed 11 and adds ``test=meco_rule``. A Verilator
coverage build of all 13 runs found no line, branch or toggle point that only
seed 11 reaches. The make targets run all 13. Gate-level simulation, the
layout and the sign-off configuration of ``mcdi_meco`` were not part of this
work and were not run.
