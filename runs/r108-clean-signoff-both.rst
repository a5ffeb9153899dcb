r108-clean-signoff-both: make signoff of both revisions from a clean checkout
=============================================================================

``make signoff`` ran in a fresh clone of commit ``2b61019`` with an empty home
folder, an empty build folder linked from ``build/`` and 8 threads pinned to
CPUs 0-7. It rebuilt the base to GDS, signed it off with ``--record`` and ran
its own checks, then ran the stepping's ECO on the base's final database with
sign-off's parasitics, the ECO's GDS, the equivalence proof of the ECO's final
netlist against the frozen one, the stepping's sign-off with ``--record`` and
its own checks. It took 82 minutes and ended with exit status 0.

::

    SIGNOFF PASS mcdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    eco: summary: 1 rounds, 348 added, 106 resized, 38 moved, 0 removed, 0 router violations,
         0 antenna nets, 0 failing hold ends, 0 nets over the transition limit
    SIGNOFF PASS mcdi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO's equivalence proof against the frozen design ended with exit 0 (equivalent).
The base's layout and figures are r107's exactly (same DEF; setup 1.014 ns,
hold 0.103 ns), so r107's record of paths holds for it. The lock check was not
applicable in the clone; ``signoff lock`` passed in the working checkout.

The stepping
------------

The measurement stage (``make eco-measure``) ran in a developer build on r105's
layout with its sign-off parasitics, not in r108. There no hold end failed with
60 ps of uncertainty at ss or ff in either mode, and 16 data nets were over
1.0 ns at ss: 3 on SRAM address and mask pins (worst 1.038 ns) and 13 others
(worst 1.197 ns), none on the pass-through bus, the SRAM read data or scan. On
r108's layout the ECO's first round found 83 nets over its 0.9 ns aim, sized up
the drivers of 71 (36 other, 29 pass-through, 6 scan), buffered the rest and
added hold cells with a 30 ps margin. The 348 added cells include the router's
antenna diodes, which sign-off's frozen check does not count (it reads 334).

.. list-table::
   :header-rows: 1

   * - figure
     - base (r108)
     - stepping (r108)
     - limit
   * - setup slack, worst of modes and corners
     - 1.014 ns
     - 1.012 ns
     - >= 0
   * - hold slack, worst (ff)
     - 0.103 ns (40 ps uncertainty)
     - 0.103 ns (60 ps uncertainty)
     - >= 0
   * - data nets over the transition limit at ss
     - 0 (1.5 ns)
     - 0 (1.0 ns)
     - 0
   * - standard cells moved (sign-off, own check)
     - none
     - 0.089%, 0.090% (38 cells)
     - 3%
   * - cells added, resized, removed (own check)
     - none
     - 348, 106, 0
     - none removed
   * - hold-buffer share of cell area (own check)
     - 0.425%
     - 0.640%
     - 8%
   * - core-domain skew with SRAM clock pins, ss / ff (own check)
     - 0.365 / 0.181 ns
     - 0.375 / 0.187 ns
     - 0.6 ns
   * - clock-net transition at ss (own check)
     - 0.439 ns
     - 0.438 ns
     - 0.6 ns
   * - clock skew, port skew (sign-off)
     - 0.303, 0.179 ns
     - 0.315, 0.187 ns
     -
   * - static IR drop per rail (estimate)
     - 0.33%
     - 0.33%
     - 3%
   * - power at tt, workload (estimate)
     - 123.6 mW
     - 123.6 mW
     -
   * - scan shift, 8 chains of the final netlist
     - pass
     - pass
     -

The stepping's 60 ps and 1.0 ns stand in ``constraints/mcdi_eco_*.sdc``, since
the locked limits already set both clocks' uncertainty and the data-net limit,
which the configuration can only repeat. The measurement stage read the uncertainty and the pin limits back in a timing session
(hold 0.06 ns, data pins 1.00 ns, clock pins 0.60 ns), and the stepping's
sign-off timing and electrical checks ran from those SDC files.

Not run in r108: the hand-off views (``make views views-eco``), which ran on an
identical build of r107's layout and its ECO (see the README), and
``make check-eco-bad`` and ``make eco-equivalence-bad``, which were seen to
fail their bad inputs on the developer build of the ECO on r105's layout.
