# mcdi_meco, laid out from its patched sources: mcdi_spare's settings

source flow/settings_mcdi_spare.tcl

# clock trees and routing
# Detailed placement flipped 37 and2_0 cells of this layout, whose npc shape then lies on the east
# side, and one met an o21ai_0 (npc.2 at 2,464.14, 1,059.18 um in its first sign-off), so they keep a
# free site on both sides, as in mcdi_lp.
set and2_padding {-left 1 -right 1}
