r417-release-1.5: new layouts of all eight revisions with the status return of r416
===================================================================================

The status return of run r416 changed the RTL of every revision, so every
released layout was made again. ``mcdi_meco`` and ``mcdi_compact_eco``, which
had been ECOs on the layouts of ``mcdi_spare`` and ``mcdi_compact``, are now
laid out in full from their patched copies of the sources; the ECO flows stay
in the tree and run at ``79452fb``. The stepping ``mcdi_eco`` is again the ECO
on the base's new layout.

Every layout was built in a fresh clone beside the locked folder, with an
empty home folder and build folder and 8 threads, in two lanes of ``make gds``
(CPUs 0-7 and 8-14). ``signoff run --only slack,electrical`` judged each
layout before its whole sign-off. The recipe lines of ``make signoff`` then ran
one after another in that clone, one whole sign-off at a time on CPUs 0-7,
with the hand-off views of each revision made on CPUs 8-14 after its
sign-off.

Layout rounds
-------------

Five rounds of layouts led to the signed-off ones. Each fix below is a change
of the constraints or the flow, and every layout that it touched was built
again.

.. list-table::
   :header-rows: 1

   * - round
     - layouts
     - sign-off's finding
     - fix
   * - 1
     - ``mcdi_compact``, at r416's first RTL
     - setup -0.541 ns, ``fab_rst_n`` to the core's level synchronizer of the
       fabric reset (whole crossing bound)
     - the synchronizer samples a fab_clk register that the reset clears
       (``fab_running``)
   * - 2
     - ``mcdi_compact`` (whole sign-off)
     - shift-mode recovery -0.053 ns, ``core_rst_n`` to a clock-gate select
       flop, once the pin's input delay made the timer apply the 6.0 ns bound;
       one data pin at 1.018 ns against 1.0 (``rebuffer8702/A``)
     - ``core_rst_n``'s bound in shift is scan_en's share of the shift period;
       the route stage repairs data nets to 90% of their limit
   * - 3
     - all eight
     - ``mcdi_100``: nine constant hrdata bits at 1.186 ns from one tie net;
       ``mcdi_meco``: the same at 1.201 ns; ``mcdi_compact_eco``:
       ``load_slew9740/A`` at 1.004 ns
     - ``split_tie_nets`` for ``mcdi_100`` and the spare revisions; a repair
       on extracted wires at the end of ``mcdi_compact``'s route stage
       (``flow/route_repair.tcl``)
   * - 4
     - ``mcdi_100``, ``mcdi_spare``, ``mcdi_meco``, ``mcdi_lp``,
       ``mcdi_compact``, ``mcdi_compact_eco``
     - none in slack and electrical; ``mcdi_meco``'s whole sign-off then
       found one npc.2 marker (below)
     - ``and2_0`` keeps a free site on both sides in ``mcdi_meco``
   * - 5
     - ``mcdi_meco``
     - none in slack, electrical and DRC
     - \-

In round 3 ``mcdi``, ``mcdi_spare``, ``mcdi_lp`` and ``mcdi_compact`` had no
finding; ``mcdi``'s layout is that of round 3, ``mcdi_meco``'s of round 5 and
the others' of round 4. In the
round-4 layouts the repair on extracted wires found no net over its aim of
0.95 ns in ``mcdi_compact``, and one in ``mcdi_compact_eco``
(``u_core.u_interp.prev_odd_addr[2]``, the net of round 3), which got one
buffer; two nets were routed again with no router violation, and no net was
left over 1.0 ns.

Verdicts
--------

The recipe lines ran in this order, the base and its stepping first::

    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL mcdi_meco (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_compact_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcdi_meco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The last line is ``mcdi_meco``'s second whole sign-off, on its new layout.

The lock check passed in each. ``mcdi_meco``'s first whole sign-off failed
DRC on one marker::

    fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less
        than : 0.27um' at (2464.14, 1059.18) in mcdi

Detailed placement had flipped 37 ``and2_0`` cells of that layout, which puts
their npc shape on the east side, and one (``_29837_``) abutted an
``o21ai_0``. ``mcdi_lp`` has kept a free site on both sides of ``and2_0`` since
release 1.3 for the same cause, and the other configurations keep it on the
west side alone. ``mcdi_meco`` now has settings of its own with both sides
(``flow/settings_mcdi_meco.tcl``, built with ``FLOW_CONFIG=mcdi_meco``). Its new
layout has 42 flipped ``and2_0`` cells and none abuts a cell other than fill
or a tap. Slack, electrical and DRC each passed alone on it before its whole
sign-off ran again last. Of the other layouts only ``mcdi_compact`` has
flipped ``and2_0`` cells (5), and it has both sides free through ``mcdi_lp``'s
settings.

The ECO of the stepping::

    eco: round 1: 69 nets over 0.9 ns, 48 size steps on their drivers (other 47, sram_addr_mask 1)
    eco: summary: 1 rounds, 241 added, 55 resized, 14 moved, 0 removed, 0 router violations,
        0 antenna nets, 0 failing hold ends, 0 nets over the transition limit
    check_eco: cells_moved_pct 0.034 3.0 PASS

The equivalence job of the ECO's netlist against the frozen design's RTL
passed.

Own checks
----------

``check-clocks`` extracts the final layout with OpenROAD at the kit's max-RC
rules (ss) and min-RC rules (ff). A failing line of ``signoff-config`` ends the
recipe, so after ``mcdi_compact``'s clock check failed, its scan shift, reset X
check, spare checks, placed-design check and reserve check were run one by one
with the same make targets.

=================  =========  =========  ==========  ==========  ========  ========
revision           core skew  core skew  clock-net   clock-net   hold      reserve
                   ss         ff         trans. ss   trans. ff   share     edges
=================  =========  =========  ==========  ==========  ========  ========
mcdi               0.313 ns   0.115 ns   0.471 ns    0.201 ns    0.288%    0
mcdi_eco           0.313 ns   0.115 ns   0.473 ns    0.202 ns    0.425%    0
mcdi_100           0.331 ns   0.131 ns   0.504 ns    0.210 ns    0.171%    0
mcdi_spare         0.456 ns   0.184 ns   0.489 ns    0.207 ns    1.361%    1
mcdi_meco          0.400 ns   0.139 ns   0.452 ns    0.201 ns    0.393%    0
mcdi_lp            0.469 ns   0.165 ns   0.508 ns    0.210 ns    0.592%    0
mcdi_compact       0.682 ns   0.188 ns   0.555 ns    0.216 ns    2.284%    74
mcdi_compact_eco   0.570 ns   0.224 ns   0.519 ns    0.214 ns    3.052%    3
=================  =========  =========  ==========  ==========  ========  ========

The limits are 0.6 ns, 0.6 ns, 0.6 ns, 0.6 ns, 8% and no edge over.

The scan shift passed through all eight chains of every final netlist, the
reset X check passed on the RTL of every configuration (the stepping shares the
base's), the spare check and the spare-flop capture passed in the five
revisions with spares, and ``check-placed`` held both slot revisions to their
slot.

Two targets are missed:

* ``mcdi_compact``'s core-domain skew with the SRAM clock pins is 0.682 ns at
  ss, from ``u_core.u_interp.pixel[4]`` at 3.908 ns to the clock pin
  ``u_core.u_win_next_even.u_sram/clk1`` at 4.589 ns. Sign-off's clock check
  passes it (clock skew 0.577 ns on its own extraction and sinks). The tree
  builder aims at 0.6 ns with no margin, and release 1.4.1's layout read
  0.487 ns.
* The global-route reserve: ``mcdi_compact`` 74 gcell edges over (36 on met1,
  2 on met2, 42 on met3, each by one track), where release 1.4.1's layout had
  3; ``mcdi_compact_eco`` 3; ``mcdi_spare`` 1. The detailed routes are clean.

Neither was worked on in this release. Both stand in ``signoff/pending`` with
these figures.

Views
-----

``make views`` (``views-eco`` for the stepping, with ``FLOW_CONFIG=mcdi_meco``
and the patched design files for the two patched revisions) ran on CPUs 8-14
after each revision's sign-off, and ``make handoff-bad`` after it. The first
views of ``mcdi`` failed the model check at ``core_rst_n``: the netlist, timed
with the boundary SDC, read its removal at -2.114 ns, where the model has no
hold arc. ``core_rst_n`` now has an input delay, and the boundary SDC dropped
every ``set_false_path -hold``. It now keeps those from a port
(``scripts/check_views.tcl``), and the SDC case of ``handoff-bad`` expects
``pix_valid`` alone without a delay. ``mcdi``'s views and bad cases were then
made again.

=================  ==========  ==============================  ==============================  =========
revision           read-back   model above the netlist         model below the netlist         bad cases
=================  ==========  ==============================  ==============================  =========
mcdi               0.5 ps      3.7 ps, pt_out_data[9] setup    6.9 ps, scan_out[6] setup       7 of 7
mcdi_eco           0.4 ps      3.7 ps, pt_out_data[9] setup    6.4 ps, scan_out[0] hold        7 of 7
mcdi_100           0.5 ps      3.2 ps, ahb_hrdata[4] setup     11.6 ps, pt_out_data[124] hold  7 of 7
mcdi_spare         0.5 ps      3.1 ps, pt_out_data[58] setup   9.1 ps, scan_out[0] hold        7 of 7
mcdi_meco          0.5 ps      2.3 ps, fetch_data[49] hold     9.6 ps, scan_out[6] setup       7 of 7
mcdi_lp            0.5 ps      1.2 ps, fetch_data[63] hold     6.0 ps, pt_out_data[83] setup   7 of 7
mcdi_compact       0.4 ps      2.9 ps, ahb_hrdata[0] setup     6.8 ps, pix_valid hold          7 of 7
mcdi_compact_eco   0.5 ps      1.7 ps, ahb_hrdata[30] setup    9.1 ps, pix_data[6] setup       7 of 7
=================  ==========  ==============================  ==============================  =========

(Read-back: the largest difference from sign-off's worst setup or hold slack
over the six modes and corners. Model: each corner's Liberty model against the
netlist, port by port, within limits of 10 ps above and 5 ps below at inputs
and 15 ps at outputs; the worst below is at an output in every revision.)

At ``685f652``, ``make gds`` of the five configurations, ``make eco-gds``,
``make compact-eco-layout`` and ``make meco-layout`` ran no stage in the
release clone, so its layouts and sign-off runs are those that this commit
builds. The later commits change records and documents alone.

Not checked
-----------

The release 1.4.1 layouts were not compared with these, since every one
changed. Pin places of revisions with another netlist differ within their
regions (``doc/integration.rst``). The ECO flows of ``mcdi_meco`` and
``mcdi_compact_eco`` were not run.
