# Module testbenches that catch the mutant survivors of the released RTL. Each must pass on rtl/
# and fail on every survivor's copy that it covers.

.PHONY: survivor-checks survivor-checks-bad ci-survivors

SURVIVORS := $(B)/survivors

# testbench files by module
SURVIVOR_FILES_candgen_tb := rtl/mcdi_power_pkg.sv rtl/mcdi_clock_gate.sv rtl/mcdi_win_addr.sv rtl/mcdi_candgen.sv
SURVIVOR_FILES_region_tb := rtl/mcdi_power_pkg.sv rtl/mcdi_clock_gate.sv rtl/mcdi_region.sv
SURVIVOR_FILES_lane_tb := rtl/mcdi_power_pkg.sv rtl/mcdi_clock_gate.sv rtl/mcdi_full_adder.sv rtl/mcdi_half_adder.sv \
    rtl/mcdi_sad_tree.sv rtl/mcdi_lane.sv
SURVIVOR_BENCHES := candgen_tb region_tb lane_tb

# survivor copy and the testbench that must fail it
SURVIVOR_CASES := survivor5_buf_busy:candgen_tb survivor18_even_unclamped:candgen_tb survivor97_last_slot:candgen_tb \
    survivor102_line_enable:region_tb survivor109_slot_capture:lane_tb

survivor-checks:
	@for bench in $(SURVIVOR_BENCHES); do \
	    case $$bench in \
	        candgen_tb) files="$(SURVIVOR_FILES_candgen_tb)" ;; \
	        region_tb) files="$(SURVIVOR_FILES_region_tb)" ;; \
	        lane_tb) files="$(SURVIVOR_FILES_lane_tb)" ;; \
	    esac; \
	    $(MODULE_CHECK_JOB) $(SURVIVORS)/released $$bench $$files tests/survivors/$$bench.sv || exit 1; \
	done

# Each copy must differ from rtl/ by its patch alone, and its testbench must fail on a CHECK FAIL line.
survivor-checks-bad:
	@for item in $(SURVIVOR_CASES); do \
	    case=$${item%%:*}; bench=$${item#*:}; copy=$(SURVIVORS)/$$case; \
	    case $$bench in \
	        candgen_tb) files="$(SURVIVOR_FILES_candgen_tb)" ;; \
	        region_tb) files="$(SURVIVOR_FILES_region_tb)" ;; \
	        lane_tb) files="$(SURVIVOR_FILES_lane_tb)" ;; \
	    esac; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	    patch -s -d $$copy -p1 < tests/survivors/$$case.patch || { echo "$$case: the patch did not apply"; exit 1; }; \
	    diff -rq rtl $$copy/rtl > /dev/null && { echo "$$case: the copy equals rtl/"; exit 1; }; \
	    if $(MODULE_CHECK_JOB) $$copy/run $$bench $$(printf "$$copy/%s " $$files) tests/survivors/$$bench.sv \
	        > $$copy/result.txt; then \
	        cat $$copy/result.txt; echo "$$case: $$bench passed the survivor's copy"; exit 1; fi; \
	    grep -q "^$$bench: CHECK FAIL at" $$copy/result.txt || \
	        { cat $$copy/result.txt; echo "$$case: $$bench failed without a CHECK FAIL line"; exit 1; }; \
	    echo "$$case: $$(grep -m 1 "^$$bench: CHECK FAIL at" $$copy/result.txt)"; \
	done
	@echo "$(words $(SURVIVOR_CASES)) survivor copies, each failed by its testbench as expected"

ci-survivors: survivor-checks survivor-checks-bad formal-interp-frozen formal-interp-frozen-bad

# Survivor 29 of the interpolator (!cur_tag_d2 stuck at 1 in tags_empty). The stream miter compares
# pixel pairs in transfer order, since the copies may differ in timing, and is bounded to
# INTERP29_DEPTH cycles from reset. The buffer check is a proof for every depth.
INTERP29 := $(B)/formal/interp_survivor29
INTERP29_DEPTH ?= 40
INTERP29_TIMEOUT ?= 1800
INTERP29_FILES := rtl/mcdi_power_pkg.sv rtl/mcdi_win_addr.sv rtl/mcdi_interp.sv
INTERP29_TAGS := !cur_read \&\& !cur_tag_d1 \&\& !cur_tag_d2 \&\&
INTERP29_OUTPUT := assign out_data = {measure_cur, interpolated, measure_label};

.PHONY: interp-survivor29-copies formal-interp-survivor29 formal-interp-survivor29-bad \
        formal-interp-frozen formal-interp-frozen-bad

# survivor copy, the same with the interpolated pixel inverted, and a copy that also drops !cur_tag_d1
interp-survivor29-copies:
	@rm -rf $(INTERP29) && mkdir -p $(INTERP29)
	@cp tests/formal/interp_survivor29/* $(INTERP29_FILES) $(INTERP29)/
	@sed -e 's/^module mcdi_interp (/module mcdi_interp_mutant (/' \
	    -e 's/$(INTERP29_TAGS)/!cur_read \&\& !cur_tag_d1 \&\& 1'"'"'b1 \&\&/' \
	    rtl/mcdi_interp.sv > $(INTERP29)/interp_mutant.sv
	@sed -e 's/^module mcdi_interp (/module mcdi_interp_mutant (/' \
	    -e 's/$(INTERP29_TAGS)/!cur_read \&\& !cur_tag_d1 \&\& 1'"'"'b1 \&\&/' \
	    -e 's/$(INTERP29_OUTPUT)/assign out_data = {measure_cur, ~interpolated, measure_label};/' \
	    rtl/mcdi_interp.sv > $(INTERP29)/fault_mutant.sv
	@sed -e 's/^module mcdi_interp (/module mcdi_interp_mutant (/' \
	    -e 's/$(INTERP29_TAGS)/!cur_read \&\& 1'"'"'b1 \&\& 1'"'"'b1 \&\&/' \
	    rtl/mcdi_interp.sv > $(INTERP29)/frozen_mutant.sv
	@for copy in interp_mutant:2 fault_mutant:3 frozen_mutant:2; do \
	    test "$$(diff rtl/mcdi_interp.sv $(INTERP29)/$${copy%:*}.sv | grep -c '^>')" = $${copy#*:} || \
	        { echo "$${copy%:*}: the mutation did not apply"; exit 1; }; done
	@sed -i 's/^stream: depth .*/stream: depth $(INTERP29_DEPTH)/' $(INTERP29)/interp_survivor29.sby

# A time-out or an undecided run fails here, since only a DONE (PASS) line passes.
formal-interp-survivor29: interp-survivor29-copies
	@(cd $(INTERP29) && timeout $(INTERP29_TIMEOUT) taskset -c $(PIN_CPUS) sby -f interp_survivor29.sby stream \
	    > stream.log 2>&1); grep -E 'DONE' $(INTERP29)/stream.log | tail -n 1
	@grep -q 'DONE (PASS' $(INTERP29)/stream.log || { echo "the stream miter did not pass to depth $(INTERP29_DEPTH)"; exit 1; }
	@echo "survivor 29: equal pixel streams for $(INTERP29_DEPTH) cycles from reset (bounded)"

formal-interp-survivor29-bad: interp-survivor29-copies
	@(cd $(INTERP29) && timeout $(INTERP29_TIMEOUT) taskset -c $(PIN_CPUS) sby -f interp_survivor29.sby fault \
	    > fault.log 2>&1); grep -E 'Assert failed|DONE' $(INTERP29)/fault.log | tail -n 2
	@grep -q 'DONE (FAIL' $(INTERP29)/fault.log || { echo "the stream miter did not fail the faulty copy"; exit 1; }

formal-interp-frozen: interp-survivor29-copies
	@(cd $(INTERP29) && timeout 25 taskset -c $(PIN_CPUS) sby -f frozen.sby frozen > frozen.log 2>&1); \
	    grep -E 'DONE' $(INTERP29)/frozen.log | tail -n 1
	@grep -q 'successful proof by k-induction' $(INTERP29)/frozen.log && grep -q 'DONE (PASS' $(INTERP29)/frozen.log || \
	    { echo "the buffer check was not proved"; exit 1; }

formal-interp-frozen-bad: interp-survivor29-copies
	@(cd $(INTERP29) && timeout 25 taskset -c $(PIN_CPUS) sby -f frozen.sby fault > frozen_fault.log 2>&1); \
	    grep -E 'Assert failed|DONE' $(INTERP29)/frozen_fault.log | tail -n 2
	@grep -q 'DONE (FAIL' $(INTERP29)/frozen_fault.log || { echo "the buffer check did not fail the copy without !cur_tag_d1"; exit 1; }
