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

ci-survivors: survivor-checks survivor-checks-bad
