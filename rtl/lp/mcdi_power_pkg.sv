// mcdi_lp: the SRAM ports and the register banks that load under an enable run on gated clocks
package mcdi_power_pkg;
  localparam bit CLOCK_GATES = 1'b1;
endpackage
