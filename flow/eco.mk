# mcdi second stepping: the ECO on the frozen final layout, its GDS, equivalence, own checks and sign-off

B_ECO ?= $(B)_eco
ECO_LOGS = $(B_ECO)/logs
ECO_CHECKS = $(B_ECO)/checks
# sign-off's parasitics of the frozen layout, from the whole run of 'make signoff'
ECO_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
ECO_SPEFS = $(wildcard $(ECO_SPEF_DIR)/*.spef)
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
# --record adds the stepping's own rows (name mcdi_eco) to runs/signoff.csv
ECO_SIGNOFF_FLAGS ?=
.PHONY: eco-measure eco eco-gds eco-equivalence eco-equivalence-bad check-eco check-eco-bad signoff-eco

# Logs of the stepping go to its own folder; 'private' keeps that from the base's stages.
eco-measure $(B_ECO)/eco.inputs $(B_ECO)/eco.done $(B_ECO)/gds.inputs $(B_ECO)/gds.done \
    $(B_ECO)/equivalence.inputs $(B_ECO)/equivalence.done: private LOGS = $(ECO_LOGS)

# the frozen layout against the stepping's figures
eco-measure: $(B)/finish.done
	@test -n "$(ECO_SPEFS)" || { echo "eco-measure: no parasitics of sign-off in $(ECO_SPEF_DIR)"; exit 1; }
	$(call run_step,eco_measure,ECO_DIR=$(B_ECO) ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(ROUTER_RUN) flow/eco_measure.tcl)
	@grep '^eco:' $(ECO_LOGS)/eco_measure.log

# the ECO stage
$(B_ECO)/eco.inputs: FORCE $(B)/finish.done
	$(call record_inputs,$@,flow/eco.tcl flow/eco_procs.tcl flow/eco_measure.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/9_final.odb $(ECO_SPEFS),$(ECO_SPEF_DIR) $(THREADS))
$(B_ECO)/eco.done: $(B_ECO)/eco.inputs
	$(call run_stage,9_eco,ECO_DIR=$(B_ECO) ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(ROUTER_RUN) flow/eco.tcl)
	@grep -E '^eco: (round [0-9]+:|.* extracted:|[0-9]+ router|summary)' $(ECO_LOGS)/9_eco.log
eco: $(B_ECO)/eco.done

# GDS of the ECO
$(B_ECO)/gds.inputs: FORCE $(B_ECO)/eco.done
	$(call record_inputs,$@,scripts/merge_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(CELL_GDS) $(SRAM_GDS) $(B_ECO)/9_final.def)
$(B_ECO)/gds.done: $(B_ECO)/gds.inputs
	$(call run_stage,eco_gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(B_ECO)/9_final.def --top $(TOP) \
	    --tech $(KLAYOUT_TECH) $(LAYOUT_LEFS:%=--lef %) $(CELL_GDS:%=--gds %) $(SRAM_GDS:%=--gds %) \
	    --out $(B_ECO)/$(TOP).gds)
	@grep -E '^merge_gds:' $(ECO_LOGS)/eco_gds.log
eco-gds: $(B_ECO)/gds.done

# The ECO's final netlist against the frozen one; only an exit 0 of the job passes.
$(B_ECO)/equivalence.inputs: FORCE $(B_ECO)/eco.done
	$(call record_inputs,$@,$(EQUIV_ECO_INPUTS) $(SYNTH_LIBS) $(B)/9_final.v $(B_ECO)/9_final.v,$(TOP))
$(B_ECO)/equivalence.done: $(B_ECO)/equivalence.inputs
	$(call run_stage,eco_equivalence,$(EQUIV_ECO_JOB) $(B) $(B_ECO) $(TOP) "$(SYNTH_LIBS)")
	@tail -n 2 $(ECO_LOGS)/eco_equivalence.log
eco-equivalence: $(B_ECO)/equivalence.done

# A copy of the ECO's netlist with one gate changed must fail the same job.
eco-equivalence-bad: $(B_ECO)/eco.done
	@mkdir -p $(ECO_LOGS)
	@if ECO_CANDIDATE_EDIT=tests/cases/eco_nand_to_nor.sed $(EQUIV_ECO_JOB) $(B) $(B_ECO) $(TOP) "$(SYNTH_LIBS)" \
	    > $(ECO_LOGS)/eco_equivalence_bad.log 2>&1; then \
	    cat $(ECO_LOGS)/eco_equivalence_bad.log; echo "equivalence passed a netlist with a gate changed"; exit 1; fi
	@tail -n 2 $(ECO_LOGS)/eco_equivalence_bad.log
	@grep -q 'not equivalent$$' $(ECO_LOGS)/eco_equivalence_bad.log || \
	    { echo "equivalence failed the changed netlist, but without finding the difference"; exit 1; }
	@echo "equivalence failed the netlist with a gate changed, as expected"

# own checks of the ECO: moved share, added and resized cells, hold share
# run_eco_check: ECO DEF, log, more environment
define run_eco_check
test -s $(1) || { echo "check_eco: FAIL no layout $(1)"; exit 1; }; \
CHECK_FROZEN_DEF=$(B)/9_final.def CHECK_ECO_DEF=$(1) $(3) $(ROUTER_RUN) scripts/check_eco.tcl > $(2) 2>&1; \
status=$$?; grep '^check_eco:' $(2) || tail -n 5 $(2); \
test $$status -eq 0 && grep -q '^check_eco: cells_moved_pct .* PASS$$' $(2) && \
    grep -q '^check_eco: hold_share_pct .* PASS$$' $(2) && ! grep -q '^check_eco: .* FAIL' $(2)
endef

check-eco: $(B_ECO)/eco.done
	@mkdir -p $(ECO_LOGS)
	@$(call run_eco_check,$(B_ECO)/9_final.def,$(ECO_LOGS)/check_eco.log)

# Two faulty cases: a copy of the ECO's layout with 4% of its cells shifted must fail the moved
# share, and the real layout against limits of zero must fail the hold share.
check-eco-bad: $(B_ECO)/eco.done
	@mkdir -p $(ECO_CHECKS)/eco_bad $(ECO_LOGS)
	@CASE_DEF=$(B_ECO)/9_final.def CASE_OUT=$(ECO_CHECKS)/eco_bad/moved.def $(ROUTER_RUN) tests/cases/eco_moved_cells.tcl \
	    > $(ECO_LOGS)/eco_case_moved.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_case_moved.log; exit 1; }
	@grep '^moved' $(ECO_LOGS)/eco_case_moved.log
	@if ( $(call run_eco_check,$(ECO_CHECKS)/eco_bad/moved.def,$(ECO_LOGS)/check_eco_bad_moved.log) ); then \
	    echo "check_eco passed a layout with 4% of its cells moved"; exit 1; fi
	@grep -q '^check_eco: cells_moved_pct .* FAIL' $(ECO_LOGS)/check_eco_bad_moved.log || \
	    { echo "check_eco failed the shifted layout, but not on the moved share"; exit 1; }
	@if ( $(call run_eco_check,$(B_ECO)/9_final.def,$(ECO_LOGS)/check_eco_bad_limits.log,CHECK_LIMITS=tests/cases/eco_limits_tight.tcl) ); then \
	    echo "check_eco passed limits of zero"; exit 1; fi
	@grep -q '^check_eco: hold_share_pct .* FAIL' $(ECO_LOGS)/check_eco_bad_limits.log || \
	    { echo "check_eco did not fail the hold share against a limit of zero"; exit 1; }
	@echo "check_eco failed both faulty cases, as expected"

# The whole sign-off of the stepping, then the own checks on the ECO's layout: moved and hold
# shares, clock skew and transition, and the scan shift through the final netlist.
signoff-eco: $(B_ECO)/gds.done $(B_ECO)/equivalence.done
	@mkdir -p $(ECO_LOGS)
	$(PINNED) signoff run $(ECO_SIGNOFF_CONFIG) -D build_dir=$(B_ECO) -D frozen_dir=$(B) $(ECO_SIGNOFF_FLAGS) \
	    > $(ECO_LOGS)/signoff.log 2>&1; status=$$?; tail -1 $(ECO_LOGS)/signoff.log; exit $$status
	$(MAKE) --no-print-directory check-eco
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(B_ECO)/9_final.def LOGS=$(ECO_LOGS)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B_ECO)/9_final.v CHECKS=$(ECO_CHECKS)
