# mcdi_compact, mcdi_lp in the smaller slot, scan shift mode: the figures of mcdi_lp

source constraints/mcdi_lp_shift.sdc
