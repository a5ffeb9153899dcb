# Figures of the interface specification, measured by tb/mcdi_rates_tb.sv outside CI, for example
# make rates RATES_ARGS="+measure=rate +sizes=12x4,90x2 +hold=60 +spread=500 +stride=3 +seed=2"

.PHONY: rates

RATES_ARGS ?= +measure=throughput +sizes=1x1,2x1,1x2,2x2,3x1,3x2,4x2,8x4,90x2,90x60,90x72 +seed=1

rates:
	@$(RATES_JOB) $(B)/rates $(RATES_ARGS)
