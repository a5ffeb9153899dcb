# Revision mcdi_meco: the patched RTL synthesized, then mapped onto mcdi_spare's spare cells as a
# metal-only ECO of its final layout, with GDS, the changed layers, equivalence, sign-off and own checks

MECO_BASE := build/mcdi_spare
MECO_ENV = BUILD_DIR=$(MECO_BASE) FLOW_CONFIG=mcdi_spare SDC_FUNC=constraints/mcdi_spare_func.sdc \
    SDC_SHIFT=constraints/mcdi_spare_shift.sdc ECO_DIR=$(MECO_DIR)
# Guides of the changed nets stay on met1 to met3, so that via3 and above are kept.
MECO_TOP_LAYER ?= met3
MECO_LAYERS := mcon,met1,via,met2,via2,met3
MECO_LOGS = $(MECO_DIR)/logs
MECO_LEFS = $(filter-out $(SRAM_LEFS),$(LAYOUT_LEFS)) $(SRAMS:%=$(MECO_BASE)/antenna_views/%.lef)
MECO_SIGNOFF_CONFIG := signoff/mcdi_meco.toml
.PHONY: meco-synth meco-cone meco meco-gds meco-layers meco-equivalence meco-equivalence-bad meco-timing \
    meco-checks signoff-meco

$(MECO_DIR)/eco.done $(MECO_DIR)/eco.inputs $(MECO_DIR)/gds.done $(MECO_DIR)/gds.inputs \
    $(MECO_DIR)/equivalence.done $(MECO_DIR)/equivalence.inputs: private LOGS = $(MECO_LOGS)

# Synthesis of the patched copy with mcdi_spare's script, settings and SDC, so that register names match.
meco-synth: meco-source
	$(MAKE) --no-print-directory CONFIG=mcdi_spare B=$(MECO_DIR) DESIGN_JSON=$(MECO_DIR)/design_meco.json synth

# Nets of the released cone that carry the compares and the agreement, found by random simulation.
meco-cone: $(MECO_BASE)/finish.done
	@mkdir -p $(MECO_LOGS)
	$(PYTHON) scripts/meco_cone.py --netlist $(MECO_BASE)/9_final.v --liberty $(firstword $(SYNTH_LIBS)) \
	    --targets flow/meco_targets.json --out $(MECO_DIR)/cone.json | tee $(MECO_LOGS)/meco_cone.log

# the ECO stage
$(MECO_DIR)/eco.inputs: FORCE $(MECO_BASE)/finish.done
	$(call record_inputs,$@,flow/meco.tcl flow/load.tcl flow/settings.tcl flow/settings_mcdi_spare.tcl \
	    $(MECO_BASE)/9_final.odb,$(MECO_TOP_LAYER) $(THREADS))
$(MECO_DIR)/eco.done: $(MECO_DIR)/eco.inputs
	$(call run_stage,meco,env $(MECO_ENV) MECO_TOP_LAYER=$(MECO_TOP_LAYER) $(ROUTER_RUN) flow/meco.tcl)
	@grep -E '^meco: summary' $(MECO_LOGS)/meco.log
meco: $(MECO_DIR)/eco.done

# GDS of the ECO
$(MECO_DIR)/gds.inputs: FORCE $(MECO_DIR)/eco.done
	$(call record_inputs,$@,scripts/merge_gds.py $(KLAYOUT_TECH) $(MECO_LEFS) $(CELL_GDS) $(SRAM_GDS) $(MECO_DIR)/9_final.def)
$(MECO_DIR)/gds.done: $(MECO_DIR)/gds.inputs
	$(call run_stage,meco_gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(MECO_DIR)/9_final.def --top $(TOP) \
	    --tech $(KLAYOUT_TECH) $(MECO_LEFS:%=--lef %) $(CELL_GDS:%=--gds %) $(SRAM_GDS:%=--gds %) \
	    --out $(MECO_DIR)/$(TOP).gds)
	@grep -E '^merge_gds:' $(MECO_LOGS)/meco_gds.log
meco-gds: $(MECO_DIR)/gds.done

# Layers changed against mcdi_spare's final layout: DEF shapes by net, then the GDS layer by layer.
meco-layers: $(MECO_DIR)/gds.done
	@$(PYTHON) scripts/compare_layers.py $(MECO_BASE)/9_final.def $(MECO_DIR)/9_final.def --allowed $(MECO_LAYERS) \
	    > $(MECO_LOGS)/compare_layers.log 2>&1; status=$$?; grep -v ' net ' $(MECO_LOGS)/compare_layers.log; \
	    test $$status -eq 0 || exit 1
	@$(PYTHON_EXE) scripts/compare_gds.py $(MECO_BASE)/$(TOP).gds $(MECO_DIR)/$(TOP).gds --top $(TOP) \
	    --allowed $(MECO_LAYERS) > $(MECO_LOGS)/compare_gds.log 2>&1; status=$$?; cat $(MECO_LOGS)/compare_gds.log; \
	    test $$status -eq 0

# The ECO's netlist against the synthesized patched RTL, register by register, with each used spare
# flop standing for its register; only an exit 0 of the job passes.
include tools/meco.mk
MECO_REGISTERS := spare_54_sdfrtp_1=u_core.u_checker.parts_either_over$$_DFFE_PP_
MECO_EQUIV_LIBS = $(firstword $(SYNTH_LIBS)) $(SRAMS:%=$(MECO_BASE)/views/%_ss.lib)
$(MECO_DIR)/equivalence.inputs: FORCE $(MECO_DIR)/eco.done
	$(call record_inputs,$@,$(EQUIV_MECO_INPUTS) $(MECO_EQUIV_LIBS) $(MECO_DIR)/1_synth/$(TOP).v $(MECO_DIR)/9_final.v,$(MECO_REGISTERS))
$(MECO_DIR)/equivalence.done: $(MECO_DIR)/equivalence.inputs
	$(call run_stage,meco_equivalence,$(EQUIV_MECO_JOB) $(MECO_DIR)/1_synth/$(TOP).v $(MECO_DIR)/9_final.v \
	    $(MECO_DIR)/eqcheck $(TOP) "$(MECO_EQUIV_LIBS)" '$(MECO_REGISTERS)')
	@tail -n 2 $(MECO_LOGS)/meco_equivalence.log
meco-equivalence: $(MECO_DIR)/equivalence.done

# A copy of the ECO's netlist with the register's hold inputs swapped must fail the same job.
meco-equivalence-bad: $(MECO_DIR)/eco.done
	@mkdir -p $(MECO_LOGS)
	@if MECO_CANDIDATE_EDIT=tests/cases/meco_hold_swapped.sed $(EQUIV_MECO_JOB) $(MECO_DIR)/1_synth/$(TOP).v \
	    $(MECO_DIR)/9_final.v $(MECO_DIR)/eqcheck $(TOP) "$(MECO_EQUIV_LIBS)" '$(MECO_REGISTERS)' \
	    > $(MECO_LOGS)/meco_equivalence_bad.log 2>&1; then \
	    cat $(MECO_LOGS)/meco_equivalence_bad.log; echo "equivalence passed a netlist with the hold inputs swapped"; exit 1; fi
	@tail -n 2 $(MECO_LOGS)/meco_equivalence_bad.log
	@grep -q 'not equivalent$$' $(MECO_LOGS)/meco_equivalence_bad.log || \
	    { echo "equivalence failed the changed netlist, but without finding the difference"; exit 1; }
	@echo "equivalence failed the netlist with the hold inputs swapped, as expected"

# paths through the changed cone, on the parasitics of the sign-off run
MECO_SPEF_DIR ?= build/signoff/mcdi_meco/parasitics
meco-timing: $(MECO_DIR)/eco.done
	@test -s $(MECO_SPEF_DIR)/ss_100C_1v60.spef || { echo "meco-timing: no parasitics of sign-off in $(MECO_SPEF_DIR)"; exit 1; }
	$(call run_step,meco_timing,env $(MECO_ENV) MECO_SPEF_DIR=$(MECO_SPEF_DIR) $(ROUTER_RUN) flow/meco_timing.tcl)
	@grep '^meco:' $(MECO_LOGS)/meco_timing.log

# Own checks on the ECO's layout: the spare cells, the scan shift through its netlist, the clock
# trees, with mcdi_spare's settings and views.
meco-checks: $(MECO_DIR)/eco.done
	$(MAKE) --no-print-directory CONFIG=mcdi_spare check-spares SPARE_DEF=$(MECO_DIR)/9_final.def LOGS=$(MECO_LOGS)
	$(MAKE) --no-print-directory CONFIG=mcdi_spare scan-shift SCAN_NETLIST=$(MECO_DIR)/9_final.v \
	    SCAN_LOG=$(MECO_BASE)/logs/6_place.log CHECKS=$(MECO_DIR)/checks
	$(MAKE) --no-print-directory CONFIG=mcdi_spare check-clocks CLOCK_DEF=$(MECO_DIR)/9_final.def LOGS=$(MECO_LOGS)

# the whole revision: ECO, GDS, changed layers, equivalence, sign-off, own checks and cone timing
signoff-meco: meco-synth $(MECO_DIR)/gds.done $(MECO_DIR)/equivalence.done meco-layers
	@mkdir -p $(MECO_LOGS)
	$(PINNED) signoff run $(MECO_SIGNOFF_CONFIG) -D build_dir=$(MECO_DIR) -D start_dir=$(MECO_BASE) \
	    > $(MECO_LOGS)/signoff.log 2>&1; status=$$?; tail -1 $(MECO_LOGS)/signoff.log; exit $$status
	$(MAKE) --no-print-directory meco-checks
	$(MAKE) --no-print-directory meco-timing
