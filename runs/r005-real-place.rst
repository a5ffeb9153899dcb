r005-real-place: first placement of the mcdi RTL
================================================

The RTL synthesized to 30,417 cells with 8,618 registers (346,672 um2 of cells beside 2,088,656 um2
of SRAMs). The floorplan took 46.0% of that as a core of 2818.4 x 1879.5 um, with outer channels of
80 um, a central band of 886 um and macro gaps of 60.26 um. The gate at the end of placement was
clean from the first run, and both clocks met timing at ss with ideal clocks. The placement check
failed twice before it passed.

First, the vector SRAMs' ``dout1`` bits each load two registers of an array (``right_vector[0]``,
``right_vector[1]`` and so on) through ``a22o`` enable gates, which the step that moves read
registers to their pins did not follow::

    check_placed: FAIL u_core.u_vec_fwd.u_sram/dout1[9]: first register 729.7 um away

It now follows any small gate (three loads at most, not through a select pin) for two levels, and
moves the gates with their registers. Second, with 448 cells now crowding the pin fronts, two address
drivers were legalized out of reach::

    check_placed: FAIL u_core.u_win_next_odd.u_sram/addr1[2]: driver 36.5 um away

The drivers are now inserted before global placement and held fixed through it, like the read
registers, so the placer leaves room around them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers moved through buffers only
     - Through enable gates
     - Drivers before placement
   * - core_clk WNS / TNS at ss
     - 0.000 / 0.00 ns
     - 0.000 / 0.00 ns
     - -0.032 / -0.03 ns
   * - fab_clk WNS / TNS at ss
     - 0.000 / 0.00 ns
     - 0.000 / 0.00 ns
     - 0.000 / 0.00 ns
   * - dout1 pins over 100 um from a register
     - 64 (up to 1146.6 um once ``mux2`` was followed)
     - 0 (worst 29.7 um)
     - 0 (worst 26.9 um)
   * - Address or mask pins over 30 um from their driver
     - 0 (worst 27.8 um)
     - 2 (worst 36.5 um)
     - 0 (worst 28.6 um)
   * - Utilization (cells, taps, macros)
     - 48.5%
     - 48.5%
     - 48.5%

The worst core path (-0.03 ns) runs through about 40 gates of the candidate generator's address
arithmetic, from ``u_candgen.block_col[4]`` to ``u_candgen.next_even_addr[4]``, and is logic, not
wire. The picture showed the logic in one block in the middle of the band, with the band's east and
west ends nearly empty and the pass-through registers wherever the placer left them.

Unchecked here: clock tree, routing, hold with a real tree, IR drop.
