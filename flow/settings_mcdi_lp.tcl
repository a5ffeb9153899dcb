# Power-recovered revision: mcdi_spare's floorplan, grid, pins and spare plan

source flow/settings_mcdi_spare.tcl

# floorplan
# Gating removes the banks' load multiplexers (about 6% of the cell area), so the core that the
# utilization would give shrinks. mcdi_spare's core keeps the socket: outline, macro places and pins.
set core_size {2844.64 1898.56}
