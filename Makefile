# mcdi: synthesis, floorplan, power grid, scan and placement, with checks. The tools are named in tools/tools.mk.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Configurations of the one level mcdi: the released block (mcdi), the 100 MHz speed grade
# (mcdi_100), the block with spare cells (mcdi_spare), its power-recovered revision (mcdi_lp) and
# mcdi_lp in the next chip's smaller slot (mcdi_compact). Each has its design file, SDC files by mode,
# sign-off configuration and build folder.
TOP := mcdi
CONFIG ?= mcdi
export DESIGN_JSON = $(if $(filter mcdi_100,$(CONFIG)),design_100.json,$(if $(filter mcdi_lp mcdi_compact,$(CONFIG)),design_lp.json,design.json))
B ?= build/$(CONFIG)
LOGS := $(B)/logs
export BUILD_DIR := $(B)
export SDC_FUNC := constraints/$(CONFIG)_func.sdc
export SDC_SHIFT := constraints/$(CONFIG)_shift.sdc
export FLOW_CONFIG := $(CONFIG)

RTL_FILES = $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) files)
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
# A configuration's stages read the shared constraints and its own two modes. The stepping's
# constraints belong to the ECO alone.
SDC_FILES := $(sort $(filter-out constraints/mcdi_%,$(wildcard constraints/*.sdc)) $(SDC_FUNC) $(SDC_SHIFT))
FLOW_COMMON = flow/settings.tcl $(wildcard flow/settings_$(CONFIG).tcl) $(if $(filter mcdi_lp mcdi_compact,$(CONFIG)),flow/settings_mcdi_spare.tcl) \
    $(if $(filter-out $(CONFIG),$(FLOW_CONFIG)),flow/settings_$(FLOW_CONFIG).tcl) \
    $(if $(filter mcdi_compact,$(CONFIG)),flow/settings_mcdi_lp.tcl) flow/load.tcl $(SYNTH_LEFS) $(SRAMS:%=$(B)/views/%_ss.lib) $(SRAMS:%=$(B)/views/%_ff.lib)

.PHONY: all synth floorplan taps pdn scan place check-placed check-placed-bad check-gate-cases \
        equivalence early ci-flow pictures ir-estimate endpoint-classes worst-paths worst-paths-bad clean-flow FORCE
all: place

# Each stage records the sha256 of its inputs, and runs again only when that record changes.
define record_inputs
	@mkdir -p $(dir $(1)) $(LOGS)
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

define run_step
	@echo "== $(1)"
	@mkdir -p $(LOGS)
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
endef

define run_stage
	$(call run_step,$(1),$(2))
	@touch $@
endef

# macro views
$(B)/views.inputs: FORCE
	$(call record_inputs,$@,scripts/macro_views.py $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) $(SRAMS:%=$(SRAM_DIR)/lef/%.lef))
$(B)/views.done: $(B)/views.inputs
	$(call run_stage,views,$(PYTHON) scripts/macro_views.py --pdk-root $(PDK_ROOT) --out $(B)/views \
	    --lef-out $(B)/antenna_views)

# synthesis
SYNTH_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAMS:%=$(B)/views/%_ss.lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(SRAMS:%=$(B)/antenna_views/%.lef)
SYNTH_DONT_USE := sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__edfxtp_1
$(B)/synth.inputs: FORCE $(B)/views.done
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call record_inputs,$@,tools/synth.tcl tools/tools.mk $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SYNTH_LIBS) $(SYNTH_LEFS),$(SYNTH_DONT_USE) $(THREADS))
$(B)/synth.done: $(B)/synth.inputs
	$(call run_stage,1_synth,env DESIGN_TOP=$(TOP) SYNTH_OUT=$(B)/1_synth SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SDC_FUNC) \
	    TECH_LEF=$(firstword $(SYNTH_LEFS)) CELL_LEFS="$(wordlist 2,9,$(SYNTH_LEFS))" \
	    RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))
synth: $(B)/synth.done

# layout stages, each from the database of the one before
$(B)/floorplan.inputs: FORCE $(B)/synth.done
	$(call record_inputs,$@,flow/floorplan.tcl $(FLOW_COMMON) $(B)/1_synth/$(TOP).v)
$(B)/floorplan.done: $(B)/floorplan.inputs
	$(call run_stage,2_floorplan,NETLIST=$(B)/1_synth/$(TOP).v $(ROUTER_RUN) flow/floorplan.tcl)

$(B)/taps.inputs: FORCE $(B)/floorplan.done
	$(call record_inputs,$@,flow/taps.tcl $(FLOW_COMMON) $(B)/2_floorplan.odb)
$(B)/taps.done: $(B)/taps.inputs
	$(call run_stage,3_taps,$(ROUTER_RUN) flow/taps.tcl)

$(B)/pdn.inputs: FORCE $(B)/taps.done
	$(call record_inputs,$@,flow/pdn.tcl $(FLOW_COMMON) $(B)/3_taps.odb)
$(B)/pdn.done: $(B)/pdn.inputs
	$(call run_stage,4_pdn,$(ROUTER_RUN) flow/pdn.tcl)

$(B)/scan.inputs: FORCE $(B)/pdn.done
	$(call record_inputs,$@,flow/scan_swap.tcl $(FLOW_COMMON) $(B)/4_pdn.odb)
$(B)/scan.done: $(B)/scan.inputs
	$(call run_stage,5_scan,$(ROUTER_RUN) flow/scan_swap.tcl)

$(B)/place.inputs: FORCE $(B)/scan.done
	$(call record_inputs,$@,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/gate.tcl flow/gate_check.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/5_scan.odb)
$(B)/place.done: $(B)/place.inputs
	$(call run_stage,6_place,$(ROUTER_RUN) flow/place.tcl)
	@grep -E '^(place|gate|scan):' $(LOGS)/6_place.log
	$(call run_stage,6_place_shift,GATE_SDC=$(SDC_SHIFT) $(ROUTER_RUN) flow/gate_check.tcl)
	@grep -E '^gate:' $(LOGS)/6_place_shift.log | sed 's/^gate:/gate (shift):/'

floorplan: $(B)/floorplan.done
taps: $(B)/taps.done
pdn: $(B)/pdn.done
scan: $(B)/scan.done
place: $(B)/place.done

# checks of the placed design
check-placed: $(B)/place.done
	@CHECK_DEF=$(B)/6_place.def $(ROUTER_RUN) scripts/check_placed.tcl > $(LOGS)/check_placed.log 2>&1; \
	    status=$$?; grep '^check_placed:' $(LOGS)/check_placed.log; \
	    test $$status -eq 0 || { tail -5 $(LOGS)/check_placed.log; exit 1; }

# A deliberately bad layout must fail the check with the misses listed beside it. Against
# mcdi_compact's targets the same layout lies outside the slot too.
PLACED_BAD_EXPECT := tests/cases/$(if $(filter mcdi_compact,$(CONFIG)),placed_bad_compact,placed_bad).expect
check-placed-bad: $(B)/views.done
	@mkdir -p $(LOGS)
	@if CHECK_DEF=tests/cases/placed_bad.def $(ROUTER_RUN) scripts/check_placed.tcl \
	    > $(LOGS)/check_placed_bad.log 2>&1; then echo "check_placed passed a bad layout"; exit 1; fi
	@while read -r miss; do \
	    grep -qF -- "$$miss" $(LOGS)/check_placed_bad.log || { echo "check_placed missed: $$miss"; exit 1; }; \
	done < $(PLACED_BAD_EXPECT)
	@echo "check_placed failed the bad layout as expected ($$(grep -c FAIL $(LOGS)/check_placed_bad.log) misses)"

# The gate of the placement step must fail on each of these faults, made on a copy of the placed design.
GATE_CASES := sdc_unmatched sdc_unconstrained macro_overlap supply_open
check-gate-cases: $(B)/place.done
	@for case in $(GATE_CASES); do \
	    base=tests/cases/gate_$$case; settings=""; \
	    if [ -f $$base.sdc ]; then settings="GATE_SDC=$$base.sdc"; fi; \
	    if [ -f $$base.tcl ]; then settings="GATE_FAULT=$$base.tcl"; fi; \
	    if env $$settings $(ROUTER_RUN) flow/gate_check.tcl > $(LOGS)/gate_$$case.log 2>&1; then \
	        echo "gate passed the faulty case $$case"; exit 1; fi; \
	    expected=$$(cat $$base.expect); \
	    grep -qF -- "$$expected" $(LOGS)/gate_$$case.log || { echo "gate case $$case: '$$expected' not reported"; exit 1; }; \
	    echo "gate case $$case: failed as expected ($$expected)"; \
	done

# equivalence of the placed netlist with the RTL
$(B)/equivalence.inputs: FORCE $(B)/place.done
	$(call record_inputs,$@,$(EQUIV_INPUTS) $(RTL_FILES) $(SYNTH_LIBS) $(B)/1_synth/$(TOP).v $(B)/6_place.v,$(TOP))
$(B)/equivalence.done: $(B)/equivalence.inputs
	$(call run_stage,equivalence,$(EQUIV_JOB) $(B) $(TOP) "$(RTL_FILES)" "$(SYNTH_LIBS)")
equivalence: $(B)/equivalence.done

# sign-off's early checks on the placed DEF
early: $(B)/place.done
	signoff run signoff/$(CONFIG).toml --early $(B)/6_place.def

# static drop of the grid on the placed design, an estimate ahead of sign-off's
ir-estimate: $(B)/place.done
	$(call run_step,ir_estimate,$(ROUTER_RUN) flow/ir_estimate.tcl)
	@grep -E 'Net  |Percentage drop' $(LOGS)/ir_estimate.log

# setup endpoints at ss by unit and path type, with the ten worst paths, at one stage
CLASS_STAGE ?= 6_place
CLASS_WINDOW ?= 1.5
endpoint-classes:
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_WINDOW=$(CLASS_WINDOW) $(ROUTER_RUN) scripts/endpoint_classes.tcl \
	    > $(LOGS)/classes_$(CLASS_STAGE).log 2>&1 || { tail -5 $(LOGS)/classes_$(CLASS_STAGE).log; exit 1; }
	@grep '^classes:' $(LOGS)/classes_$(CLASS_STAGE).log

# The worst path of each path group in a sign-off run's setup reports at ss and hold reports at ff.
WORST_OF ?= $(CONFIG)
worst-paths:
	@python3 scripts/worst_paths.py build/signoff/$(WORST_OF)/timing/*/ss_*/setup.rpt \
	    build/signoff/$(WORST_OF)/timing/*/ff_*/hold.rpt

# A report cut off inside a path must fail the reader.
worst-paths-bad:
	@mkdir -p $(LOGS)
	@if python3 scripts/worst_paths.py tests/cases/worst_paths_cut.rpt > $(LOGS)/worst_paths_bad.log 2>&1; then \
	    echo "worst_paths passed a report cut off inside a path"; exit 1; fi
	@grep -q 'lacks slack' $(LOGS)/worst_paths_bad.log || { cat $(LOGS)/worst_paths_bad.log; exit 1; }
	@echo "worst_paths: the cut report failed as expected"

pictures: $(B)/place.done
	@for stage in 2_floorplan 6_place; do \
	    STAGE=$$stage QT_QPA_PLATFORM=offscreen $(PINNED) openroad -exit -no_splash -no_init flow/picture.tcl \
	        > $(LOGS)/picture_$$stage.log 2>&1 || exit 1; done
	@ls $(B)/pictures

ci-flow: place check-placed check-placed-bad check-gate-cases equivalence early

clean-flow:
	rm -rf $(B)

include flow/backend.mk
include scripts/checks.mk
include scripts/survivors.mk
include scripts/reset_crossing.mk
include scripts/status.mk
include tools/rates.mk
include scripts/rates.mk

# CI on every landing: sign-off's function checks, the flow through placement with its own checks,
# and the reset and scan checks, each of which is also seen to fail on its bad input.
.PHONY: ci ci-function ci-checks ci-grade ci-spare ci-meco ci-lp bench-four-state
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
ci-function:
	@mkdir -p $(LOGS)
	signoff run signoff/$(CONFIG).toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function-$(CONFIG)

# The testbench again in the four-state simulator, which also checks the RTL's own assertions.
bench-four-state:
	@mkdir -p $(B)
	BENCH_BUILD=$(abspath $(B))/bench_four_state BENCH_THREADS=$(THREADS) tools/run_sim.sh

ci-checks: bench-four-state bench-cases ahb-reset-check ahb-reset-check-bad xcheck xcheck-bad scan-shift scan-shift-bad \
    worst-paths-bad

# The speed grade shares the RTL, so its bench at 100 MHz, also in the four-state simulator for
# the RTL's assertions, its flow through placement with the placed-design check, its equivalence
# and its early sign-off run are what it adds.
ci-grade:
	$(MAKE) --no-print-directory CONFIG=mcdi_100 CI_FUNCTION_CHECKS=design,bench ci-function
	BENCH_PERIOD_NS=10.0 $(MAKE) --no-print-directory CONFIG=mcdi_100 bench-four-state
	$(MAKE) --no-print-directory CONFIG=mcdi_100 place check-placed equivalence early

# The spare revision shares the RTL too: its flow through placement, the placed-design check, the
# spare check, which must also fail its bad layout, the scan shift through chains that now hold the
# spare flops, equivalence and the early sign-off run, then the spare flops' shift and capture on
# the placed netlist, which must also fail its faulty copy.
ci-spare:
	$(MAKE) --no-print-directory CONFIG=mcdi_spare place check-placed check-spares check-spares-bad scan-shift \
	    equivalence early
	$(MAKE) --no-print-directory CONFIG=mcdi_spare spare-capture spare-capture-bad CAPTURE_NETLIST=build/mcdi_spare/6_place.v

# The labelling change: sign-off's design and bench checks on the patched copy, every run of its
# bench, and its new run against the released RTL, which must fail.
ci-meco: meco-source
	$(MAKE) --no-print-directory CONFIG=mcdi_meco CI_FUNCTION_CHECKS=lock,design,bench ci-function
	$(MAKE) --no-print-directory meco-bench meco-bench-bad

# The power-recovered revision: sign-off's lock, design and bench checks on its RTL, the four-state
# bench, reset X check and SRAM port-gate check with their bad cases, then its flow through placement
# with the placed-design check, equivalence and the early sign-off run. Its spare check runs on the
# final layout only: the gated banks have fewer cells, so before the tree and repair cells the
# spares are 2.04% of the standard cells, over the plan's 2.0% (1.88% on the final layout, r302).
ci-lp:
	$(MAKE) --no-print-directory CONFIG=mcdi_lp CI_FUNCTION_CHECKS=lock,design,bench ci-function
	$(MAKE) --no-print-directory checks-lp
	$(MAKE) --no-print-directory CONFIG=mcdi_lp formal-survivor29
	$(MAKE) --no-print-directory CONFIG=mcdi_lp place check-placed equivalence early

# The area-recovered derivative shares mcdi_lp's RTL and netlist: its lock and design checks, its flow
# through placement with the placed-design check against the slot (also on a layout outside it), the
# spare check with its narrow strip modules (also on a faulty strip module), equivalence and the early
# sign-off run.
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory CONFIG=mcdi_compact CI_FUNCTION_CHECKS=lock,design ci-function
	$(MAKE) --no-print-directory CONFIG=mcdi_compact place check-placed check-placed-bad check-spares \
	    check-spares-strip-bad equivalence early

# CI runs in two lanes where the machine has 15 CPUs or more, each lane in its own build folders:
# the base's checks and the labelling change on CPUs 0-7, the other revisions on 8-14. Elsewhere
# they run one after the other on the default CPUs.
.PHONY: ci ci-lanes ci-lane-first ci-lane-second ci-lane-first-pinned ci-lane-second-pinned
ci-lane-first: ci-function ci-flow ci-checks ci-status ci-survivors ci-meco
ci-lane-second: ci-grade ci-spare ci-lp ci-compact ci-compact-eco

ci-lanes:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-lane-first-pinned ci-lane-second-pinned
ci-lane-first-pinned:
	$(MAKE) --no-print-directory -j1 PIN_CPUS=0-7 THREADS=8 ci-lane-first
ci-lane-second-pinned:
	$(MAKE) --no-print-directory -j1 PIN_CPUS=8-14 THREADS=7 ci-lane-second

ifeq ($(shell test "$$(nproc)" -ge 15 && echo lanes),lanes)
ci: ci-lanes
else
ci: ci-lane-first ci-lane-second
endif

# the stepping's ECO and the hand-off views of both revisions
include flow/eco.mk
include flow/views.mk

# revision mcdi_meco: the patched sources of eco/ and their testbench
include scripts/meco.mk
include flow/meco.mk

# revision mcdi_compact_eco: mcdi_compact's sources with the still-source patches of eco/, and the
# change made on mcdi_compact's layout
include scripts/compact_eco.mk
include flow/compact_eco.mk

# power by group, unit, SRAM port and clock gate of a sign-off run
include scripts/power.mk
