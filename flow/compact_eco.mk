# Revision mcdi_compact_eco: the patched RTL synthesized, then the change made on mcdi_compact's final
# layout as an all-layer ECO, with GDS, equivalence, sign-off and own checks

COMPACT_ECO_BASE := build/mcdi_compact
COMPACT_ECO_LOGS = $(COMPACT_ECO_DIR)/logs
COMPACT_ECO_ENV = BUILD_DIR=$(COMPACT_ECO_BASE) FLOW_CONFIG=mcdi_compact SDC_FUNC=constraints/mcdi_compact_func.sdc \
    SDC_SHIFT=constraints/mcdi_compact_shift.sdc ECO_DIR=$(COMPACT_ECO_DIR)
COMPACT_ECO_LEFS = $(filter-out $(SRAM_LEFS),$(LAYOUT_LEFS)) $(SRAMS:%=$(COMPACT_ECO_BASE)/antenna_views/%.lef)
COMPACT_ECO_SIGNOFF_CONFIG := signoff/mcdi_compact_eco.toml
.PHONY: compact-eco-synth compact-eco-cone compact-eco compact-eco-gds compact-eco-equivalence compact-eco-equivalence-bad \
    compact-eco-base-check compact-eco-base-check-bad compact-eco-timing compact-eco-timing-bad compact-eco-checks \
    compact-eco-layers compact-eco-layers-bad signoff-compact-eco compact-eco-picture views-compact-eco views-compact-eco-lef views-compact-eco-lef-bad

# The stage markers carry a compact_eco prefix, since CONFIG=mcdi_compact gives flow/eco.mk the same folder.
$(COMPACT_ECO_DIR)/compact_eco.done $(COMPACT_ECO_DIR)/compact_eco.inputs $(COMPACT_ECO_DIR)/eco_gds.done $(COMPACT_ECO_DIR)/eco_gds.inputs \
    $(COMPACT_ECO_DIR)/eco_equivalence.done $(COMPACT_ECO_DIR)/eco_equivalence.inputs compact-eco-cone compact-eco-timing \
    compact-eco-timing-bad compact-eco-picture compact-eco-equivalence-bad: private LOGS = $(COMPACT_ECO_LOGS)

# Synthesis of the patched copy with mcdi_compact's script, settings and SDC, so that register names match.
compact-eco-synth: compact-eco-source
	$(MAKE) --no-print-directory CONFIG=mcdi_compact B=$(COMPACT_ECO_DIR) DESIGN_JSON=$(COMPACT_ECO_DIR)/design_compact_eco.json synth

# The change's cone on mcdi_compact's final layout: whether nets of the popped backward winner exist
# ahead of the unreliable forcing, then its released drivers and gate enables against the spare modules.
compact-eco-cone: $(COMPACT_ECO_BASE)/finish.done
	@mkdir -p $(COMPACT_ECO_LOGS)
	$(PYTHON) scripts/meco_cone.py --netlist $(COMPACT_ECO_BASE)/9_final.v --liberty $(firstword $(SYNTH_LIBS)) \
	    --targets flow/compact_eco_targets.json --out $(COMPACT_ECO_DIR)/cone.json | tee $(COMPACT_ECO_LOGS)/cone_search.log
	$(call run_step,cone_layout,env $(COMPACT_ECO_ENV) CONE_OUT=$(COMPACT_ECO_DIR)/cone_layout.txt \
	    $(ROUTER_RUN) scripts/compact_eco_cone.tcl)
	@grep '^cone:' $(COMPACT_ECO_LOGS)/cone_layout.log

# the ECO stage
$(COMPACT_ECO_DIR)/compact_eco.inputs: FORCE $(COMPACT_ECO_BASE)/finish.done
	$(call record_inputs,$@,flow/compact_eco.tcl flow/eco_measure.tcl flow/load.tcl flow/settings.tcl \
	    flow/settings_mcdi_compact.tcl flow/settings_mcdi_lp.tcl flow/settings_mcdi_spare.tcl \
	    constraints/mcdi_compact_func.sdc constraints/mcdi_compact_shift.sdc $(filter-out constraints/mcdi_%,$(wildcard constraints/*.sdc)) \
	    $(COMPACT_ECO_BASE)/9_final.odb $(COMPACT_ECO_BASE)/logs/6_place.log,$(THREADS))
$(COMPACT_ECO_DIR)/compact_eco.done: $(COMPACT_ECO_DIR)/compact_eco.inputs
	@$(MAKE) --no-print-directory compact-eco-base-check
	$(call run_stage,compact_eco,env $(COMPACT_ECO_ENV) $(ROUTER_RUN) flow/compact_eco.tcl)
	@grep -E '^compact_eco: summary' $(COMPACT_ECO_LOGS)/compact_eco.log
compact-eco: $(COMPACT_ECO_DIR)/compact_eco.done

# The ECO names nets and cells of one netlist, so it starts only from the netlist whose SHA-256
# eco/compact_eco_base_netlist.sha256 holds.
COMPACT_ECO_BASE_NETLIST ?= $(COMPACT_ECO_BASE)/9_final.v
compact-eco-base-check:
	@test -s $(COMPACT_ECO_BASE_NETLIST) || { echo "compact_eco: FAIL no netlist $(COMPACT_ECO_BASE_NETLIST)"; exit 1; }
	@test "$$(sha256sum < $(COMPACT_ECO_BASE_NETLIST) | cut -d' ' -f1)" = "$$(cat eco/compact_eco_base_netlist.sha256)" || \
	    { echo "compact_eco: FAIL $(COMPACT_ECO_BASE_NETLIST) is not the netlist that flow/compact_eco.tcl names nets of"; exit 1; }
	@echo "compact_eco: $(COMPACT_ECO_BASE_NETLIST) is the netlist that flow/compact_eco.tcl names nets of"

# The placed netlist in place of the final one must fail.
compact-eco-base-check-bad: $(COMPACT_ECO_BASE)/finish.done
	@if $(MAKE) --no-print-directory compact-eco-base-check COMPACT_ECO_BASE_NETLIST=$(COMPACT_ECO_BASE)/6_place.v; then \
	    echo "compact-eco-base-check passed another netlist"; exit 1; fi
	@echo "compact-eco-base-check failed the placed netlist, as expected"

# GDS of the ECO
$(COMPACT_ECO_DIR)/eco_gds.inputs: FORCE $(COMPACT_ECO_DIR)/compact_eco.done
	$(call record_inputs,$@,scripts/merge_gds.py $(KLAYOUT_TECH) $(COMPACT_ECO_LEFS) $(CELL_GDS) $(SRAM_GDS) $(COMPACT_ECO_DIR)/9_final.def)
$(COMPACT_ECO_DIR)/eco_gds.done: $(COMPACT_ECO_DIR)/eco_gds.inputs
	$(call run_stage,eco_gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(COMPACT_ECO_DIR)/9_final.def --top $(TOP) \
	    --tech $(KLAYOUT_TECH) $(COMPACT_ECO_LEFS:%=--lef %) $(CELL_GDS:%=--gds %) $(SRAM_GDS:%=--gds %) \
	    --out $(COMPACT_ECO_DIR)/$(TOP).gds)
	@grep -E '^merge_gds:' $(COMPACT_ECO_LOGS)/eco_gds.log
compact-eco-gds: $(COMPACT_ECO_DIR)/eco_gds.done

# Layers that the ECO changed against mcdi_compact's final layout, by net in the DEF and mask by mask
# in the GDS. The ECO adds cells, so the DEF's components and every layer up to met5 may change; the
# DEF's other sections may not. In the GDS no cell of mcdi_compact may move or go, fill aside, and
# the masks that changed are listed.
COMPACT_ECO_LAYERS := li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5
compact-eco-layers: $(COMPACT_ECO_DIR)/eco_gds.done
	@$(PYTHON) scripts/compare_layers.py $(COMPACT_ECO_BASE)/9_final.def $(COMPACT_ECO_DIR)/9_final.def \
	    --allowed $(COMPACT_ECO_LAYERS) --sections COMPONENTS > $(COMPACT_ECO_LOGS)/compare_layers.log 2>&1; \
	    status=$$?; grep -v ' net ' $(COMPACT_ECO_LOGS)/compare_layers.log; test $$status -eq 0
	@$(PYTHON_EXE) scripts/compare_gds.py $(COMPACT_ECO_BASE)/$(TOP).gds $(COMPACT_ECO_DIR)/$(TOP).gds --top $(TOP) \
	    --cells-added > $(COMPACT_ECO_LOGS)/compare_gds.log 2>&1; status=$$?; cat $(COMPACT_ECO_LOGS)/compare_gds.log; test $$status -eq 0

# A copy of the ECO's DEF with the die grown by one site must fail the DEF comparison, and the
# comparison of the GDS in reverse, where the ECO's cells are gone, must fail the GDS comparison.
COMPACT_ECO_LAYERS_BAD := $(COMPACT_ECO_DIR)/checks/layers_bad
compact-eco-layers-bad: $(COMPACT_ECO_DIR)/eco_gds.done
	@mkdir -p $(COMPACT_ECO_LAYERS_BAD)
	@awk '/^DIEAREA \( 0 0 \)/ { $$7 = $$7 + 460 } { print }' $(COMPACT_ECO_DIR)/9_final.def > $(COMPACT_ECO_LAYERS_BAD)/die.def
	@grep '^DIEAREA' $(COMPACT_ECO_DIR)/9_final.def $(COMPACT_ECO_LAYERS_BAD)/die.def
	@if $(PYTHON) scripts/compare_layers.py $(COMPACT_ECO_BASE)/9_final.def $(COMPACT_ECO_LAYERS_BAD)/die.def \
	    --allowed $(COMPACT_ECO_LAYERS) --sections COMPONENTS > $(COMPACT_ECO_LAYERS_BAD)/compare_layers.log 2>&1; then \
	    echo "compare_layers passed a grown die"; exit 1; fi
	@grep -q 'FAIL section DIEAREA changed' $(COMPACT_ECO_LAYERS_BAD)/compare_layers.log || \
	    { grep FAIL $(COMPACT_ECO_LAYERS_BAD)/compare_layers.log; echo "compare_layers failed, but not on the die"; exit 1; }
	@if $(PYTHON_EXE) scripts/compare_gds.py $(COMPACT_ECO_DIR)/$(TOP).gds $(COMPACT_ECO_BASE)/$(TOP).gds --top $(TOP) \
	    --cells-added > $(COMPACT_ECO_LAYERS_BAD)/compare_gds.log 2>&1; then echo "compare_gds passed removed cells"; exit 1; fi
	@grep 'FAIL' $(COMPACT_ECO_LAYERS_BAD)/compare_gds.log
	@echo "both comparisons failed their faulty cases, as expected"

# The ECO's netlist against the synthesized patched RTL, register by register: the new flops carry
# the flag registers' names. Only an exit 0 of the job passes.
include tools/compact_eco.mk
COMPACT_ECO_EQUIV_LIBS = $(firstword $(SYNTH_LIBS)) $(SRAMS:%=$(COMPACT_ECO_BASE)/views/%_ss.lib)
$(COMPACT_ECO_DIR)/eco_equivalence.inputs: FORCE $(COMPACT_ECO_DIR)/compact_eco.done
	$(call record_inputs,$@,$(EQUIV_COMPACT_ECO_INPUTS) $(COMPACT_ECO_EQUIV_LIBS) $(COMPACT_ECO_DIR)/1_synth/$(TOP).v \
	    $(COMPACT_ECO_DIR)/9_final.v)
$(COMPACT_ECO_DIR)/eco_equivalence.done: $(COMPACT_ECO_DIR)/eco_equivalence.inputs
	$(call run_stage,eco_equivalence,$(EQUIV_COMPACT_ECO_JOB) $(COMPACT_ECO_DIR)/1_synth/$(TOP).v $(COMPACT_ECO_DIR)/9_final.v \
	    $(COMPACT_ECO_DIR)/equivalence $(TOP) "$(COMPACT_ECO_EQUIV_LIBS)")
	@tail -n 2 $(COMPACT_ECO_LOGS)/eco_equivalence.log
compact-eco-equivalence: $(COMPACT_ECO_DIR)/eco_equivalence.done

# The same job must fail against mcdi_compact's synthesized (unpatched) RTL, where the seven flag
# registers have no partner, and with the settings flag's hold inputs swapped in the ECO's netlist.
compact-eco-equivalence-bad: $(COMPACT_ECO_DIR)/compact_eco.done
	@mkdir -p $(LOGS)
	@if $(EQUIV_COMPACT_ECO_JOB) $(COMPACT_ECO_BASE)/1_synth/$(TOP).v $(COMPACT_ECO_DIR)/9_final.v $(COMPACT_ECO_DIR)/equivalence_unpatched \
	    $(TOP) "$(COMPACT_ECO_EQUIV_LIBS)" > $(LOGS)/eco_equivalence_unpatched.log 2>&1; then \
	    cat $(LOGS)/eco_equivalence_unpatched.log; echo "equivalence passed the ECO against the unpatched RTL"; exit 1; fi
	@tail -n 1 $(LOGS)/eco_equivalence_unpatched.log
	@$(call EQUIV_UNPAIRED_TEST,$(COMPACT_ECO_DIR)/equivalence_unpatched) || \
	    { echo "equivalence failed against the unpatched RTL, but not on the flag registers"; exit 1; }
	@if ECO_CANDIDATE_EDIT=tests/cases/compact_eco_hold_swapped.sed $(EQUIV_COMPACT_ECO_JOB) $(COMPACT_ECO_DIR)/1_synth/$(TOP).v \
	    $(COMPACT_ECO_DIR)/9_final.v $(COMPACT_ECO_DIR)/equivalence_fault $(TOP) "$(COMPACT_ECO_EQUIV_LIBS)" \
	    > $(LOGS)/eco_equivalence_fault.log 2>&1; then \
	    cat $(LOGS)/eco_equivalence_fault.log; echo "equivalence passed a netlist with the hold inputs swapped"; exit 1; fi
	@tail -n 1 $(LOGS)/eco_equivalence_fault.log
	@grep -q 'not equivalent$$' $(LOGS)/eco_equivalence_fault.log || \
	    { echo "equivalence failed the changed netlist, but without finding the difference"; exit 1; }
	@echo "equivalence failed the unpatched RTL and the swapped hold inputs, as expected"

# paths through the change, the gate enables that gained a pin and the released nets that did, on
# the parasitics of the sign-off run
COMPACT_ECO_SPEF_DIR ?= build/signoff/mcdi_compact_eco/parasitics
compact-eco-timing: $(COMPACT_ECO_DIR)/compact_eco.done
	@test -s $(COMPACT_ECO_SPEF_DIR)/ss_100C_1v60.spef || { echo "compact-eco-timing: no parasitics of sign-off in $(COMPACT_ECO_SPEF_DIR)"; exit 1; }
	$(call run_step,compact_eco_timing,env $(COMPACT_ECO_ENV) ECO_SPEF_DIR=$(COMPACT_ECO_SPEF_DIR) $(ROUTER_RUN) flow/compact_eco_timing.tcl)
	@grep '^compact_eco:' $(COMPACT_ECO_LOGS)/compact_eco_timing.log

# With 8 ns asked of every path through the change (its setup slack is about 6.7 ns), the same step
# must fail on the setup path.
compact-eco-timing-bad: $(COMPACT_ECO_DIR)/compact_eco.done
	@test -s $(COMPACT_ECO_SPEF_DIR)/ss_100C_1v60.spef || { echo "compact-eco-timing: no parasitics of sign-off in $(COMPACT_ECO_SPEF_DIR)"; exit 1; }
	@if env $(COMPACT_ECO_ENV) ECO_SPEF_DIR=$(COMPACT_ECO_SPEF_DIR) ECO_MIN_SLACK=8.0 $(ROUTER_RUN) flow/compact_eco_timing.tcl \
	    > $(LOGS)/compact_eco_timing_bad.log 2>&1; then echo "compact-eco-timing passed an 8 ns bound"; exit 1; fi
	@grep -m 2 'compact_eco: FAIL' $(LOGS)/compact_eco_timing_bad.log
	@grep -q 'compact_eco: FAIL max func/ss through the new nets: slack .*, below 8.000 ns' $(LOGS)/compact_eco_timing_bad.log || \
	    { echo "compact-eco-timing failed, but not on the setup path through the change"; exit 1; }
	@echo "compact-eco-timing failed the 8 ns bound, as expected"

# Own checks on the ECO's layout with mcdi_compact's settings and views: scan shift through the
# chains as the ECO left them, the clock trees, the spare cells (none in use, so no list is given)
# and the spare flops' shift and capture, the reserve of the global route, and the reset X check of
# the patched RTL.
compact-eco-checks: $(COMPACT_ECO_DIR)/compact_eco.done compact-eco-source
	$(MAKE) --no-print-directory CONFIG=mcdi_compact scan-shift SCAN_NETLIST=$(COMPACT_ECO_DIR)/9_final.v \
	    SCAN_LOG=$(COMPACT_ECO_LOGS)/compact_eco.log CHECKS=$(COMPACT_ECO_DIR)/checks
	$(MAKE) --no-print-directory CONFIG=mcdi_compact check-clocks CLOCK_DEF=$(COMPACT_ECO_DIR)/9_final.def LOGS=$(COMPACT_ECO_LOGS)
	$(MAKE) --no-print-directory CONFIG=mcdi_compact check-spares \
	    SPARE_DEF=$(COMPACT_ECO_DIR)/9_final.def LOGS=$(COMPACT_ECO_LOGS)
	$(MAKE) --no-print-directory CONFIG=mcdi_compact spare-capture CAPTURE_NETLIST=$(COMPACT_ECO_DIR)/9_final.v \
	    CHECKS=$(COMPACT_ECO_DIR)/checks
	@PIN_CPUS=$(PIN_CPUS) tools/xcheck.sh $(COMPACT_ECO_SOURCE) $(COMPACT_ECO_DIR)/checks/xcheck
	$(MAKE) --no-print-directory CONFIG=mcdi_compact check-reserve RESERVE_DEF=$(COMPACT_ECO_DIR)/9_final.def \
	    RESERVE_REPORT=$(COMPACT_ECO_DIR)/reports/check_reserve.rpt LOGS=$(COMPACT_ECO_LOGS) || \
	    { grep '^mcdi_compact_eco-route-reserve ' signoff/pending && echo "check_reserve: the miss stands in signoff/pending"; }

# the whole revision: ECO, GDS, equivalence, sign-off, own checks, the change's timing and the
# patched bench on the four designs (patched and released RTL, the ECO's and mcdi_compact's netlists)
# --record adds the revision's rows (name mcdi_compact_eco) to runs/signoff.csv. The own checks run
# whatever the verdict, and the target fails after them if sign-off did.
COMPACT_ECO_SIGNOFF_FLAGS ?=
signoff-compact-eco: compact-eco-synth $(COMPACT_ECO_DIR)/eco_gds.done $(COMPACT_ECO_DIR)/eco_equivalence.done compact-eco-layers
	@mkdir -p $(COMPACT_ECO_LOGS)
	@$(PINNED) signoff run $(COMPACT_ECO_SIGNOFF_CONFIG) -D build_dir=$(COMPACT_ECO_DIR) -D start_dir=$(COMPACT_ECO_BASE) \
	    $(COMPACT_ECO_SIGNOFF_FLAGS) > $(COMPACT_ECO_LOGS)/signoff.log 2>&1; \
	    echo $$? > $(COMPACT_ECO_LOGS)/signoff.status; tail -1 $(COMPACT_ECO_LOGS)/signoff.log
	$(MAKE) --no-print-directory compact-eco-checks compact-eco-base-check compact-eco-base-check-bad compact-eco-equivalence-bad \
	    compact-eco-layers-bad
	$(MAKE) --no-print-directory compact-eco-timing compact-eco-timing-bad
	$(MAKE) --no-print-directory compact-eco-bench compact-eco-bench-bad
	$(MAKE) --no-print-directory compact-eco-bench-netlist COMPACT_ECO_NETLIST=$(COMPACT_ECO_DIR)/9_final.v
	$(MAKE) --no-print-directory compact-eco-bench-netlist-bad COMPACT_ECO_NETLIST_BAD=$(COMPACT_ECO_BASE)/9_final.v
	@test "$$(cat $(COMPACT_ECO_LOGS)/signoff.status)" = 0

# mcdi_compact's final layout with its spare modules and the released nets that feed the change
# marked, and the ECO's layout with the nets that it routed again
compact-eco-picture: $(COMPACT_ECO_DIR)/compact_eco.done
	@sed -n 's/^driver .* net \([^ ]*\) .*/\1/p' $(COMPACT_ECO_DIR)/cone_layout.txt > $(COMPACT_ECO_DIR)/cone_nets.txt
	@test -s $(COMPACT_ECO_DIR)/cone_nets.txt || { echo "compact-eco-picture: no cone in $(COMPACT_ECO_DIR)/cone_layout.txt, run make compact-eco-cone"; exit 1; }
	$(call marked_picture,$(COMPACT_ECO_ENV),$(COMPACT_ECO_BASE)/9_final.def,MARK_INSTS='spare_*' \
	    MARK_NETS=$(COMPACT_ECO_DIR)/cone_nets.txt,doc/compact_eco_cone.png)
	@grep '^compact_eco: rerouted ' $(COMPACT_ECO_LOGS)/compact_eco.log | cut -d' ' -f3 > $(COMPACT_ECO_DIR)/rerouted_nets.txt
	@test -s $(COMPACT_ECO_DIR)/rerouted_nets.txt || { echo "compact-eco-picture: no rerouted net in $(COMPACT_ECO_LOGS)/compact_eco.log"; exit 1; }
	$(call marked_picture,$(COMPACT_ECO_ENV),$(COMPACT_ECO_DIR)/9_final.def,MARK_NETS=$(COMPACT_ECO_DIR)/rerouted_nets.txt,doc/compact_eco_layout.png)

# Hand-off views of the ECO's layout, with mcdi_compact's settings, SDC and macro views. The ECO keeps
# the outline, the pins and the blocked layers, so the abstract must equal mcdi_compact's.
views-compact-eco: $(COMPACT_ECO_DIR)/eco_gds.done
	@$(MAKE) --no-print-directory CONFIG=mcdi_compact handoff REVISION=$(COMPACT_ECO_DIR)
	@$(MAKE) --no-print-directory CONFIG=mcdi_compact readback-signoff REVISION=$(COMPACT_ECO_DIR) \
	    SIGNOFF_REPORT=build/signoff/mcdi_compact_eco/report.json
	@$(MAKE) --no-print-directory views-compact-eco-lef
	@for view in $(notdir $(HANDOFF_VIEWS)); do \
	    if cmp -s $(COMPACT_ECO_BASE)/handoff/$$view $(COMPACT_ECO_DIR)/handoff/$$view; then echo "views-compact-eco: $$view as mcdi_compact's"; \
	    else echo "views-compact-eco: $$view differs from mcdi_compact's"; fi; done | tee $(COMPACT_ECO_DIR)/handoff/compare.txt

COMPACT_ECO_LEF ?= $(COMPACT_ECO_DIR)/handoff/$(TOP).lef
views-compact-eco-lef:
	@test -s $(COMPACT_ECO_BASE)/handoff/$(TOP).lef || { echo "views-compact-eco: no abstract of mcdi_compact, run make views CONFIG=mcdi_compact"; exit 1; }
	@cmp $(COMPACT_ECO_BASE)/handoff/$(TOP).lef $(COMPACT_ECO_LEF) || { echo "views-compact-eco: abstract differs from mcdi_compact's"; exit 1; }
	@echo "views-compact-eco: abstract equal to mcdi_compact's"

# A copy of the abstract with one pin renamed must fail that comparison.
views-compact-eco-lef-bad:
	@mkdir -p $(COMPACT_ECO_DIR)/handoff/bad
	@sed -f tests/cases/handoff_lef_pin.sed $(COMPACT_ECO_DIR)/handoff/$(TOP).lef > $(COMPACT_ECO_DIR)/handoff/bad/$(TOP).lef
	@if $(MAKE) --no-print-directory views-compact-eco-lef COMPACT_ECO_LEF=$(COMPACT_ECO_DIR)/handoff/bad/$(TOP).lef; then \
	    echo "views-compact-eco passed an abstract with a pin renamed"; exit 1; fi
	@echo "views-compact-eco failed the abstract with a pin renamed, as expected"
