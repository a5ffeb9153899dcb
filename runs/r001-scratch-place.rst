r001-scratch-place: open supply pins on new tie cells
======================================================

The first placement of the scratch top (the real port list and the eight SRAMs around a
candidate-search datapath of about 30,000 cells) ran through global placement, macro-pin drivers,
repair and legalization, and then stopped in the gate at the end of ``flow/place.tcl``::

    gate: u_vec_bwd_u_sram_wmask0_0__driver/VGND is not on VSS
    gate: u_vec_bwd_u_sram_wmask0_0__driver/VPWR is not on VDD
    ...
    Error: place.tcl, 113 gate: 81 faults

The tie cells that give each constant SRAM mask pin a driver of its own are created after the power
grid's ``global_connect``, so their supply pins stayed open. ``check_power_grid`` alone had passed,
because it looks at the grid's shapes and not at every cell's pins.

The fix runs ``global_connect`` again after legalization, ahead of saving the database. The same run
then stopped on the next fault (r002).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Gate faults on supply pins
     - 80
     - 0
   * - core_clk WNS at ss (scratch top)
     - -0.960 ns
     - -0.960 ns
