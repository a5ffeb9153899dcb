# Checks beside the flow: reset X check of the RTL, gated SRAM port clocks, scan shift and spare-flop capture on the
# stitched netlist, clock trees.
# Each has a -bad target that runs it on a faulty copy and passes only if the check fails there.

.PHONY: xcheck xcheck-bad ahb-reset-check ahb-reset-check-bad scan-shift scan-shift-bad check-clocks check-clocks-bad check-clocks-rc-bad check-clocks-sram-bad bench-cases check-spares \
        check-spares-bad check-spares-strip-bad spare-capture spare-capture-bad sram-gate sram-gate-bad checks-lp \
        check-reserve check-reserve-bad

CHECKS := $(B)/checks

# reset X check
xcheck:
	@mkdir -p $(CHECKS)
	@PIN_CPUS=$(PIN_CPUS) tools/xcheck.sh . $(CHECKS)/xcheck

# A copy of the RTL loses the reset of one control register.
xcheck-bad:
	@rm -rf $(CHECKS)/xcheck_bad && mkdir -p $(CHECKS)/xcheck_bad/source
	@cp -r $(DESIGN_JSON) rtl sim $(CHECKS)/xcheck_bad/source/
	@patch -s -d $(CHECKS)/xcheck_bad/source -p1 < tests/cases/xcheck_no_reset.patch
	@if PIN_CPUS=$(PIN_CPUS) tools/xcheck.sh $(CHECKS)/xcheck_bad/source $(CHECKS)/xcheck_bad \
	    > $(CHECKS)/xcheck_bad/result.txt; then \
	    cat $(CHECKS)/xcheck_bad/result.txt; echo "xcheck passed an RTL copy without a reset"; exit 1; fi
	@grep -E 'unknown|FAIL' $(CHECKS)/xcheck_bad/result.txt | head -n 4
	@grep -q 'vec_valid unknown' $(CHECKS)/xcheck_bad/result.txt || { echo "xcheck failed, but not on vec_valid"; exit 1; }
	@echo "xcheck failed the RTL copy without a reset, as expected"

# gated SRAM port clocks, which exist in mcdi_lp alone, so its design file is the default
SRAM_GATE_DESIGN ?= design_lp.json
SRAM_GATE_BAD_PATCHES := no_extra_edge reset_clear

sram-gate:
	@mkdir -p $(CHECKS)
	@DESIGN_JSON=$(SRAM_GATE_DESIGN) $(SRAM_GATE_JOB) . $(CHECKS)/sram_gate

# Two faulty copies of the RTL: one gates each port with its select alone, so a port's clock stops
# latched as writing and a later read of that word is unknown. The other clears the late term in
# reset, so only the read after a reset in a write burst may fail.
sram-gate-bad:
	@for case in $(SRAM_GATE_BAD_PATCHES); do \
	    work=$(CHECKS)/sram_gate_$$case; \
	    rm -rf $$work && mkdir -p $$work/source && cp -r $(SRAM_GATE_DESIGN) rtl sim $$work/source/ && \
	    patch -s -d $$work/source -p1 < tests/cases/sram_gate_$$case.patch || exit 1; \
	    if DESIGN_JSON=$(SRAM_GATE_DESIGN) $(SRAM_GATE_JOB) $$work/source $$work > $$work/result.txt; then \
	        cat $$work/result.txt; echo "sram_gate passed the copy with $$case"; exit 1; fi; \
	    grep 'unknown data' $$work/result.txt | head -n 4; \
	done
	@grep -q 'read after the write port stopped: 512x32 read of word 5 returned unknown data' \
	    $(CHECKS)/sram_gate_no_extra_edge/result.txt || { echo "sram_gate failed the select-only gate, but not on the unknown read"; exit 1; }
	@grep -q 'read after a reset in a write burst: 512x32 read of word 43 returned unknown data' \
	    $(CHECKS)/sram_gate_reset_clear/result.txt || { echo "sram_gate failed the cleared late term, but not on the read after reset"; exit 1; }
	@test -z "$$(grep 'SRAM GATE FAIL .* ns' $(CHECKS)/sram_gate_reset_clear/result.txt | grep -v 'read after a reset in a write burst')" || \
	    { echo "sram_gate failed the cleared late term outside the reset case"; exit 1; }
	@echo "sram_gate failed both faulty copies on the unknown read, as expected"

# mcdi_lp's RTL: the testbench in the four-state simulator, the reset X check and the SRAM gates, each bad case too
checks-lp:
	$(MAKE) --no-print-directory CONFIG=mcdi_lp bench-four-state xcheck xcheck-bad sram-gate sram-gate-bad

# Each faulty copy of tests/cases/bench_cases.txt must fail its runs with its message.
BENCH_CASE_JOBS ?= 4
bench-cases:
	@mkdir -p $(CHECKS)
	@taskset -c $(PIN_CPUS) scripts/bench_cases.sh $(CHECKS)/bench_cases $(BENCH_CASE_JOBS)

# The AHB slave across the fabric reset, on the RTL and on the faulty copy bench_ahb_reset, which
# the locked testbench passes at 13.333 ns (tests/cases/bench_cases.txt).
AHB_RESET_FILES := rtl/mcdi_power_pkg.sv rtl/mcdi_clock_gate.sv rtl/mcdi_ahb_regs.sv

ahb-reset-check:
	@$(MODULE_CHECK_JOB) $(CHECKS)/ahb_reset/rtl ahb_reset_tb $(AHB_RESET_FILES) tests/cases/ahb_reset_tb.sv

ahb-reset-check-bad:
	@rm -rf $(CHECKS)/ahb_reset/copy && mkdir -p $(CHECKS)/ahb_reset/copy && cp -r rtl $(CHECKS)/ahb_reset/copy/
	@patch -s -d $(CHECKS)/ahb_reset/copy -p1 < tests/cases/bench_ahb_reset.patch
	@if $(MODULE_CHECK_JOB) $(CHECKS)/ahb_reset/bad ahb_reset_tb $(addprefix $(CHECKS)/ahb_reset/copy/,$(AHB_RESET_FILES)) \
	    tests/cases/ahb_reset_tb.sv > $(CHECKS)/ahb_reset/bad.txt; then \
	    cat $(CHECKS)/ahb_reset/bad.txt; echo "ahb_reset_tb passed the faulty copy"; exit 1; fi
	@grep -q '^ahb_reset_tb: CHECK FAIL at' $(CHECKS)/ahb_reset/bad.txt || \
	    { cat $(CHECKS)/ahb_reset/bad.txt; echo "ahb_reset_tb failed without a CHECK FAIL line"; exit 1; }
	@grep -m 1 '^ahb_reset_tb: CHECK FAIL at' $(CHECKS)/ahb_reset/bad.txt
	@echo "ahb_reset_tb failed the faulty copy, as expected"

# scan shift
SCAN_NETLIST ?= $(B)/6_place.v
SCAN_LOG ?= $(LOGS)/6_place.log
SCAN_CUT_CHAIN ?= 3
SCAN_STAGE := $(if $(filter $(B)/6_place.v,$(SCAN_NETLIST)),$(B)/place.done)

scan-shift: $(SCAN_STAGE)
	@mkdir -p $(CHECKS)
	@PIN_CPUS=$(PIN_CPUS) THREADS=$(THREADS) tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_LOG) $(CHECKS)/scan_shift

# A copy of the netlist has one chain cut in the middle.
scan-shift-bad: $(SCAN_STAGE)
	@mkdir -p $(CHECKS)/scan_shift_bad
	@$(PYTHON) tests/cases/scan_cut_chain.py $(SCAN_NETLIST) $(CHECKS)/scan_shift_bad/cut.v --chain $(SCAN_CUT_CHAIN)
	@if PIN_CPUS=$(PIN_CPUS) THREADS=$(THREADS) tools/scan_shift.sh $(CHECKS)/scan_shift_bad/cut.v $(SCAN_LOG) \
	    $(CHECKS)/scan_shift_bad > $(CHECKS)/scan_shift_bad/result.txt; then \
	    cat $(CHECKS)/scan_shift_bad/result.txt; echo "scan shift passed a netlist with a cut chain"; exit 1; fi
	@grep 'FAIL' $(CHECKS)/scan_shift_bad/result.txt
	@test "$$(grep -c 'SCAN FAIL chain' $(CHECKS)/scan_shift_bad/result.txt)" -eq 1 && \
	    grep -q 'SCAN FAIL chain $(SCAN_CUT_CHAIN):' $(CHECKS)/scan_shift_bad/result.txt || \
	    { echo "scan shift did not name chain $(SCAN_CUT_CHAIN) alone"; exit 1; }
	@echo "scan shift failed chain $(SCAN_CUT_CHAIN) of the cut netlist, as expected"

# spare flops through shift, capture and a test-mode reset, on the final netlist
CAPTURE_NETLIST ?= $(B)/9_final.v

spare-capture:
	@test -s $(CAPTURE_NETLIST) || { echo "spare_capture: FAIL no netlist $(CAPTURE_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)
	@PIN_CPUS=$(PIN_CPUS) THREADS=$(THREADS) tools/spare_capture.sh $(CAPTURE_NETLIST) $(CHECKS)/spare_capture

# A copy of the netlist has one spare flop's D on its high tie and another's reset on its low tie.
spare-capture-bad:
	@test -s $(CAPTURE_NETLIST) || { echo "spare_capture: FAIL no netlist $(CAPTURE_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/spare_capture_bad
	@sed -f tests/cases/spare_capture_bad.sed $(CAPTURE_NETLIST) > $(CHECKS)/spare_capture_bad/bad.v
	@if PIN_CPUS=$(PIN_CPUS) THREADS=$(THREADS) tools/spare_capture.sh $(CHECKS)/spare_capture_bad/bad.v \
	    $(CHECKS)/spare_capture_bad > $(CHECKS)/spare_capture_bad/result.txt; then \
	    cat $(CHECKS)/spare_capture_bad/result.txt; echo "spare capture passed the faulty netlist"; exit 1; fi
	@grep -E 'spare_(13: Q 0 after shifting ones|30: idle, captured 1)' $(CHECKS)/spare_capture_bad/result.txt
	@test "$$(grep -cE 'spare_(13: Q 0 after shifting ones|30: idle, captured 1)' $(CHECKS)/spare_capture_bad/result.txt)" -eq 2 || \
	    { echo "spare capture failed, but not on both faulty flops"; exit 1; }
	@echo "spare capture failed both faulty flops, as expected"

# clock trees
CLOCK_DEF ?= $(B)/7_cts.def
FLOORPLAN_DEF ?= $(B)/2_floorplan.def
CLOCK_CORNERS := ss ff

# Routed layouts are extracted by OpenROAD, whose extractor the kit's rules are made for.
RC_RUN = $(PINNED) openroad -exit -no_splash -no_init -threads $(THREADS)

# run_clock_check: DEF, corner, log, more environment
# The parasitics go beside the log.
define run_clock_check
test -s $(1) || { echo "check_clocks: FAIL no layout $(1)"; exit 1; }; \
rm -f $(3); \
$(if $(findstring CHECK_STAGE=floorplan,$(4)),,CHECK_DEF=$(1) CHECK_CORNER=$(2) CHECK_SPEF=$(basename $(3)).spef \
    $(RC_RUN) scripts/extract_rc.tcl > $(3) 2>&1 || { tail -n 5 $(3); echo "check_clocks: FAIL extraction of $(1)"; exit 1; };) \
CHECK_DEF=$(1) CHECK_CORNER=$(2) CHECK_SPEF=$(basename $(3)).spef $(4) $(ROUTER_RUN) scripts/check_clocks.tcl >> $(3) 2>&1; \
status=$$?; grep '^check_clocks:' $(3) || tail -n 5 $(3); \
test $$status -eq 0 && grep -q '^check_clocks: .* PASS$$' $(3) && ! grep -q '^check_clocks: .* FAIL' $(3)
endef

# The SRAM LEFs that the layout scripts read are made with the antenna views.
CLOCK_STAGE := $(B)/views.done $(if $(filter $(B)/7_cts.def,$(CLOCK_DEF)),$(B)/cts.done)

check-clocks: $(CLOCK_STAGE)
	@mkdir -p $(LOGS)
	@failed=0; \
	( $(call run_clock_check,$(FLOORPLAN_DEF),ss,$(LOGS)/check_clocks_floorplan.log,CHECK_STAGE=floorplan) ) || failed=1; \
	for corner in $(CLOCK_CORNERS); do \
	    ( $(call run_clock_check,$(CLOCK_DEF),$$corner,$(LOGS)/check_clocks_$$corner.log) ) || failed=1; \
	done; \
	test $$failed -eq 0

# Two faulty cases: a copy of the layout with the busiest leaf cell of the core_clk tree taken out, its
# registers on the port's net, must fail the skew with one of them the earliest sink. The real layouts
# against tighter limits must fail each figure that has a limit there.
check-clocks-bad: $(CLOCK_STAGE)
	@mkdir -p $(CHECKS)/clocks_bad $(LOGS)
	@test -s $(CLOCK_DEF) || { echo "check_clocks: FAIL no layout $(CLOCK_DEF)"; exit 1; }
	@CASE_DEF=$(CLOCK_DEF) CASE_OUT=$(CHECKS)/clocks_bad/tree_cut.def $(ROUTER_RUN) tests/cases/clock_buffer_removed.tcl \
	    > $(LOGS)/clock_case_edit.log 2>&1 || { tail -5 $(LOGS)/clock_case_edit.log; exit 1; }
	@grep '^removed' $(LOGS)/clock_case_edit.log
	@if ( $(call run_clock_check,$(CHECKS)/clocks_bad/tree_cut.def,ss,$(LOGS)/check_clocks_bad_tree.log) ); then \
	    echo "check_clocks passed a clock tree with a cell taken out"; exit 1; fi
	@grep '^clocks: core_clk' $(LOGS)/check_clocks_bad_tree.log
	@earliest=$$(sed -n 's/^clocks: core_clk .* arrival [-0-9.]* at \([^ ]*\) to .*/\1/p' $(LOGS)/check_clocks_bad_tree.log | tr -d '\\'); \
	    grep -q '^check_clocks: core_skew_ss .* FAIL' $(LOGS)/check_clocks_bad_tree.log && test -n "$$earliest" && \
	    tr -d '\\' < $(CHECKS)/clocks_bad/tree_cut.def.sinks | grep -qxF "$$earliest" || \
	    { echo "check_clocks failed the cut tree, but not on the skew from a moved register"; exit 1; }
	@if ( $(call run_clock_check,$(CLOCK_DEF),ss,$(LOGS)/check_clocks_bad_limits.log,CHECK_LIMITS=tests/cases/clock_limits_tight.tcl) ); then \
	    echo "check_clocks passed tighter limits"; exit 1; fi
	@if ( $(call run_clock_check,$(FLOORPLAN_DEF),ss,$(LOGS)/check_clocks_bad_floorplan.log,CHECK_STAGE=floorplan CHECK_LIMITS=tests/cases/clock_limits_tight.tcl) ); then \
	    echo "check_clocks passed a floorplan against another utilization"; exit 1; fi
	@for name in core_skew_ss clock_transition_ss; do \
	    grep -q "^check_clocks: $$name .* FAIL" $(LOGS)/check_clocks_bad_limits.log || \
	        { echo "check_clocks did not fail $$name against tighter limits"; exit 1; }; done
	@grep -q '^check_clocks: floorplan_utilization_pct .* FAIL' $(LOGS)/check_clocks_bad_floorplan.log || \
	    { echo "check_clocks did not fail the floorplan utilization"; exit 1; }
	@echo "check_clocks failed both faulty cases, as expected"

# The router's own extraction of the routed layout, with the same rules, reads the clock trunk nets
# light (mcdi_lp's skew 0.10 ns low). The check must refuse those parasitics instead of timing on them.
check-clocks-rc-bad: $(CLOCK_STAGE)
	@mkdir -p $(CHECKS)/clocks_bad $(LOGS)
	@test -s $(CLOCK_DEF) || { echo "check_clocks: FAIL no layout $(CLOCK_DEF)"; exit 1; }
	@CHECK_DEF=$(CLOCK_DEF) CHECK_CORNER=ss CHECK_SPEF=$(CHECKS)/clocks_bad/router_ss.spef $(ROUTER_RUN) \
	    scripts/extract_rc.tcl > $(LOGS)/clock_case_rc.log 2>&1 || { tail -5 $(LOGS)/clock_case_rc.log; exit 1; }
	@test -s $(CHECKS)/clocks_bad/router_ss.spef || { echo "check_clocks: FAIL $(CLOCK_DEF) has no routed clock net"; exit 1; }
	@if CHECK_DEF=$(CLOCK_DEF) CHECK_CORNER=ss CHECK_SPEF=$(CHECKS)/clocks_bad/router_ss.spef $(ROUTER_RUN) \
	    scripts/check_clocks.tcl > $(LOGS)/check_clocks_bad_rc.log 2>&1; then \
	    echo "check_clocks passed on the router's parasitics"; exit 1; fi
	@grep '^check_clocks: core_skew_ss' $(LOGS)/check_clocks_bad_rc.log
	@grep -q '^check_clocks: core_skew_ss - - FAIL (parasitics written by ' $(LOGS)/check_clocks_bad_rc.log || \
	    { echo "check_clocks failed, but did not refuse the router's parasitics"; exit 1; }
	@echo "check_clocks refused the router's parasitics, as expected"

# A copy of the clock-tree layout with a delay cell driving one SRAM clock pin must fail the skew at ss,
# with that pin as the latest sink. Sign-off's clock skew leaves macro pins out and would not see it.
SRAM_CLOCK_PIN ?= u_core.u_vec_fwd.u_sram/clk0

check-clocks-sram-bad: $(CLOCK_STAGE)
	@mkdir -p $(CHECKS)/clocks_bad $(LOGS)
	@test -s $(CLOCK_DEF) || { echo "check_clocks: FAIL no layout $(CLOCK_DEF)"; exit 1; }
	@CASE_DEF=$(CLOCK_DEF) CASE_OUT=$(CHECKS)/clocks_bad/sram_delayed.def CASE_PIN=$(SRAM_CLOCK_PIN) $(ROUTER_RUN) \
	    tests/cases/sram_clock_delayed.tcl > $(LOGS)/clock_case_sram.log 2>&1 || { tail -5 $(LOGS)/clock_case_sram.log; exit 1; }
	@grep '^delayed' $(LOGS)/clock_case_sram.log
	@if ( $(call run_clock_check,$(CHECKS)/clocks_bad/sram_delayed.def,ss,$(LOGS)/check_clocks_bad_sram.log) ); then \
	    echo "check_clocks passed a late SRAM clock pin"; exit 1; fi
	@grep '^clocks: core_clk' $(LOGS)/check_clocks_bad_sram.log
	@grep -q '^check_clocks: core_skew_ss .* FAIL' $(LOGS)/check_clocks_bad_sram.log && \
	    grep -q '^clocks: core_clk .* to [0-9.]* at $(SRAM_CLOCK_PIN)$$' $(LOGS)/check_clocks_bad_sram.log || \
	    { echo "check_clocks failed, but not on the skew to $(SRAM_CLOCK_PIN)"; exit 1; }
	@echo "check_clocks failed the skew to the late SRAM clock pin, as expected"

# spare cells against the plan of the configuration's settings
SPARE_DEF ?= $(B)/6_place.def
SPARE_STAGE := $(B)/views.done $(if $(filter $(B)/6_place.def,$(SPARE_DEF)),$(B)/place.done)

check-spares: $(SPARE_STAGE)
	@mkdir -p $(LOGS)
	@test -s $(SPARE_DEF) || { echo "check_spares: FAIL no layout $(SPARE_DEF)"; exit 1; }
	@CHECK_DEF=$(SPARE_DEF) $(ROUTER_RUN) scripts/check_spares.tcl > $(LOGS)/check_spares.log 2>&1; \
	    status=$$?; grep '^check_spares:' $(LOGS)/check_spares.log || tail -n 5 $(LOGS)/check_spares.log; \
	    test $$status -eq 0 && grep -q '^check_spares: all targets met$$' $(LOGS)/check_spares.log

# A small layout with faulty spares must fail the check against the spare revision's plan, with the
# misses listed beside it.
check-spares-bad: $(B)/views.done
	@mkdir -p $(LOGS)
	@if FLOW_CONFIG=mcdi_spare CHECK_DEF=tests/cases/spares_bad.def $(ROUTER_RUN) scripts/check_spares.tcl \
	    > $(LOGS)/check_spares_bad.log 2>&1; then echo "check_spares passed a bad layout"; exit 1; fi
	@while read -r miss; do \
	    grep -qF -- "$$miss" $(LOGS)/check_spares_bad.log || { echo "check_spares missed: $$miss"; exit 1; }; \
	done < tests/cases/spares_bad.expect
	@echo "check_spares failed the bad layout as expected ($$(grep -c FAIL $(LOGS)/check_spares_bad.log) misses)"

# The same small layout with module 1 renumbered as a strip module must fail against mcdi_compact's
# plan, whose strip modules hold gates alone.
check-spares-strip-bad: $(B)/views.done
	@mkdir -p $(LOGS) $(CHECKS)
	@sed 's/spare_1_/spare_900_/g' tests/cases/spares_bad.def > $(CHECKS)/spares_strip_bad.def
	@if FLOW_CONFIG=mcdi_compact CHECK_DEF=$(CHECKS)/spares_strip_bad.def $(ROUTER_RUN) scripts/check_spares.tcl \
	    > $(LOGS)/check_spares_strip_bad.log 2>&1; then echo "check_spares passed a strip module with a flop"; exit 1; fi
	@grep -F 'module 900 holds {and2_1 inv_2 nand2_1 nor2_1 o21ai_1 or2_1 sdfrtp_1}, planned {a21oi_1 and2_1 buf_2 diode_2' \
	    $(LOGS)/check_spares_strip_bad.log || { echo "check_spares failed, but not on the strip module's kind"; exit 1; }
	@echo "check_spares failed the strip module with a flop, as expected"

# global-route reserve on a layout's cells: the routed layout by default
RESERVE_DEF ?= $(B)/9_final.def
RESERVE_REPORT ?= $(B)/reports/check_reserve.rpt

check-reserve: $(B)/views.done
	@mkdir -p $(LOGS)
	@test -s $(RESERVE_DEF) || { echo "check_reserve: FAIL no layout $(RESERVE_DEF)"; exit 1; }
	@CHECK_DEF=$(RESERVE_DEF) CHECK_REPORT=$(RESERVE_REPORT) $(ROUTER_RUN) scripts/check_reserve.tcl > $(LOGS)/check_reserve.log 2>&1; \
	    status=$$?; grep -A9 'Final congestion report' $(LOGS)/check_reserve.log; grep '^check_reserve:' $(LOGS)/check_reserve.log; \
	    test $$status -eq 0 && grep -q '^check_reserve: PASS$$' $(LOGS)/check_reserve.log

# The same layout against a quarter of met1-met2 and a fifth of the upper layers held back must fail.
check-reserve-bad: $(B)/views.done
	@mkdir -p $(LOGS)
	@test -s $(RESERVE_DEF) || { echo "check_reserve: FAIL no layout $(RESERVE_DEF)"; exit 1; }
	@if CHECK_DEF=$(RESERVE_DEF) CHECK_RESERVE="0.25 0.2" $(ROUTER_RUN) scripts/check_reserve.tcl \
	    > $(LOGS)/check_reserve_bad.log 2>&1; then echo "check_reserve passed a larger reserve"; exit 1; fi
	@grep '^check_reserve: FAIL' $(LOGS)/check_reserve_bad.log
	@echo "check_reserve failed the larger reserve, as expected"

# Survivor 29 of mcdi_lp's mutant check: a miter of the candidate generator and its mutated copy. The
# fault task puts a real wrong enable (set 0's upper store without its kind term) in the same miter,
# and must fail. The proof is a k-induction over the miter's invariants and closes in about 10 s.
SURVIVOR29 := $(B)/formal/survivor29
SURVIVOR29_LINE := assign side_enable = vec_read_d \&\& vec_kind_d \&\& (vec_set_d == set\[0\]);
FAULT_LINE := assign upper_enable = vec_read_d \&\& !vec_kind_d \&\& (vec_set_d == set\[0\]);

.PHONY: formal-survivor29
formal-survivor29:
	@rm -rf $(SURVIVOR29) && mkdir -p $(SURVIVOR29)
	@cp tests/formal/survivor29/* rtl/lp/mcdi_power_pkg.sv rtl/mcdi_clock_gate.sv rtl/mcdi_win_addr.sv \
	    rtl/mcdi_candgen.sv $(SURVIVOR29)/
	@sed -e 's/^module mcdi_candgen (/module mcdi_candgen_mutant (/' \
	    -e 's/$(SURVIVOR29_LINE)/assign side_enable = vec_read_d \&\& vec_kind_d \&\& ((set == 0) || (vec_set_d == set[0]));/' \
	    rtl/mcdi_candgen.sv > $(SURVIVOR29)/survivor29_mutant.sv
	@sed -e 's/^module mcdi_candgen (/module mcdi_candgen_mutant (/' \
	    -e 's/$(FAULT_LINE)/assign upper_enable = vec_read_d \&\& ((set != 0) ? !vec_kind_d : 1'"'"'b1) \&\& (vec_set_d == set[0]);/' \
	    rtl/mcdi_candgen.sv > $(SURVIVOR29)/fault_mutant.sv
	@for copy in survivor29_mutant fault_mutant; do \
	    test "$$(diff rtl/mcdi_candgen.sv $(SURVIVOR29)/$$copy.sv | grep -c '^>')" = 2 || \
	        { echo "$$copy: the mutation did not apply"; exit 1; }; done
	@(cd $(SURVIVOR29) && timeout 300 taskset -c $(PIN_CPUS) sby -f survivor29.sby fault > fault.log 2>&1); \
	    grep -E 'Assert failed|DONE' $(SURVIVOR29)/fault.log | tail -n 2; \
	    grep -q 'DONE (FAIL' $(SURVIVOR29)/fault.log || { echo "the miter did not fail the faulty copy"; exit 1; }
	@(cd $(SURVIVOR29) && timeout 300 taskset -c $(PIN_CPUS) sby -f survivor29.sby proof > proof.log 2>&1); \
	    grep -E 'DONE' $(SURVIVOR29)/proof.log | tail -n 1; \
	    grep -q 'DONE (PASS' $(SURVIVOR29)/proof.log || { echo "survivor 29 was not proved"; exit 1; }
