# Power-recovered revision: mcdi_spare's floorplan, grid, pins and spare plan

source flow/settings_mcdi_spare.tcl

# floorplan
# Gating removes the banks' load multiplexers (about 6% of the cell area), so the core that the
# utilization would give shrinks. mcdi_spare's core keeps the socket: outline, macro places and pins.
set core_size {2844.64 1898.56}

# clock trees and routing
# A flipped and2_0 has its npc shape on the east side, where one met an o21ai_0 in this layout's
# first sign-off (npc.2 at 791.58, 727.40 um), so it keeps a free site on both sides.
set and2_padding {-left 1 -right 1}
