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

Four rounds of layouts led to the signed-off ones. Each fix below is a change
of the constraints or the flow, and every layout that it touched was built
again.

=====  ==============================  ==========================================================  ==========================================
round  layouts                          sign-off's finding                                          fix
=====  ==============================  ==========================================================  ==========================================
1      ``mcdi_compact``, at r416's     setup -0.541 ns, ``fab_rst_n`` to the core's level          the synchronizer samples a fab_clk register
       first RTL                        synchronizer of the fabric reset (whole crossing bound)     that the reset clears (``fab_running``)
2      ``mcdi_compact`` (whole         shift-mode recovery -0.053 ns, ``core_rst_n`` to a clock-    ``core_rst_n``'s bound in shift is
       sign-off)                        gate select flop, once the pin's input delay made the timer  scan_en's share of the shift period;
                                        apply the 6.0 ns bound; one data pin at 1.018 ns against    the route stage repairs data nets to
                                        1.0 (``rebuffer8702/A``)                                      90% of their limit
3      all eight                        ``mcdi_100``: nine constant hrdata bits at 1.186 ns from    ``split_tie_nets`` for ``mcdi_100`` and the
                                        one tie net; ``mcdi_meco``: the same at 1.201 ns;            spare revisions; a repair on extracted
                                        ``mcdi_compact_eco``: ``load_slew9740/A`` at 1.004 ns       wires at the end of ``mcdi_compact``'s
                                                                                                     route stage (``flow/route_repair.tcl``)
4      ``mcdi_100``, ``mcdi_spare``,   none in slack and electrical
       ``mcdi_meco``, ``mcdi_lp``,
       ``mcdi_compact``,
       ``mcdi_compact_eco``
=====  ==============================  ==========================================================  ==========================================

In round 3 ``mcdi``, ``mcdi_spare``, ``mcdi_lp`` and ``mcdi_compact`` had no
finding; ``mcdi``'s layout is that of round 3, the others' of round 4. In the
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
@@VERDICTS@@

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
    eqcheck eco: equivalent
    check_eco: cells_moved_pct 0.034 3.0 PASS

Own checks
----------

``check-clocks`` extracts the final layout with OpenROAD at the kit's max-RC
rules (ss) and min-RC rules (ff). A failing line of ``signoff-config`` ends the
recipe, so after ``mcdi_compact``'s clock check failed, its scan shift, reset X
check, spare checks, placed-design check and reserve check were run one by one
with the same make targets.

@@OWNTABLE@@

Every scan shift passed through all eight chains, every reset X check and
every spare check passed, ``check-placed`` held both slot revisions to their
slot, and the spare-flop capture passed in the four spare revisions.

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

@@VIEWS@@

Not checked
-----------

The release 1.4.1 layouts were not compared with these, since every one
changed. Pin places of revisions with another netlist differ within their
regions (``doc/integration.rst``). The ECO flows of ``mcdi_meco`` and
``mcdi_compact_eco`` were not run.
