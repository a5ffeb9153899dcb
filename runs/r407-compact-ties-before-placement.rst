r407-compact-ties-before-placement: mcdi_compact's tie cells split ahead of global placement
============================================================================================

Run r406 left one gcell edge over the route stage's reserve in ``make
check-reserve`` (20 of 19 tracks at x 1,028 um, y 752 um), where r405's layout
had none. Between the two, ``repair_tie_fanout`` had split the tie nets after
global placement, so the placer and its routability estimate never saw the 23
new tie cells, and legalization and repair then moved their neighbours. This
first of three attempts splits the tie nets ahead of global placement
(``flow/place.tcl``), so that the routability passes place them.

The run is ``make route CONFIG=mcdi_compact`` from synthesis in a build folder
of its own, with 8 threads on CPUs 0-7, then ``make check-reserve`` and ``make
check-clocks`` on its routed DEF. The clock check already extracts with the
kit's max-RC rules at ss (see run r409).

===========================================  ==========  ==========
figure                                       r406        r407
===========================================  ==========  ==========
route stage, edges over before/after repair  6 / 1       2 / 1
``check-reserve`` edges over                 1           4
met3 usage (``check-reserve``)               50.1%       49.2%
core_clk setup at ss, extracted              +0.521 ns   +0.279 ns
shift_ss setup at ss, extracted              +0.718 ns   +0.906 ns
core_clk hold at ff, extracted               +0.045 ns   +0.074 ns
core skew / clock transition at ss, max RC   0.679 /     0.630 /
                                             0.663 ns    0.708 ns
hold share of cell area                      2.650%      2.061%
===========================================  ==========  ==========

The count rose from one edge to four, each one track over in the lanes, and
the layout fails the clock limits at max-RC parasitics as r406 does. The
placer's log shows why the tie cells alone changed little: its routability
passes ran three times, at overflows of 0.20, 0.15 and 0.149, and stopped with
the worst 1% of the band at 1.095 of the target::

    [INFO GPL-0047] Routing estimate: top 1% at 1.195 of the target, top 5% 1.012 horizontal, 0.899 vertical
    [INFO GPL-0047] Routing estimate: top 1% at 1.109 of the target, top 5% 0.950 horizontal, 0.796 vertical
    [INFO GPL-0047] Routing estimate: top 1% at 1.095 of the target, top 5% 0.941 horizontal, 0.818 vertical

That is the cause that attempt 2 (run r408) takes up. The tie split ahead of
global placement is kept.

.. image:: pictures/r407-congestion.png
   :width: 600

.. image:: pictures/r407-layout.png
   :width: 600

The pictures come from ``scripts/congestion_map.tcl``,
``scripts/congestion_picture.py --report`` (the route stage's edges in
magenta) and ``scripts/layout_picture.tcl`` on the run's routed DEF.
