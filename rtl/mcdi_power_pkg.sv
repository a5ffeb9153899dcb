// Clock gating of the SRAM ports and buffer banks, off in every revision but mcdi_lp
package mcdi_power_pkg;
  localparam bit CLOCK_GATES = 1'b0;
endpackage
