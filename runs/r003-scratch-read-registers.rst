r003-scratch-read-registers: dout1 registers far from their pins
=================================================================

``scripts/check_placed.tcl`` measures, for every SRAM ``dout1`` pin, the distance to the nearest
register in its fan-out. On the first placed scratch layout it failed on 47 pins::

    check_placed: FAIL u_win_prev_even.u_sram/dout1[2]: first register 1083.9 um away
    check_placed: FAIL u_vec_bwd.u_sram/dout1[3]: first register 915.0 um away
    check_placed: dout1_register_worst_um 1147.3

Timing-driven global placement pulled the window registers towards the candidate datapath in the
middle of the die and put inverter pairs on the ``dout1`` nets. Moving the registers after global
placement did not help, because the placer's buffers then sat between pin and register.

The fix places each first register (and the buffers and enable gates right in front of it) at its
pin before global placement, holds them fixed during it, and marks the ``dout1`` nets dont-touch.
The placer then arranges the rest of the logic around them. The same run also showed two macro gaps
of 59.3 um, which came from snapping each macro to the site grid on its own; the floorplan now rounds
each position up from the previous macro's edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst dout1 pin to first register
     - 1147.3 um
     - 22.1 um
   * - Worst address or mask pin to driver
     - 27.8 um
     - 22.6 um
   * - Narrowest macro gap
     - 59.3 um
     - 60.26 um
   * - core_clk WNS at ss
     - -0.960 ns
     - -0.866 ns
