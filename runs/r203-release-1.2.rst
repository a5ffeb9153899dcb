r203-release-1.2: mcdi_spare and mcdi_meco rebuilt and signed off from a clean clone
====================================================================================

``make signoff-config CONFIG=mcdi_spare``, then ``make signoff-meco
MECO_SIGNOFF_FLAGS=--record``, ran one after the other in a fresh clone of
commit ``17e7d30`` placed beside the locked folder, with an empty home folder,
an empty build folder and 8 threads on CPUs 0-7. These are the last two steps of
``make signoff``; the released revisions' steps were run by r113 and their
stages' inputs did not change. It is the record of release 1.2. The two
commands took 1,491 s and 1,592 s. CI (``.ci/run``) passed on ``17e7d30`` in
12 min 24 s.

Verdicts
--------

::

    SIGNOFF PASS mcdi_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_meco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check ran and passed in both. ``runs/signoff.csv`` came out unchanged:
the layouts are r201's and r202's, byte for byte (``mcdi_spare``'s synthesized
netlist, placed DEF, final DEF and final netlist against r201's build, made with
7 threads).

``make signoff-meco`` exited 2 after sign-off had passed, in its last own step:
``meco-timing`` ran and passed but wrote its log to ``build/mcdi/logs``, and the
rule read it from the revision's folder. ``35bc581`` gives the step the
revision's log folder. ``make meco-timing`` at ``35bc581`` in the same clone then
ran the step alone (no stage ran again) and passed.

Own checks
----------

All passed, in the clean clone:

* ``mcdi_spare``: core skew 0.420 ns at ss and 0.192 ns at ff, clock-net
  transition 0.456 ns, hold buffers 1.001% of cell area, the scan shift through
  all 8 chains, the reset X check, and the spare check (98 modules, 833 spares,
  1.74% of 48,010 standard cells, farthest point 148.1 um, 90 flops on core_clk
  and 8 on fab_clk, all 98 behind the tree and in a chain).
* ``mcdi_meco``: the ECO stage (16 cells reconnected, 31 nets routed again, 0
  cells moved or resized, 0 router violations, 0 antenna nets), equivalence of
  the ECO's netlist with the synthesized patched RTL (exit 0) and its bad case
  (exit 1), the layer comparison (DEF: 32 nets changed on li1 pads, mcon, met1,
  via, met2, via2 and met3; GDS: masks mcon, met1, via, met2, via2 and met3
  changed, 432,392 kit cells and macros in the same places) and its bad case,
  the spare check with the 15 spares in use and its two bad cases, the clock
  checks, the scan shift through all 8 chains and the reset X check of the
  patched RTL.

Figures
-------

From ``report.json`` of each revision and ``meco-timing``:

=======================================  ==============  ==============
figure                                   mcdi_spare      mcdi_meco
=======================================  ==============  ==============
setup, ss, worst of both modes           +0.333 ns       +0.333 ns
hold, ff                                 +0.092 ns       +0.091 ns
cells added, removed, resized, moved     \-              0, 0, 0, 0
nets rerouted (sign-off)                 \-              32
registers                                9,577           9,578
cell area                                545,498 um2     545,498 um2
power at tt on the workload              125.9 mW        125.9 mW
coverage, lines and branches             100%, 99.8%     100%, 99.8%
mutants caught, all and in control       27/30, 16/20    27/30, 16/20
bench runs, gate-level runs              12/12, 24/24    12/12, 24/24
=======================================  ==============  ==============

Through the changed cone (``meco-timing``, sign-off's parasitics): setup at ss
+2.147 ns from ``u_cfg_cdc.cfg_cost[2]`` to the new register
(``spare_54_sdfrtp_1``), hold at ff +0.331 ns into ``test_consistent`` and
+0.444 ns on the new register's hold loop.

Not checked
-----------

* ``make signoff`` was not run as a whole at one commit; r113 ran its first
  three revisions at ``34a6b63`` and this run its last two at ``17e7d30``.
* No hand-off views of ``mcdi_spare`` or ``mcdi_meco`` were made.
* The sign-off configuration of ``mcdi_meco`` lists 12 of the patched bench's
  13 runs (``runs/f002-meco-function.rst``); ``make meco-bench`` in CI runs all 13.
* Synthesis of the patched copy runs in a make call whose build folder is the
  revision's, so make warns that the copy's own rules for ``gds.done`` and the
  equivalence stage replace the base's. The warning is harmless, since that
  call builds only synthesis, but it is not yet removed.
