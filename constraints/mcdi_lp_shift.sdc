# mcdi_lp, the power-recovered revision, scan shift mode: the figures of mcdi_spare

source constraints/mcdi_spare_shift.sdc
