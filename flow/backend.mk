# mcdi back end: clock trees, routing, fill, GDS and the whole sign-off run, included by the Makefile

PYTHON_EXE ?= /opt/eda/bin/python3
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_LEFS := $(SRAMS:%=$(B)/antenna_views/%.lef)
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
SIGNOFF_CONFIG ?= signoff/$(CONFIG).toml

.PHONY: cts route finish gds signoff signoff-config layout-picture congestion-picture

# clock trees and repair at both corners
$(B)/cts.inputs: FORCE $(B)/place.done
	$(call record_inputs,$@,flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/6_place.odb)
$(B)/cts.done: $(B)/cts.inputs
	$(call run_stage,7_cts,$(ROUTER_RUN) flow/cts.tcl)
	@grep -E '^cts:' $(LOGS)/7_cts.log

# routing
# mcdi_compact's route stage ends with a repair on extracted wires, which its settings ask for.
ROUTE_REPAIR := $(if $(filter mcdi_compact,$(CONFIG)),flow/route_repair.tcl flow/eco_procs.tcl flow/eco_measure.tcl flow/extract.tcl)
$(B)/route.inputs: FORCE $(B)/cts.done
	$(call record_inputs,$@,flow/route.tcl $(ROUTE_REPAIR) $(FLOW_COMMON) $(SDC_FILES) $(B)/7_cts.odb)
$(B)/route.done: $(B)/route.inputs
	$(call run_step,8_route,$(ROUTER_RUN) flow/route.tcl)
	$(if $(ROUTE_REPAIR),$(call run_step,8_route_repair,$(ROUTER_RUN) flow/route_repair.tcl))
	@touch $@
	@grep -E '^route:' $(LOGS)/8_route.log
	$(if $(ROUTE_REPAIR),@grep -E '^route_repair:' $(LOGS)/8_route_repair.log)

# fill cells and the final netlist
$(B)/finish.inputs: FORCE $(B)/route.done
	$(call record_inputs,$@,flow/finish.tcl $(FLOW_COMMON) $(B)/8_route.odb)
$(B)/finish.done: $(B)/finish.inputs
	$(call run_stage,9_final,$(ROUTER_RUN) flow/finish.tcl)

# GDS from the final DEF with the kit's cell and SRAM layouts
$(B)/gds.inputs: FORCE $(B)/finish.done
	$(call record_inputs,$@,scripts/merge_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(CELL_GDS) $(SRAM_GDS) $(B)/9_final.def)
$(B)/gds.done: $(B)/gds.inputs
	$(call run_stage,gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(B)/9_final.def --top $(TOP) \
	    --tech $(KLAYOUT_TECH) $(LAYOUT_LEFS:%=--lef %) $(CELL_GDS:%=--gds %) $(SRAM_GDS:%=--gds %) \
	    --out $(B)/$(TOP).gds)
	@grep -E '^merge_gds:' $(LOGS)/gds.log

cts: $(B)/cts.done
route: $(B)/route.done
finish: $(B)/finish.done
gds: $(B)/gds.done

# picture of the routed layout
layout-picture: $(B)/finish.done
	@mkdir -p doc
	LAYOUT_DEF=$(B)/9_final.def PICTURE=doc/layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1

# Layout picture with marks (scripts/marked_picture.tcl, then .py): environment, DEF, marks, picture
define marked_picture
	@mkdir -p $(dir $(4)) $(LOGS)
	@$(1) LAYOUT_DEF=$(2) $(3) PICTURE_WORK=$(LOGS)/$(basename $(notdir $(4))) PICTURE_WIDTH=800 \
	    QT_QPA_PLATFORM=offscreen $(PINNED) openroad -exit -no_splash -no_init scripts/marked_picture.tcl \
	    > $(LOGS)/$(basename $(notdir $(4))).log 2>&1 || { tail -5 $(LOGS)/$(basename $(notdir $(4))).log; exit 1; }
	@grep '^marked_picture:' $(LOGS)/$(basename $(notdir $(4))).log
	@$(PYTHON_EXE) scripts/marked_picture.py --work $(LOGS)/$(basename $(notdir $(4))) --out $(4)
endef

# mcdi_spare's final layout with each spare module marked
.PHONY: spare-picture spare-picture-config
spare-picture:
	@$(MAKE) --no-print-directory CONFIG=mcdi_spare spare-picture-config
spare-picture-config: $(B)/finish.done
	$(call marked_picture,,$(B)/9_final.def,MARK_INSTS='spare_*',doc/spare_layout.png)

# mcdi_lp's final layout with the clock gate of each SRAM port marked
.PHONY: lp-picture lp-picture-config
lp-picture:
	@$(MAKE) --no-print-directory CONFIG=mcdi_lp lp-picture-config
lp-picture-config: $(B)/finish.done
	$(call marked_picture,,$(B)/9_final.def,MARK_INSTS='*.u_clocks.g_gated.u_gate*' MARK_EACH=1,doc/lp_layout.png)

# mcdi_compact's final layout and the global-route usage of its cells at the route stage's reserves,
# with the edges that the route stage left over in magenta
.PHONY: compact-pictures compact-pictures-config
compact-pictures:
	@$(MAKE) --no-print-directory CONFIG=mcdi_compact compact-pictures-config
compact-pictures-config: $(B)/finish.done
	@mkdir -p doc $(B)/pictures
	LAYOUT_DEF=$(B)/9_final.def PICTURE=doc/compact_layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    $(PINNED) openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(LOGS)/compact_layout.log 2>&1
	LAYOUT_DEF=$(B)/9_final.def MAP_OUT=$(B)/pictures/congestion QT_QPA_PLATFORM=offscreen \
	    $(PINNED) openroad -gui -exit -no_splash -no_init -threads $(THREADS) scripts/congestion_map.tcl \
	    > $(LOGS)/congestion_map.log 2>&1 || { tail -5 $(LOGS)/congestion_map.log; exit 1; }
	$(PYTHON) scripts/congestion_picture.py --map $(B)/pictures/congestion --out doc/compact_congestion.png \
	    $(if $(wildcard $(B)/reports/congestion_repair.rpt),--report $(B)/reports/congestion_repair.rpt)

# The whole sign-off run of one configuration reads its build folder through the variable build_dir.
# The own checks then run on its final layout, whatever the sign-off's verdict: clock skew and
# transition, hold share, the reset X check, the scan shift through the final netlist and, for the
# spare revision, the spare cells and the spare flops' shift and capture. The rule fails if the sign-off run or any own check failed.
signoff-config: $(B)/gds.done
	@$(PINNED) signoff run $(SIGNOFF_CONFIG) -D build_dir=$(B) --record > $(LOGS)/signoff.log 2>&1; \
	    echo $$? > $(LOGS)/signoff.status; tail -1 $(LOGS)/signoff.log
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(B)/9_final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B)/9_final.v
	$(MAKE) --no-print-directory xcheck
	$(if $(filter mcdi_spare mcdi_lp mcdi_compact,$(CONFIG)),$(MAKE) --no-print-directory check-spares SPARE_DEF=$(B)/9_final.def)
	$(if $(filter mcdi_spare mcdi_lp mcdi_compact,$(CONFIG)),$(MAKE) --no-print-directory spare-capture)
	$(if $(filter mcdi_compact,$(CONFIG)),$(MAKE) --no-print-directory check-placed)
	$(if $(filter mcdi_compact,$(CONFIG)),$(MAKE) --no-print-directory check-reserve || \
	    { grep '^$(RESERVE_KEY)-route-reserve ' signoff/pending && echo "check_reserve: the miss stands in signoff/pending"; })
	@status=$$(cat $(LOGS)/signoff.status); test "$$status" = 0 || \
	    { echo "sign-off of $(CONFIG) exited $$status, see $(LOGS)/signoff.log"; exit 1; }

# The key of a revision's reserve miss in signoff/pending
RESERVE_KEY ?= $(CONFIG)

# mcdi_compact_eco and mcdi_meco are laid out from their patched copies of the sources, with the
# settings, constraints and own checks of mcdi_compact and mcdi_spare, in build folders of their own.
COMPACT_ECO_LAYOUT = CONFIG=mcdi_compact B=build/mcdi_compact_eco DESIGN_JSON=build/mcdi_compact_eco/design_compact_eco.json \
    SIGNOFF_CONFIG=signoff/mcdi_compact_eco.toml RESERVE_KEY=mcdi_compact_eco
MECO_LAYOUT = CONFIG=mcdi_spare FLOW_CONFIG=mcdi_meco B=build/mcdi_meco DESIGN_JSON=build/mcdi_meco/design_meco.json \
    SIGNOFF_CONFIG=signoff/mcdi_meco.toml

# Every revision: the derivative in the smaller slot first, as the newest layout, and its still-source
# change, then the released block, the stepping's ECO on its layout (with sign-off's parasitics, the
# equivalence proof, its own sign-off run and its own checks), the 100 MHz speed grade, the block with
# spare cells and its labelling change, and the power-recovered revision.
signoff:
	$(MAKE) --no-print-directory signoff-config CONFIG=mcdi_compact
	$(MAKE) --no-print-directory compact-eco-source
	$(MAKE) --no-print-directory signoff-config $(COMPACT_ECO_LAYOUT)
	$(MAKE) --no-print-directory signoff-config CONFIG=mcdi
	$(MAKE) --no-print-directory signoff-eco CONFIG=mcdi ECO_SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-config CONFIG=mcdi_100
	$(MAKE) --no-print-directory signoff-config CONFIG=mcdi_spare
	$(MAKE) --no-print-directory meco-source
	$(MAKE) --no-print-directory signoff-config $(MECO_LAYOUT)
	$(MAKE) --no-print-directory signoff-config CONFIG=mcdi_lp

# a patched revision's layout through GDS, and its hand-off views
.PHONY: compact-eco-layout meco-layout views-compact-eco-layout views-meco-layout
compact-eco-layout: compact-eco-source
	$(MAKE) --no-print-directory $(COMPACT_ECO_LAYOUT) gds
meco-layout: meco-source
	$(MAKE) --no-print-directory $(MECO_LAYOUT) gds
views-compact-eco-layout: compact-eco-source
	$(MAKE) --no-print-directory $(COMPACT_ECO_LAYOUT) views SIGNOFF_REPORT=build/signoff/mcdi_compact_eco/report.json
views-meco-layout: meco-source
	$(MAKE) --no-print-directory $(MECO_LAYOUT) views SIGNOFF_REPORT=build/signoff/mcdi_meco/report.json

# picture of the global-route congestion of the final placement, at the route stage's reserves
congestion-picture: $(B)/finish.done
	@mkdir -p doc $(B)/pictures
	LAYOUT_DEF=$(B)/9_final.def MAP_OUT=$(B)/pictures/congestion QT_QPA_PLATFORM=offscreen \
	    $(PINNED) openroad -gui -exit -no_splash -no_init -threads $(THREADS) scripts/congestion_map.tcl \
	    > $(LOGS)/congestion_map.log 2>&1 || { tail -5 $(LOGS)/congestion_map.log; exit 1; }
	$(PYTHON) scripts/congestion_picture.py --map $(B)/pictures/congestion --out doc/congestion.png
