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
