# Power of a sign-off run by group, unit, SRAM port, clock gate and bank, or of two runs side by side.

.PHONY: power-table

POWER_BEFORE ?= build/signoff/mcdi_spare
POWER_AFTER ?=

power-table:
	$(PYTHON) scripts/power_breakdown.py $(if $(POWER_AFTER),--before $(POWER_BEFORE) --after $(POWER_AFTER),$(POWER_BEFORE))
