# STATUS and BLOCKS after core and fabric resets, in the status testbench, the status registers with
# one net from the crossing arriving late, mcdi with its synchronizers sampling late, and the
# reset-domain crossings, each also on a copy of the RTL with the status return of release 1.4.1
# (tests/cases/status_released.patch), which all four must fail. The status testbench must also fail
# survivor 20, whose copy of the fabric reset on core_clk never clears its second stage.

.PHONY: status-bench status-bench-bad status-bench-survivor20 crossing-bench crossing-bench-bad reset-crossing-released \
        late-sample-bench late-sample-bench-off late-sample-bench-bad late-sample-bench-margin \
        ci-status

STATUS_DIR := $(B)/status
STATUS_RELEASED := $(STATUS_DIR)/released
STATUS_BENCH_FILES := model/mcdi_model.sv tb/mcdi_stim_pkg.sv tb/mcdi_status_tb.sv

status-bench:
	@$(MODULE_CHECK_JOB) $(STATUS_DIR)/rtl mcdi_status_tb $(wildcard sim/*.v) $(RTL_FILES) $(STATUS_BENCH_FILES)

# The copy must differ from rtl/ by the patch alone.
$(STATUS_RELEASED)/rtl.copied: FORCE
	@rm -rf $(STATUS_RELEASED) && mkdir -p $(STATUS_RELEASED) && cp -r rtl $(STATUS_RELEASED)/
	@patch -s -d $(STATUS_RELEASED) -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/status_released.patch || \
	    { echo "tests/cases/status_released.patch does not apply"; exit 1; }
	@! diff -rq rtl $(STATUS_RELEASED)/rtl > /dev/null || { echo "the released copy equals rtl/"; exit 1; }
	@touch $@

status-bench-bad: $(STATUS_RELEASED)/rtl.copied
	@if $(MODULE_CHECK_JOB) $(STATUS_RELEASED)/run mcdi_status_tb $(wildcard sim/*.v) \
	    $(addprefix $(STATUS_RELEASED)/,$(RTL_FILES)) $(STATUS_BENCH_FILES) > $(STATUS_RELEASED)/bench.txt; then \
	    cat $(STATUS_RELEASED)/bench.txt; echo "the status testbench passed the released status return"; exit 1; fi
	@grep -q '^mcdi_status_tb: CHECK FAIL at' $(STATUS_RELEASED)/bench.txt || \
	    { cat $(STATUS_RELEASED)/bench.txt; echo "the status testbench failed without a CHECK FAIL line"; exit 1; }
	@grep -m 1 '^mcdi_status_tb: CHECK FAIL at' $(STATUS_RELEASED)/bench.txt
	@echo "the status testbench failed the released status return as expected"

STATUS_SURVIVOR20 := $(STATUS_DIR)/survivor20

$(STATUS_SURVIVOR20)/rtl.copied: FORCE
	@rm -rf $(STATUS_SURVIVOR20) && mkdir -p $(STATUS_SURVIVOR20) && cp -r rtl $(STATUS_SURVIVOR20)/
	@patch -s -d $(STATUS_SURVIVOR20) -p1 --fuzz=0 --no-backup-if-mismatch < tests/survivors/survivor20_fab_copy_unreset.patch || \
	    { echo "tests/survivors/survivor20_fab_copy_unreset.patch does not apply"; exit 1; }
	@! diff -rq rtl $(STATUS_SURVIVOR20)/rtl > /dev/null || { echo "the survivor 20 copy equals rtl/"; exit 1; }
	@touch $@

status-bench-survivor20: $(STATUS_SURVIVOR20)/rtl.copied
	@if $(MODULE_CHECK_JOB) $(STATUS_SURVIVOR20)/run mcdi_status_tb $(wildcard sim/*.v) \
	    $(addprefix $(STATUS_SURVIVOR20)/,$(RTL_FILES)) $(STATUS_BENCH_FILES) > $(STATUS_SURVIVOR20)/bench.txt; then \
	    cat $(STATUS_SURVIVOR20)/bench.txt; echo "the status testbench passed survivor 20"; exit 1; fi
	@grep -q '^mcdi_status_tb: CHECK FAIL at' $(STATUS_SURVIVOR20)/bench.txt || \
	    { cat $(STATUS_SURVIVOR20)/bench.txt; echo "the status testbench failed survivor 20 without a CHECK FAIL line"; exit 1; }
	@grep -m 1 '^mcdi_status_tb: CHECK FAIL at' $(STATUS_SURVIVOR20)/bench.txt
	@echo "the status testbench failed survivor 20 as expected"

# late nets of the crossing
CROSSING_MODULES := rtl/mcdi_sync.sv rtl/mcdi_reset_sync.sv rtl/mcdi_clock_gate.sv rtl/mcdi_ahb_regs.sv rtl/mcdi_cfg_cdc.sv

crossing-bench:
	@$(MODULE_CHECK_JOB) $(STATUS_DIR)/crossing mcdi_crossing_tb $(CROSSING_MODULES) tb/mcdi_crossing_tb.sv

# The released copy must lose the abort of a pending START when abort_event comes 0.3 ns late.
crossing-bench-bad: $(STATUS_RELEASED)/rtl.copied
	@if $(MODULE_CHECK_JOB) $(STATUS_RELEASED)/crossing mcdi_crossing_tb $(addprefix $(STATUS_RELEASED)/,$(CROSSING_MODULES)) \
	    tb/mcdi_crossing_tb.sv > $(STATUS_RELEASED)/crossing.txt; then \
	    cat $(STATUS_RELEASED)/crossing.txt; echo "the crossing testbench passed the released status return"; exit 1; fi
	@grep '^mcdi_crossing_tb: [0-9]* cases' $(STATUS_RELEASED)/crossing/mcdi_crossing_tb.log
	@grep -m 1 '^CHECK FAIL at .*pending START, abort_event 0.30 ns late' $(STATUS_RELEASED)/crossing/mcdi_crossing_tb.log || \
	    { cat $(STATUS_RELEASED)/crossing.txt; echo "the crossing testbench failed the released copy, but not on the late abort"; exit 1; }
	@echo "the crossing testbench failed the released status return as expected"

# Late samples in the crossing's synchronizers. Injection is on unless tests/cases/late_samples_off.sv
# comes first. The released copy must fail, and so must a copy whose abort of a completed field relies
# on the done synchronizer taking its input at the first edge, while it passes without injection.
LATE_SAMPLE_DIR := $(STATUS_DIR)/late_sample
LATE_SAMPLE_FILES := model/mcdi_model.sv tb/mcdi_stim_pkg.sv tb/mcdi_late_sample_tb.sv
LATE_SAMPLE_MARGIN := $(STATUS_DIR)/late_sample_margin

late-sample-bench:
	@$(MODULE_CHECK_JOB) $(LATE_SAMPLE_DIR)/on mcdi_late_sample_tb $(wildcard sim/*.v) $(RTL_FILES) $(LATE_SAMPLE_FILES)

late-sample-bench-off:
	@$(MODULE_CHECK_JOB) $(LATE_SAMPLE_DIR)/off mcdi_late_sample_tb $(wildcard sim/*.v) $(RTL_FILES) \
	    tests/cases/late_samples_off.sv $(LATE_SAMPLE_FILES)
	@grep '^mcdi_late_sample_tb: late samples off' $(LATE_SAMPLE_DIR)/off/mcdi_late_sample_tb.log

late-sample-bench-bad: $(STATUS_RELEASED)/rtl.copied
	@if $(MODULE_CHECK_JOB) $(STATUS_RELEASED)/late_sample mcdi_late_sample_tb $(wildcard sim/*.v) \
	    $(addprefix $(STATUS_RELEASED)/,$(RTL_FILES)) $(LATE_SAMPLE_FILES) > $(STATUS_RELEASED)/late_sample.txt; then \
	    cat $(STATUS_RELEASED)/late_sample.txt; echo "the late-sample testbench passed the released status return"; exit 1; fi
	@grep '^mcdi_late_sample_tb: [0-9]* cases' $(STATUS_RELEASED)/late_sample/mcdi_late_sample_tb.log || \
	    { cat $(STATUS_RELEASED)/late_sample.txt; echo "the late-sample testbench did not finish on the released copy"; exit 1; }
	@grep -m 1 '^CHECK FAIL at .*\(STATUS\|done\|abort\)' $(STATUS_RELEASED)/late_sample/mcdi_late_sample_tb.log || \
	    { cat $(STATUS_RELEASED)/late_sample.txt; echo "the late-sample testbench failed the released copy without a STATUS check"; exit 1; }
	@echo "the late-sample testbench failed the released status return as expected"

$(LATE_SAMPLE_MARGIN)/rtl.copied: FORCE
	@rm -rf $(LATE_SAMPLE_MARGIN) && mkdir -p $(LATE_SAMPLE_MARGIN) && cp -r rtl $(LATE_SAMPLE_MARGIN)/
	@patch -s -d $(LATE_SAMPLE_MARGIN) -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/late_sample_abort_margin.patch || \
	    { echo "tests/cases/late_sample_abort_margin.patch does not apply"; exit 1; }
	@! diff -rq rtl $(LATE_SAMPLE_MARGIN)/rtl > /dev/null || { echo "the margin copy equals rtl/"; exit 1; }
	@touch $@

late-sample-bench-margin: $(LATE_SAMPLE_MARGIN)/rtl.copied
	@$(MODULE_CHECK_JOB) $(LATE_SAMPLE_MARGIN)/off mcdi_late_sample_tb $(wildcard sim/*.v) \
	    $(addprefix $(LATE_SAMPLE_MARGIN)/,$(RTL_FILES)) tests/cases/late_samples_off.sv $(LATE_SAMPLE_FILES) || \
	    { echo "the late-sample testbench failed the margin copy without injection"; exit 1; }
	@if $(MODULE_CHECK_JOB) $(LATE_SAMPLE_MARGIN)/on mcdi_late_sample_tb $(wildcard sim/*.v) \
	    $(addprefix $(LATE_SAMPLE_MARGIN)/,$(RTL_FILES)) $(LATE_SAMPLE_FILES) > $(LATE_SAMPLE_MARGIN)/on.txt; then \
	    cat $(LATE_SAMPLE_MARGIN)/on.txt; echo "the late-sample testbench passed the margin copy with injection"; exit 1; fi
	@grep '^mcdi_late_sample_tb: [0-9]* cases' $(LATE_SAMPLE_MARGIN)/on/mcdi_late_sample_tb.log || \
	    { cat $(LATE_SAMPLE_MARGIN)/on.txt; echo "the late-sample testbench did not finish on the margin copy"; exit 1; }
	@grep -m 1 '^CHECK FAIL at .*field completed .* abort at edge [0-9]' $(LATE_SAMPLE_MARGIN)/on/mcdi_late_sample_tb.log || \
	    { cat $(LATE_SAMPLE_MARGIN)/on.txt; echo "the late-sample testbench failed the margin copy, but not on done with abort"; exit 1; }
	@echo "the late-sample testbench failed the margin copy with injection only, as expected"

reset-crossing-released: $(STATUS_RELEASED)/rtl.copied
	@if $(MAKE) --no-print-directory reset-crossing RESET_CROSSING_ROOT=$(STATUS_RELEASED) \
	    RESET_CROSSING=$(STATUS_RELEASED)/reset_crossing > $(STATUS_RELEASED)/reset_crossing.txt 2>&1; then \
	    cat $(STATUS_RELEASED)/reset_crossing.txt; echo "reset crossing passed the released status return"; exit 1; fi
	@grep -q 'u_cfg_cdc.pending in fab_clk samples core_rst_n' $(STATUS_RELEASED)/reset_crossing.txt || \
	    { cat $(STATUS_RELEASED)/reset_crossing.txt; echo "reset crossing missed pending"; exit 1; }
	@grep 'reset crossing FAIL' $(STATUS_RELEASED)/reset_crossing.txt
	@echo "reset crossing failed the released status return as expected"

ci-status: status-bench status-bench-bad status-bench-survivor20 crossing-bench crossing-bench-bad late-sample-bench \
           late-sample-bench-off late-sample-bench-bad late-sample-bench-margin reset-crossing reset-crossing-cases \
           reset-crossing-released
