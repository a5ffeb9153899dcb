# mcdi_compact, mcdi_lp in the smaller slot, functional mode: the figures of mcdi_lp

source constraints/mcdi_lp_func.sdc
