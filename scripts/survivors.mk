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
SURVIVOR_CASES := survivor5_buf_busy:candgen_tb survivor18_even_unclamped:candgen_tb survivor95_last_slot:candgen_tb \
    survivor101_line_enable:region_tb survivor109_slot_capture:lane_tb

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

ci-survivors: survivor-checks survivor-checks-bad formal-interp-lines formal-interp-lines-bad

# The interpolator's own line assertions (no return lands in a full line, no line is read while its
# last read for the block before is on the way, the send never waits on a line that no load will
# fill), proved from reset for every depth by k-induction, with every input free and the invariants
# of tests/formal/interp_lines/lines.sv. Two covers show that the free inputs reach the overlap: a
# return of the next block landing beside the send (step 24) and the second block's send (step 46).
# A copy whose field n reads ignore the full lines must fail.
INTERP_LINES := $(B)/formal/interp_lines
INTERP_LINES_TIMEOUT ?= 600
INTERP_LINES_FILES := rtl/mcdi_power_pkg.sv rtl/mcdi_win_addr.sv rtl/mcdi_interp.sv
INTERP_LINES_GATE := \&\& !line_full\[cur_line\] \&\& !cur_busy_next

.PHONY: interp-lines-copies formal-interp-lines formal-interp-lines-bad

interp-lines-copies:
	@rm -rf $(INTERP_LINES) && mkdir -p $(INTERP_LINES)
	@cp tests/formal/interp_lines/* $(INTERP_LINES_FILES) $(INTERP_LINES)/
	@sed -e 's/$(INTERP_LINES_GATE)/\&\& !cur_busy_next/' rtl/mcdi_interp.sv > $(INTERP_LINES)/fault_copy.sv
	@test "$$(diff rtl/mcdi_interp.sv $(INTERP_LINES)/fault_copy.sv | grep -c '^>')" = 1 || \
	    { echo "fault_copy: the change did not apply"; exit 1; }

# A time-out, an undecided induction or an unreached cover fails here.
formal-interp-lines: interp-lines-copies
	@(cd $(INTERP_LINES) && timeout $(INTERP_LINES_TIMEOUT) taskset -c $(PIN_CPUS) sby -f lines.sby lines \
	    > lines.log 2>&1); grep -E 'DONE' $(INTERP_LINES)/lines.log | tail -n 1
	@grep -q 'successful proof by k-induction' $(INTERP_LINES)/lines.log && grep -q 'DONE (PASS' $(INTERP_LINES)/lines.log || \
	    { echo "the line assertions were not proved"; exit 1; }
	@(cd $(INTERP_LINES) && timeout $(INTERP_LINES_TIMEOUT) taskset -c $(PIN_CPUS) sby -f lines.sby reach \
	    > reach.log 2>&1); grep -E 'reached cover' $(INTERP_LINES)/reach.log
	@grep -q 'DONE (PASS' $(INTERP_LINES)/reach.log && test "$$(grep -c 'reached cover' $(INTERP_LINES)/reach.log)" = 2 || \
	    { echo "a cover of the line check was not reached within 70 cycles"; exit 1; }

formal-interp-lines-bad: interp-lines-copies
	@(cd $(INTERP_LINES) && timeout $(INTERP_LINES_TIMEOUT) taskset -c $(PIN_CPUS) sby -f lines.sby fault \
	    > fault.log 2>&1); grep -E 'Assert failed|DONE' $(INTERP_LINES)/fault.log | tail -n 2
	@grep -q 'DONE (FAIL' $(INTERP_LINES)/fault.log || { echo "the line assertions did not fail the copy whose field n reads ignore full lines"; exit 1; }
