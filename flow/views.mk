# Hand-off views of the base layout and of the stepping, each read back once, included by the Makefile

B_ECO ?= build/$(TOP)_eco
STA_RUN = $(PINNED) sta -no_splash -exit
OPENROAD_RUN = $(PINNED) openroad -exit -no_splash -no_init -threads $(THREADS)

.PHONY: views views-eco handoff handoff-bad readback-signoff

views: $(B)/gds.done
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory readback-signoff

# The stepping's layout comes from the ECO stage, and keeps the SRAM views of the base.
ECO_LAYOUT ?= $(B_ECO)/gds.done
views-eco: $(B)/views.done $(ECO_LAYOUT)
	@$(MAKE) --no-print-directory handoff REVISION=$(B_ECO) \
	    FUNC_SDC=constraints/mcdi_eco_func.sdc SHIFT_SDC=constraints/mcdi_eco_shift.sdc
	@$(MAKE) --no-print-directory readback-signoff REVISION=$(B_ECO) SIGNOFF_REPORT=build/signoff/$(TOP)_eco/report.json \
	    FUNC_SDC=constraints/mcdi_eco_func.sdc SHIFT_SDC=constraints/mcdi_eco_shift.sdc

# the views of one revision: its build folder and the SDC of each mode
REVISION ?= $(B)
FUNC_SDC ?= $(SDC_FUNC)
SHIFT_SDC ?= $(SDC_SHIFT)
SDC_func = $(FUNC_SDC)
SDC_shift = $(SHIFT_SDC)
HANDOFF = $(REVISION)/handoff
HANDOFF_LOGS = $(REVISION)/logs
CHECK_DIR = $(HANDOFF)/check
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
SRAM_TT_VIEWS = $(SRAMS:%=$(HANDOFF)/work/%_tt.lib)
HANDOFF_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_$(mode)_%.sdc))
HANDOFF_LIBERTY = $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.lib)
HANDOFF_LAYOUT = $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pwr.v $(HANDOFF)/$(TOP).lef
HANDOFF_VIEWS = $(HANDOFF_LAYOUT) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(CHECK_DIR)/timing_$(mode)_%.log))

handoff: $(HANDOFF)/readback.txt
	@ls $(REVISION)/9_final.odb $(REVISION)/$(TOP).gds $(HANDOFF_VIEWS) > /dev/null
	@cat $<

# view_step: log name, command
define view_step
	@echo "== $(1)"
	@mkdir -p $(HANDOFF_LOGS)
	@VIEW_LAYOUT=$(REVISION) $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "$(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

$(HANDOFF)/inputs: FORCE
	$(call record_inputs,$@,flow/views_load.tcl flow/extract.tcl flow/views_spef.tcl flow/views_sdc.tcl \
	    flow/views_model.tcl $(MODEL_HOOK) flow/views_layout.tcl $(FLOW_COMMON) $(SDC_FILES) $(REVISION)/9_final.odb \
	    $(REVISION)/9_final.def,$(FUNC_SDC) $(SHIFT_SDC))

# The SRAMs have a typical view only, so the tt copy is the ss copy under a library name of its own.
$(HANDOFF)/work/%_tt.lib: $(B)/views/%_ss.lib
	@mkdir -p $(@D)
	@sed '1s/^library (\(.*\)_ss)/library (\1_tt)/' $< > $@.new
	@head -1 $@.new | grep -q '^library (.*_tt)' || { echo "$<: no library name to change"; exit 1; }
	@mv $@.new $@

# Parasitics, one corner a session, extracted by OpenROAD from the DEF. The router's own extraction
# read 4.3% more capacitance than sign-off's on the same layout with the same rules, so it stands aside.
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/inputs $(SRAM_TT_VIEWS)
	$(call view_step,views_spef_$*,VIEW_CORNER=$* $(OPENROAD_RUN) flow/views_spef.tcl)

# stand-alone constraints of each mode and corner, one corner a session
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/inputs $(HANDOFF_SPEF)
	$(call view_step,views_sdc_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    VIEW_SDC=$(SDC_$(word 1,$(subst _, ,$*))) $(ROUTER_RUN) flow/views_sdc.tcl)

# timing models, one corner a session: with several loaded, the fast model gets the slow delays
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP)_func_%.sdc
	$(call view_step,views_model_$*,VIEW_CORNER=$* VIEW_MODEL_HOOK=$(MODEL_HOOK) $(ROUTER_RUN) flow/views_model.tcl)

$(HANDOFF_LAYOUT) &: $(HANDOFF)/inputs $(SRAM_TT_VIEWS)
	$(call view_step,views_layout,$(ROUTER_RUN) flow/views_layout.tcl)

# read-back, each check in a fresh session; check_session: environment and command
define check_session
	@mkdir -p $(@D)
	@VIEW_LAYOUT=$(REVISION) $(1) scripts/check_views.tcl > $@.new 2>&1; status=$$?; \
	    grep '^check_views:' $@.new || tail -5 $@.new; \
	    test $$status -eq 0 || { echo "read-back failed, see $@.new"; exit 1; }
	@mv $@.new $@
endef

PORTS_CHECK = CHECK_STEP=ports CHECK_NETLIST=$(HANDOFF)/$(TOP).v CHECK_SUPPLIES=0

$(CHECK_DIR)/ports.log: $(HANDOFF_VIEWS) scripts/check_views.tcl
	$(call check_session,$(PORTS_CHECK) CHECK_LEF=$(HANDOFF)/$(TOP).lef CHECK_LIBERTY="$(HANDOFF_LIBERTY)" \
	    $(OPENROAD_RUN))

$(CHECK_DIR)/ports_pwr.log: $(HANDOFF_VIEWS) scripts/check_views.tcl
	$(call check_session,CHECK_STEP=ports CHECK_NETLIST=$(HANDOFF)/$(TOP)_pwr.v CHECK_SUPPLIES=1 \
	    CHECK_LEF=$(HANDOFF)/$(TOP).lef CHECK_LIBERTY="$(HANDOFF_LIBERTY)" $(OPENROAD_RUN))

# the ports that the project's SDC of a mode leaves without a delay
$(CHECK_DIR)/reference_%.log: $(HANDOFF)/$(TOP).v $(HANDOFF)/inputs scripts/check_views.tcl
	$(call check_session,CHECK_STEP=reference CHECK_NETLIST=$(HANDOFF)/$(TOP).v CHECK_CORNER=ss \
	    CHECK_SDC=$(SDC_$*) CHECK_OUT=$(CHECK_DIR)/reference_$*.txt $(STA_RUN))

# timing_check: mode, corner
timing_check = CHECK_STEP=timing CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(HANDOFF)/$(TOP).v \
    CHECK_REFERENCE=$(CHECK_DIR)/reference_$(1).txt

$(CHECK_DIR)/timing_%.log: $(HANDOFF_VIEWS) $(HANDOFF_MODES:%=$(CHECK_DIR)/reference_%.log) scripts/check_views.tcl
	$(call check_session,$(call timing_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	    CHECK_SDC=$(HANDOFF)/$(TOP)_$*.sdc \
	    CHECK_SPEF=$(HANDOFF)/$(TOP)_$(word 2,$(subst _, ,$*)).spef $(STA_RUN))

# The timing model of each corner against the netlist, port by port, in the functional mode that it
# was written in: first the netlist with the boundary SDC, then the model in a wrapper. A model may
# read a port's slack up to MODEL_OPTIMISM above the netlist's, and below it by MODEL_PESSIMISM_INPUT
# at an input and MODEL_PESSIMISM_OUTPUT at an output. The input limit is the read-back's own 5 ps
# against sign-off, because an input's arcs hold the netlist's worst register as the model session
# times it. The output limit adds the interpolation of the model's delay table at the port's load.
MODEL_OPTIMISM ?= 0.010
MODEL_PESSIMISM_INPUT ?= 0.005
MODEL_PESSIMISM_OUTPUT ?= 0.015
HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(CHECK_DIR)/model_func_%.log)
# boundary_check: corner
boundary_check = CHECK_MODE=func CHECK_CORNER=$(1) CHECK_NETLIST=$(HANDOFF)/$(TOP).v \
    CHECK_BOUNDARY_SDC=$(CHECK_DIR)/boundary_func_$(1).sdc CHECK_SLACKS=$(CHECK_DIR)/boundary_func_$(1).txt
model_check = CHECK_STEP=model $(call boundary_check,$(1)) CHECK_OPTIMISM=$(MODEL_OPTIMISM) \
    CHECK_PESSIMISM_INPUT=$(MODEL_PESSIMISM_INPUT) CHECK_PESSIMISM_OUTPUT=$(MODEL_PESSIMISM_OUTPUT)

.SECONDARY: $(HANDOFF_CORNERS:%=$(CHECK_DIR)/boundary_func_%.log)
$(CHECK_DIR)/boundary_func_%.log: $(HANDOFF_VIEWS) scripts/check_views.tcl
	$(call check_session,CHECK_STEP=boundary $(call boundary_check,$*) CHECK_SDC=$(HANDOFF)/$(TOP)_func_$*.sdc \
	    CHECK_SPEF=$(HANDOFF)/$(TOP)_$*.spef $(STA_RUN))

$(CHECK_DIR)/model_func_%.log: $(CHECK_DIR)/boundary_func_%.log
	$(call check_session,$(call model_check,$*) CHECK_MODEL=$(HANDOFF)/$(TOP)_$*.lib $(STA_RUN))

$(HANDOFF)/readback.txt: $(CHECK_DIR)/ports.log $(CHECK_DIR)/ports_pwr.log $(HANDOFF_TIMING) $(HANDOFF_MODELS)
	@grep -h '^check_views: .* WNS' $(HANDOFF_TIMING) > $@.new
	@grep -h '^check_views: model' $(HANDOFF_MODELS) >> $@.new
	@mv $@.new $@

# The read-back's worst slack of every mode and corner against sign-off's report of the same layout
SIGNOFF_REPORT ?= build/signoff/$(CONFIG)/report.json
READBACK_TOLERANCE ?= 0.005
READBACK_TOLERANCE_OTHER ?= 0.005
# It reads the read-back without remaking it, since a call without the revision's SDC would remake
# every view with the base's.
readback-signoff:
	@test -s $(HANDOFF)/readback.txt || { echo "readback-signoff: no read-back $(HANDOFF)/readback.txt"; exit 1; }
	@test -s $(SIGNOFF_REPORT) || { echo "readback-signoff: no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	@$(PYTHON) scripts/compare_readback.py $(HANDOFF)/readback.txt $(SIGNOFF_REPORT) --tolerance $(READBACK_TOLERANCE) \
	    --other-corners $(READBACK_TOLERANCE_OTHER) | tee $(HANDOFF)/readback_signoff.txt

# Faulty copies of the views must each fail the read-back with the faults that their .expect file
# names. bad_case: case, view, environment of the check with the copy in it
define bad_case
	@sed -f tests/cases/handoff_$(1).sed $(HANDOFF)/$(2) > $(HANDOFF)/bad/$(2)
	@! cmp -s $(HANDOFF)/$(2) $(HANDOFF)/bad/$(2) || { echo "handoff case $(1) changed nothing"; exit 1; }
	@if VIEW_LAYOUT=$(REVISION) $(3) scripts/check_views.tcl > $(HANDOFF)/bad/$(1).log 2>&1; then \
	    echo "the read-back passed the faulty case $(1)"; exit 1; fi
	@while read -r expected; do grep -qF -- "$$expected" $(HANDOFF)/bad/$(1).log || \
	    { echo "handoff case $(1): '$$expected' not reported"; exit 1; }; done < tests/cases/handoff_$(1).expect
	@echo "handoff case $(1): failed as expected"
	@grep -m 4 '^check_views: FAIL' $(HANDOFF)/bad/$(1).log
endef

# A model written without the router's settings of MODEL_HOOK must fail the model check of its
# corner with the faults of its .expect file. model_case: case, corner
define model_case
	@VIEW_LAYOUT=$(REVISION) VIEW_CORNER=$(2) VIEW_MODEL_HOOK= VIEW_MODEL_LIB=$(HANDOFF)/bad/$(1)_$(2).lib \
	    $(ROUTER_RUN) flow/views_model.tcl > $(HANDOFF)/bad/$(1)_write.log 2>&1 || \
	    { tail -5 $(HANDOFF)/bad/$(1)_write.log; echo "handoff case $(1): no model written"; exit 1; }
	@! cmp -s $(HANDOFF)/$(TOP)_$(2).lib $(HANDOFF)/bad/$(1)_$(2).lib || { echo "handoff case $(1) changed nothing"; exit 1; }
	@if VIEW_LAYOUT=$(REVISION) $(call model_check,$(2)) CHECK_MODEL=$(HANDOFF)/bad/$(1)_$(2).lib $(STA_RUN) \
	    scripts/check_views.tcl > $(HANDOFF)/bad/$(1).log 2>&1; then echo "the read-back passed the faulty case $(1)"; exit 1; fi
	@while read -r expected; do grep -qF -- "$$expected" $(HANDOFF)/bad/$(1).log || \
	    { echo "handoff case $(1): '$$expected' not reported"; exit 1; }; done < tests/cases/handoff_$(1).expect
	@echo "handoff case $(1): failed as expected"
	@grep -m 4 '^check_views: FAIL' $(HANDOFF)/bad/$(1).log
endef

handoff-bad: $(HANDOFF)/readback.txt
	@rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad
	$(call bad_case,lef_pin,$(TOP).lef,$(PORTS_CHECK) CHECK_LEF=$(HANDOFF)/bad/$(TOP).lef \
	    CHECK_LIBERTY="$(HANDOFF_LIBERTY)" $(OPENROAD_RUN))
	$(call bad_case,lib_bus,$(TOP)_ss.lib,$(PORTS_CHECK) CHECK_LEF=$(HANDOFF)/$(TOP).lef \
	    CHECK_LIBERTY=$(HANDOFF)/bad/$(TOP)_ss.lib $(OPENROAD_RUN))
	$(call bad_case,sdc_flat,$(TOP)_func_ss.sdc,$(call timing_check,func,ss) CHECK_SDC=$(HANDOFF)/bad/$(TOP)_func_ss.sdc \
	    CHECK_SPEF=$(HANDOFF)/$(TOP)_ss.spef $(STA_RUN))
	$(call bad_case,spef_net,$(TOP)_ff.spef,$(call timing_check,func,ff) CHECK_SDC=$(HANDOFF)/$(TOP)_func_ff.sdc \
	    CHECK_SPEF=$(HANDOFF)/bad/$(TOP)_ff.spef $(STA_RUN))
	$(call bad_case,model_slow_as_fast,$(TOP)_ss.lib,$(call model_check,ff) \
	    CHECK_MODEL=$(HANDOFF)/bad/$(TOP)_ss.lib $(STA_RUN))
	$(call model_case,joint_inputs,ss)
	@sed '1s/setup WNS [-+][0-9.]*/setup WNS +9.999/' $(HANDOFF)/readback.txt > $(HANDOFF)/bad/readback.txt
	@if $(PYTHON) scripts/compare_readback.py $(HANDOFF)/bad/readback.txt $(SIGNOFF_REPORT) \
	    > $(HANDOFF)/bad/readback_signoff.log 2>&1; then echo "compare_readback passed a changed slack"; exit 1; fi
	@grep -m 1 'FAIL' $(HANDOFF)/bad/readback_signoff.log
	@echo "handoff case readback_signoff: failed as expected"
