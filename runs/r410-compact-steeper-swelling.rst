r410-compact-steeper-swelling: mcdi_compact's cells swell more steeply with congestion
======================================================================================

With the clock back on met3 (run r409) the reserve check found three edges
over. The placer's passes there lowered its estimate of the band's worst 1%
by only 4 to 5% a round and ended 13% over the target::

    [INFO GPL-0047] Routing estimate: top 1% at 1.306 of the target, top 5% 1.084 horizontal, 0.975 vertical
    [INFO GPL-0047] Routing estimate: top 1% at 1.251 of the target, top 5% 1.032 horizontal, 0.944 vertical
    [INFO GPL-0047] Routing estimate: top 1% at 1.198 of the target, top 5% 0.999 horizontal, 0.916 vertical
    [INFO GPL-0047] Routing estimate: top 1% at 1.149 of the target, top 5% 0.976 horizontal, 0.877 vertical
    [INFO GPL-0047] Routing estimate: top 1% at 1.132 of the target, top 5% 0.961 horizontal, 0.855 vertical

This third attempt makes the cells swell more steeply with congestion
(``-routability_inflation_ratio_coef 3`` in place of 2), on r409's settings,
built as r407 was.

===========================================  ==========  ==========
figure                                       r409        r410
===========================================  ==========  ==========
placer's estimate, rounds and last value     5, 1.132    4, 1.132
route stage, edges over before/after repair  1 / 5       4 / 3
``check-reserve`` edges over                 3           4
met3 usage (``check-reserve``)               51.5%       51.7%
core_clk setup at ss, extracted              +0.672 ns   +0.219 ns
shift_ss setup at ss, on global routes       +0.541 ns   -0.127 ns
core skew / clock transition at ss, max RC   0.488 /     0.431 /
                                             0.472 ns    0.459 ns
hold share of cell area                      2.575%      3.216%
===========================================  ==========  ==========

The steeper swelling reached the same estimate in one round less and left one
edge more, with 3,583 hold buffers from the route stage's repair against
3,312, and the shift-mode reset path missed on global routes again. It is not
kept. The three attempts from r406 are r407, r408 and r410. r408's layout met
the reserve but failed sign-off's recovery check in shift mode and the clock
transition limit, so r409's layout, with three edges over, goes on, and the
miss stays in ``signoff/pending``.

In every attempt the route stage's hold repair added 1,700 to 3,600 buffers
after the global route, and in r409 it took the route stage's count from one
edge to five. Its log names scan inputs (``SCD`` pins) as the worst endpoints
at ff. The chains are stitched by location before the clock tree, so
neighbours in a chain can hang on different leaves of the tree. That cause was
not counted pin by pin and not worked on here.

.. image:: pictures/r410-congestion.png
   :width: 600

.. image:: pictures/r410-layout.png
   :width: 600

The pictures are made as in run r407.
