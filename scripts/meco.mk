# Revision mcdi_meco: a copy of the sources with the patches of eco/, its testbench, and the
# bench's new scenes against the released RTL, which must fail.

.PHONY: meco-source meco-bench meco-bench-bad meco-four-state

MECO_DIR := build/mcdi_meco
MECO_SOURCE := $(MECO_DIR)/source
MECO_PATCHES := eco/meco_rtl.patch eco/meco_model.patch eco/meco_bench.patch
# plusarg of the patched bench that runs the new scenes after a released test
MECO_RUN := meco_rule

# copy_patched: folder, patches
define copy_patched
rm -rf $(1) && mkdir -p $(1) && cp -r design.json rtl model tb sim $(1)/ && \
for patch in $(2); do \
    patch -s -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
done
endef

# The copy is made again on every call, so it always follows the released sources. Its design
# file names the copy's files from the project root, as sign-off reads them. Sign-off takes twelve
# runs at most and the released bench has twelve, so the new scenes run after test=stalls seed 7
# (+meco_rule), and the design file lists every released run. copy_design.py fails unless it
# equals the copy's tb/runs.txt and carries each released run once.
meco-source:
	@$(call copy_patched,$(MECO_SOURCE),$(MECO_PATCHES))
	@$(PYTHON) scripts/copy_design.py $(MECO_SOURCE) $(MECO_DIR)/design_meco.json
	@echo "mcdi_meco sources in $(MECO_SOURCE), design file $(MECO_DIR)/design_meco.json"

# every run of the copy's tb/runs.txt on the patched RTL
meco-bench: meco-source
	@BENCH_BUILD=$(abspath $(MECO_DIR))/verilator BENCH_THREADS=$(THREADS) \
	    taskset -c $(PIN_CPUS) $(MECO_SOURCE)/tb/run_verilator.sh > $(MECO_DIR)/bench.txt 2>&1; \
	    status=$$?; cat $(MECO_DIR)/bench.txt; \
	    test $$status -eq 0 || exit 1; \
	    grep -q '^PASS [^ ]*,$(MECO_RUN) ' $(MECO_DIR)/bench.txt || { echo "no run with $(MECO_RUN) passed"; exit 1; }

# The copy's runs again in the four-state simulator, which also checks the RTL's assertions. The
# runner finds its sources from its own folder, so it goes into the copy.
meco-four-state: meco-source
	@mkdir -p $(MECO_SOURCE)/tools && cp tools/run_sim.sh $(MECO_SOURCE)/tools/
	@BENCH_BUILD=$(abspath $(MECO_DIR))/four_state BENCH_THREADS=$(THREADS) \
	    taskset -c $(PIN_CPUS) $(MECO_SOURCE)/tools/run_sim.sh

# The released RTL with the patched model and bench must fail the run with the new scenes, and
# every failure must be a pixel source where the old rule sends a blend (0) and the new one votes
# for previous or next. Since the interpolator's loads overlap the send, the released part of the
# run reaches the rule at field 3, and the testbench stops at its 20th error before the scenes
# (run r424).
MECO_BAD := $(MECO_DIR)/released_rtl
MECO_BAD_PATCHES ?= eco/meco_model.patch eco/meco_bench.patch
MECO_BAD_MESSAGE := pixel pair .* source [12], got [0-9a-f]+ source 0
meco-bench-bad:
	@$(call copy_patched,$(MECO_BAD)/source,$(MECO_BAD_PATCHES))
	@if BENCH_BUILD=$(abspath $(MECO_BAD))/verilator BENCH_THREADS=$(THREADS) \
	    taskset -c $(PIN_CPUS) $(MECO_BAD)/source/tb/run_verilator.sh $(MECO_RUN) > $(MECO_BAD)/result.txt 2>&1; then \
	    cat $(MECO_BAD)/result.txt; echo "the released RTL passed the run with $(MECO_RUN)"; exit 1; fi
	@! grep -q '^build failed' $(MECO_BAD)/result.txt || { cat $(MECO_BAD)/result.txt; echo "the bench did not build"; exit 1; }
	@test "$$(grep -c '^FAIL [^ ]*,$(MECO_RUN) ' $(MECO_BAD)/result.txt)" -eq 1 || \
	    { cat $(MECO_BAD)/result.txt; echo "no failed run with $(MECO_RUN)"; exit 1; }
	@log=$$(ls $(MECO_BAD)/verilator/*,$(MECO_RUN).log); \
	    grep -m 1 -E 'BENCH FAIL at .*$(MECO_BAD_MESSAGE)' $$log || \
	    { grep -m 3 'BENCH FAIL' $$log; echo "the run failed, but not on a pixel source"; exit 1; }; \
	    test "$$(grep 'BENCH FAIL at ' $$log | grep -c -v -E '$(MECO_BAD_MESSAGE)')" -eq 0 || \
	    { grep 'BENCH FAIL at ' $$log | grep -m 3 -v -E '$(MECO_BAD_MESSAGE)'; echo "the run failed on more than pixel sources"; exit 1; }
	@echo "the released RTL failed the run with $(MECO_RUN) on pixel sources alone, as expected"
