r004-scratch-equivalence-early: equivalence and early sign-off on the scratch top
================================================================================

The whole chain ran on the scratch top: synthesis, floorplan, taps, grid, scan swap, placement with
stitching, ``check-placed``, ``check-placed-bad``, ``check-gate-cases``, the equivalence check and the early
sign-off.

The first equivalence job stopped at once (exit 4, ``golden-undefined-module``): the reference held
the SRAMs as instances of a module it never defined. After that the SRAMs were given to the job as
their Liberty views, and the resets were named with four cycles of reset, which the checker asks for
under ``mode: replace``. The placed netlist then proved equivalent (exit 0) in 14 s. To see that the
job can fail, one ``xor2_1`` of the placed netlist was changed by hand into an ``xnor2_1``; the same
job then ended ``NOT-EQUIVALENT (exit 1)``.

The early sign-off on the placed DEF passed lock, sdc, constrained, exceptions and placement (taps)
in both modes, with one note: ``timed by set_max_delay alone, with no port budget: core_rst_n``, which
is the intended bound on the asynchronous reset.

The four gate cases and the bad-layout case each failed as expected::

    gate case sdc_unmatched: failed as expected (SDC queries match nothing)
    gate case sdc_unconstrained: failed as expected (check_setup is not clean)
    gate case macro_overlap: failed as expected (overlaps)
    gate case supply_open: failed as expected (vccd1 is not on VDD)
    check_placed failed the bad layout as expected (101 misses)

The scratch top's own critical path (an eight-way minimum search in one cycle, -0.87 ns) was left as
it was, since only the real RTL is judged.
