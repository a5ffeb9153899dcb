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
    meco-layers-bad meco-checks meco-spares-bad signoff-meco meco-picture meco-timing-bad views-meco views-meco-lef views-meco-lef-bad \
    meco-base-check meco-spares-list meco-base-check-bad

# The stage markers carry a meco_ prefix, because meco-synth runs the base rules in this same folder.
$(MECO_DIR)/eco.done $(MECO_DIR)/eco.inputs $(MECO_DIR)/meco_gds.done $(MECO_DIR)/meco_gds.inputs \
    $(MECO_DIR)/meco_equivalence.done $(MECO_DIR)/meco_equivalence.inputs meco-timing meco-timing-bad meco-picture: private LOGS = $(MECO_LOGS)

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
	@$(MAKE) --no-print-directory meco-base-check
	$(call run_stage,meco,env $(MECO_ENV) MECO_TOP_LAYER=$(MECO_TOP_LAYER) $(ROUTER_RUN) flow/meco.tcl)
	@grep -E '^meco: summary' $(MECO_LOGS)/meco.log
	@$(MAKE) --no-print-directory meco-spares-list
meco: $(MECO_DIR)/eco.done

# The ECO names nets and gates of one netlist, so it starts only from the netlist whose SHA-256
# eco/meco_base_netlist.sha256 holds.
MECO_BASE_NETLIST ?= $(MECO_BASE)/9_final.v
meco-base-check:
	@test -s $(MECO_BASE_NETLIST) || { echo "meco: FAIL no netlist $(MECO_BASE_NETLIST)"; exit 1; }
	@test "$$(sha256sum < $(MECO_BASE_NETLIST) | cut -d' ' -f1)" = "$$(cat eco/meco_base_netlist.sha256)" || \
	    { echo "meco: FAIL $(MECO_BASE_NETLIST) is not the netlist that flow/meco.tcl names nets of"; exit 1; }
	@echo "meco: $(MECO_BASE_NETLIST) is the netlist that flow/meco.tcl names nets of"

# The spares in use are committed in eco/meco_spares_used.txt, a copy of the ECO's own list
# ($(MECO_DIR)/spares_used.txt, written by flow/meco.tcl). A later change adds its spares to it.
MECO_SPARES_LIST ?= eco/meco_spares_used.txt
meco-spares-list:
	@cmp -s $(MECO_DIR)/spares_used.txt $(MECO_SPARES_LIST) || { diff $(MECO_DIR)/spares_used.txt $(MECO_SPARES_LIST); \
	    echo "meco: FAIL the ECO's spares in use differ from $(MECO_SPARES_LIST)"; exit 1; }
	@echo "meco: $$(wc -l < $(MECO_SPARES_LIST)) spares in use, as $(MECO_SPARES_LIST) lists"

# The placed netlist in place of the final one, and a list without one spare, must fail both checks.
meco-base-check-bad: $(MECO_DIR)/eco.done
	@if $(MAKE) --no-print-directory meco-base-check MECO_BASE_NETLIST=$(MECO_BASE)/6_place.v; then \
	    echo "meco-base-check passed another netlist"; exit 1; fi
	@sed 1d eco/meco_spares_used.txt > $(MECO_DIR)/spares_used_short.txt
	@if $(MAKE) --no-print-directory meco-spares-list MECO_SPARES_LIST=$(MECO_DIR)/spares_used_short.txt; then \
	    echo "meco-spares-list passed a list without $$(head -1 eco/meco_spares_used.txt)"; exit 1; fi
	@echo "both checks failed their bad inputs, as expected"

# GDS of the ECO
$(MECO_DIR)/meco_gds.inputs: FORCE $(MECO_DIR)/eco.done
	$(call record_inputs,$@,scripts/merge_gds.py $(KLAYOUT_TECH) $(MECO_LEFS) $(CELL_GDS) $(SRAM_GDS) $(MECO_DIR)/9_final.def)
$(MECO_DIR)/meco_gds.done: $(MECO_DIR)/meco_gds.inputs
	$(call run_stage,meco_gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(MECO_DIR)/9_final.def --top $(TOP) \
	    --tech $(KLAYOUT_TECH) $(MECO_LEFS:%=--lef %) $(CELL_GDS:%=--gds %) $(SRAM_GDS:%=--gds %) \
	    --out $(MECO_DIR)/$(TOP).gds)
	@grep -E '^merge_gds:' $(MECO_LOGS)/meco_gds.log
meco-gds: $(MECO_DIR)/meco_gds.done

# Layers changed against mcdi_spare's final layout: DEF shapes by net, then the GDS mask by mask.
# In the DEF, each new mcon via brings its li1 pad, which lies on a cell's li1 pin, so the li1 mask
# is held in the GDS comparison alone.
meco-layers: $(MECO_DIR)/meco_gds.done
	@$(PYTHON) scripts/compare_layers.py $(MECO_BASE)/9_final.def $(MECO_DIR)/9_final.def --allowed $(MECO_LAYERS),li1 \
	    > $(MECO_LOGS)/compare_layers.log 2>&1; status=$$?; grep -v ' net ' $(MECO_LOGS)/compare_layers.log; \
	    test $$status -eq 0 || exit 1
	@$(PYTHON_EXE) scripts/compare_gds.py $(MECO_BASE)/$(TOP).gds $(MECO_DIR)/$(TOP).gds --top $(TOP) \
	    --allowed $(MECO_LAYERS) > $(MECO_LOGS)/compare_gds.log 2>&1; status=$$?; cat $(MECO_LOGS)/compare_gds.log; \
	    test $$status -eq 0

# A copy of the ECO's DEF and of its GDS with one met4 wire added must fail both comparisons.
MECO_LAYERS_BAD := $(MECO_DIR)/checks/layers_bad
meco-layers-bad: $(MECO_DIR)/meco_gds.done
	@mkdir -p $(MECO_LAYERS_BAD)
	@$(PYTHON) tests/cases/meco_met4_wire.py def $(MECO_DIR)/9_final.def $(MECO_LAYERS_BAD)/met4.def meco_relay_3
	@if $(PYTHON) scripts/compare_layers.py $(MECO_BASE)/9_final.def $(MECO_LAYERS_BAD)/met4.def --allowed $(MECO_LAYERS),li1 \
	    > $(MECO_LAYERS_BAD)/compare_layers.log 2>&1; then echo "compare_layers passed a met4 wire"; exit 1; fi
	@grep 'FAIL' $(MECO_LAYERS_BAD)/compare_layers.log
	@grep -q 'FAIL layers outside .* changed: met4$$' $(MECO_LAYERS_BAD)/compare_layers.log
	@$(PYTHON_EXE) tests/cases/meco_met4_wire.py gds $(MECO_DIR)/$(TOP).gds $(MECO_LAYERS_BAD)/met4.gds
	@if $(PYTHON_EXE) scripts/compare_gds.py $(MECO_BASE)/$(TOP).gds $(MECO_LAYERS_BAD)/met4.gds --top $(TOP) \
	    --allowed $(MECO_LAYERS) > $(MECO_LAYERS_BAD)/compare_gds.log 2>&1; then echo "compare_gds passed a met4 wire"; exit 1; fi
	@grep 'FAIL' $(MECO_LAYERS_BAD)/compare_gds.log
	@grep -q 'FAIL masks outside .* changed: met4$$' $(MECO_LAYERS_BAD)/compare_gds.log
	@echo "both comparisons failed the added met4 wire, as expected"

# The ECO's netlist against the synthesized patched RTL, register by register, with each used spare
# flop standing for its register; only an exit 0 of the job passes.
include tools/meco.mk
MECO_REGISTERS := spare_54_sdfrtp_1=u_core.u_checker.parts_either_over$$_DFFE_PP_
MECO_EQUIV_LIBS = $(firstword $(SYNTH_LIBS)) $(SRAMS:%=$(MECO_BASE)/views/%_ss.lib)
$(MECO_DIR)/meco_equivalence.inputs: FORCE $(MECO_DIR)/eco.done
	$(call record_inputs,$@,$(EQUIV_MECO_INPUTS) $(MECO_EQUIV_LIBS) $(MECO_DIR)/1_synth/$(TOP).v $(MECO_DIR)/9_final.v,$(MECO_REGISTERS))
$(MECO_DIR)/meco_equivalence.done: $(MECO_DIR)/meco_equivalence.inputs
	$(call run_stage,meco_equivalence,$(EQUIV_MECO_JOB) $(MECO_DIR)/1_synth/$(TOP).v $(MECO_DIR)/9_final.v \
	    $(EQUIV_MECO_WORK) $(TOP) "$(MECO_EQUIV_LIBS)" '$(MECO_REGISTERS)')
	@tail -n 2 $(MECO_LOGS)/meco_equivalence.log
meco-equivalence: $(MECO_DIR)/meco_equivalence.done

# A copy of the ECO's netlist with the register's hold inputs swapped must fail the same job.
meco-equivalence-bad: $(MECO_DIR)/eco.done
	@mkdir -p $(MECO_LOGS)
	@if MECO_CANDIDATE_EDIT=tests/cases/meco_hold_swapped.sed $(EQUIV_MECO_JOB) $(MECO_DIR)/1_synth/$(TOP).v \
	    $(MECO_DIR)/9_final.v $(EQUIV_MECO_WORK) $(TOP) "$(MECO_EQUIV_LIBS)" '$(MECO_REGISTERS)' \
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

# With 3 ns asked of every path through the cone, the same step must fail on the setup path.
meco-timing-bad: $(MECO_DIR)/eco.done
	@test -s $(MECO_SPEF_DIR)/ss_100C_1v60.spef || { echo "meco-timing: no parasitics of sign-off in $(MECO_SPEF_DIR)"; exit 1; }
	@if env $(MECO_ENV) MECO_SPEF_DIR=$(MECO_SPEF_DIR) MECO_MIN_SLACK=3.0 $(ROUTER_RUN) flow/meco_timing.tcl \
	    > $(MECO_LOGS)/meco_timing_bad.log 2>&1; then echo "meco-timing passed a 3 ns bound"; exit 1; fi
	@grep -m 2 'meco: FAIL' $(MECO_LOGS)/meco_timing_bad.log
	@grep -q 'meco: FAIL max func/ss through the new nets: slack .*, below 3.000 ns' $(MECO_LOGS)/meco_timing_bad.log || \
	    { echo "meco-timing failed, but not on the setup path through the cone"; exit 1; }
	@echo "meco-timing failed the 3 ns bound, as expected"

# Own checks on the ECO's layout: the spare cells, the scan shift through its netlist, the clock
# trees and the spare flops' shift and capture, with mcdi_spare's settings and views; and the reset
# X check of the patched RTL.
meco-checks: $(MECO_DIR)/eco.done meco-source
	SPARE_USED=$(MECO_DIR)/spares_used.txt $(MAKE) --no-print-directory CONFIG=mcdi_spare check-spares \
	    SPARE_DEF=$(MECO_DIR)/9_final.def LOGS=$(MECO_LOGS)
	$(MAKE) --no-print-directory CONFIG=mcdi_spare scan-shift SCAN_NETLIST=$(MECO_DIR)/9_final.v \
	    SCAN_LOG=$(MECO_BASE)/logs/6_place.log CHECKS=$(MECO_DIR)/checks
	$(MAKE) --no-print-directory CONFIG=mcdi_spare check-clocks CLOCK_DEF=$(MECO_DIR)/9_final.def LOGS=$(MECO_LOGS)
	$(MAKE) --no-print-directory CONFIG=mcdi_spare spare-capture CAPTURE_NETLIST=$(MECO_DIR)/9_final.v CHECKS=$(MECO_DIR)/checks
	@PIN_CPUS=$(PIN_CPUS) tools/xcheck.sh $(MECO_SOURCE) $(MECO_DIR)/checks/xcheck

# The ECO's layout must fail the spare check without its list of spares in use, and with an idle
# spare added to that list.
meco-spares-bad: $(MECO_DIR)/eco.done
	@mkdir -p $(MECO_LOGS)
	@if CHECK_DEF=$(MECO_DIR)/9_final.def $(MECO_ENV) $(ROUTER_RUN) scripts/check_spares.tcl \
	    > $(MECO_LOGS)/check_spares_unlisted.log 2>&1; then echo "check_spares passed spares in use without a list"; exit 1; fi
	@grep -q 'FAIL spare_54_sdfrtp_1/Q drives more than the scan chain' $(MECO_LOGS)/check_spares_unlisted.log || \
	    { echo "check_spares failed the unlisted spares, but not on the used flop"; exit 1; }
	@{ cat $(MECO_DIR)/spares_used.txt; echo spare_0_inv_2; } > $(MECO_DIR)/spares_used_idle.txt
	@if CHECK_DEF=$(MECO_DIR)/9_final.def SPARE_USED=$(MECO_DIR)/spares_used_idle.txt $(MECO_ENV) $(ROUTER_RUN) \
	    scripts/check_spares.tcl > $(MECO_LOGS)/check_spares_idle.log 2>&1; then \
	    echo "check_spares passed an idle spare listed as used"; exit 1; fi
	@grep -q 'FAIL spare_0_inv_2 is listed as used but is still tied and unloaded' $(MECO_LOGS)/check_spares_idle.log || \
	    { echo "check_spares failed the list with an idle spare, but not on that spare"; exit 1; }
	@echo "check_spares failed both faulty cases, as expected ($$(grep -c FAIL $(MECO_LOGS)/check_spares_unlisted.log) and $$(grep -c FAIL $(MECO_LOGS)/check_spares_idle.log) misses)"

# the whole revision: ECO, GDS, changed layers, equivalence, sign-off, own checks and cone timing
# --record adds the revision's rows (name mcdi_meco) to runs/signoff.csv. The own checks run
# whatever the verdict, and the target fails after them if sign-off did.
MECO_SIGNOFF_FLAGS ?=
signoff-meco: meco-synth $(MECO_DIR)/meco_gds.done $(MECO_DIR)/meco_equivalence.done meco-layers
	@mkdir -p $(MECO_LOGS)
	@$(PINNED) signoff run $(MECO_SIGNOFF_CONFIG) -D build_dir=$(MECO_DIR) -D start_dir=$(MECO_BASE) \
	    $(MECO_SIGNOFF_FLAGS) > $(MECO_LOGS)/signoff.log 2>&1; \
	    echo $$? > $(MECO_LOGS)/signoff.status; tail -1 $(MECO_LOGS)/signoff.log
	$(MAKE) --no-print-directory meco-checks meco-spares-bad meco-base-check meco-spares-list meco-base-check-bad
	$(MAKE) --no-print-directory meco-timing meco-timing-bad
	@test "$$(cat $(MECO_LOGS)/signoff.status)" = 0

# the ECO's layout with the nets that it rerouted marked
meco-picture: $(MECO_DIR)/eco.done
	@grep '^meco: rerouted ' $(MECO_LOGS)/meco.log | cut -d' ' -f3 > $(MECO_DIR)/rerouted_nets.txt
	@test -s $(MECO_DIR)/rerouted_nets.txt || { echo "meco-picture: no rerouted net in $(MECO_LOGS)/meco.log"; exit 1; }
	$(call marked_picture,$(MECO_ENV),$(MECO_DIR)/9_final.def,MARK_NETS=$(MECO_DIR)/rerouted_nets.txt,doc/meco_layout.png)

# Hand-off views of the ECO's layout, with mcdi_spare's settings, SDC and macro views. A metal-only
# change keeps the outline, the pins and the blocked layers, so the abstract must equal mcdi_spare's.
views-meco: $(MECO_DIR)/meco_gds.done
	@$(MAKE) --no-print-directory CONFIG=mcdi_spare handoff REVISION=$(MECO_DIR)
	@$(MAKE) --no-print-directory CONFIG=mcdi_spare readback-signoff REVISION=$(MECO_DIR) \
	    SIGNOFF_REPORT=build/signoff/mcdi_meco/report.json
	@$(MAKE) --no-print-directory views-meco-lef
	@for view in $(notdir $(HANDOFF_VIEWS)); do \
	    if cmp -s $(MECO_BASE)/handoff/$$view $(MECO_DIR)/handoff/$$view; then echo "views-meco: $$view as mcdi_spare's"; \
	    else echo "views-meco: $$view differs from mcdi_spare's"; fi; done | tee $(MECO_DIR)/handoff/compare.txt

MECO_LEF ?= $(MECO_DIR)/handoff/$(TOP).lef
views-meco-lef:
	@test -s $(MECO_BASE)/handoff/$(TOP).lef || { echo "views-meco: no abstract of mcdi_spare, run make views CONFIG=mcdi_spare"; exit 1; }
	@cmp $(MECO_BASE)/handoff/$(TOP).lef $(MECO_LEF) || { echo "views-meco: abstract differs from mcdi_spare's"; exit 1; }
	@echo "views-meco: abstract equal to mcdi_spare's"

# A copy of the abstract with one pin renamed must fail that comparison.
views-meco-lef-bad:
	@mkdir -p $(MECO_DIR)/handoff/bad
	@sed -f tests/cases/handoff_lef_pin.sed $(MECO_DIR)/handoff/$(TOP).lef > $(MECO_DIR)/handoff/bad/$(TOP).lef
	@if $(MAKE) --no-print-directory views-meco-lef MECO_LEF=$(MECO_DIR)/handoff/bad/$(TOP).lef; then \
	    echo "views-meco passed an abstract with a pin renamed"; exit 1; fi
	@echo "views-meco failed the abstract with a pin renamed, as expected"
