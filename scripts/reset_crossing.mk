# Reset-domain crossings of the RTL in functional mode. No register may sample the other domain's reset
# unless that reset also holds it, or it is the first stage of a synchronizer.

.PHONY: reset-crossing reset-crossing-cases

RESET_CROSSING := $(B)/reset_crossing
RESET_CROSSING_ROOT ?= .
RESET_CROSSING_RUN = taskset -c $(PIN_CPUS) $(PYTHON) scripts/reset_crossing.py

reset-crossing:
	@mkdir -p $(RESET_CROSSING)
	@$(RESET_CROSSING_RUN) --design $(DESIGN_JSON) --root $(RESET_CROSSING_ROOT) --out $(RESET_CROSSING)

# Two small designs: the good one takes the core reset through a level synchronizer and must pass, the
# bad one feeds a reset synchronizer's output to two registers and must fail with the lines of its .expect.
RESET_CROSSING_CASE = $(RESET_CROSSING_RUN) --top reset_crossing_$(1) --files tests/cases/reset_crossing_$(1).sv \
    --tie test_mode --out $(RESET_CROSSING)/case_$(1) > $(RESET_CROSSING)/case_$(1).txt

reset-crossing-cases:
	@mkdir -p $(RESET_CROSSING)
	@$(call RESET_CROSSING_CASE,good) || \
	    { cat $(RESET_CROSSING)/case_good.txt; echo "reset crossing failed the good case"; exit 1; }
	@tail -n 1 $(RESET_CROSSING)/case_good.txt
	@if $(call RESET_CROSSING_CASE,bad); then \
	    cat $(RESET_CROSSING)/case_bad.txt; echo "reset crossing passed the bad case"; exit 1; fi
	@cat $(RESET_CROSSING)/case_bad.txt
	@while read -r expected; do \
	    grep -qF -- "$$expected" $(RESET_CROSSING)/case_bad.txt || { echo "reset crossing missed: $$expected"; exit 1; }; \
	done < tests/cases/reset_crossing_bad.expect
	@echo "reset crossing passed the good case and failed the bad one as expected"
