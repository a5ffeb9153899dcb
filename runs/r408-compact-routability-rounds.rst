r408-compact-routability-rounds: mcdi_compact's placer looks at its routes from twice the overflow
==================================================================================================

In run r407 the placer's routability passes ran only three times and stopped
with the band's worst 1% at 1.095 of the target, so the cells in the lanes never
swelled enough. This second attempt starts those passes at twice the default
overflow (``-routability_check_overflow 0.6``, ``place_routability_check_overflow``
in ``flow/settings_mcdi_compact.tcl``), on top of r407's tie split. The placer
then looked at its routes five times, each at an overflow of about 0.3, and ended at
1.132 of the target.

The run is built as r407 was. Its layout was also finished and given sign-off's
timing and electrical checks alone (``signoff run signoff/mcdi_compact.toml
--only timing,electrical`` with its own ``--out``).

===========================================  ============  ============
figure                                       r407          r408
===========================================  ============  ============
route stage, edges over before/after repair  2 / 1         1 / 1
``check-reserve`` edges over                 4             0
met3 / met5 usage (``check-reserve``)        49.2 / 28.4%  49.8 / 29.2%
core_clk setup at ss, extracted              +0.279 ns     +0.800 ns
shift_ss setup at ss, on global routes       +0.617 ns     -0.897 ns
shift_ss setup at ss, extracted              +0.906 ns     -0.438 ns
core skew / clock transition at ss, max RC   0.630 /       0.517 /
                                             0.708 ns      0.724 ns
hold share of cell area                      2.061%        1.419%
===========================================  ============  ============

The reserve was met, but the layout is not usable. Sign-off's slack check
failed one item::

    FAIL  slack        47 of 48 items passed, 90 s
        fail recovery/shift/ss_100C_1v60: -0.73196 ns (at least 0), core_rst_n to
        u_core.u_search_ctrl.read_buf$_DFFE_PP0P_/RESET_B; 43 of 525 endpoints miss, by 25.08 ns in all

In shift mode the reset bypass multiplexer passes ``core_rst_n`` straight to
every core register, under the 6.0 ns bound of ``constraints/crossings.sdc``.
The multiplexer and ``read_buf`` stand 35 um apart, but the net between them
runs through 22 buffers (5.2 ns), because the repair buffered the reset net's
9,000 pins along one long chain while the swelling cells still moved. The
route stage reported the miss itself (``shift_ss`` above), and timing repair
could not mend it. The clock transition at max RC (0.724 ns against 0.6) fails
too, on the met4 and met5 clock nets that r409 takes up.

.. image:: pictures/r408-congestion.png
   :width: 600

.. image:: pictures/r408-layout.png
   :width: 600

The pictures are made as in run r407.
