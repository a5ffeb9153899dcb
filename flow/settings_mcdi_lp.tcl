# Power-recovered revision: mcdi_spare's floorplan, grid, pins and spare plan

source flow/settings_mcdi_spare.tcl
