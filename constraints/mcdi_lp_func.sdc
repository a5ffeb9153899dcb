# mcdi_lp, the power-recovered revision, functional mode: the figures of mcdi_spare

source constraints/mcdi_spare_func.sdc
