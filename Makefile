# Cressida-PCL build: synthesis through placement, pictures and checks

NUM_THREADS ?= 8
DESIGN_TOP := pcl_top

# The block: pcl (release 1.2), or a derivative whose settings file flow/BLOCK.mk sets its build folder, design
# description, RTL defines and floorplan before the defaults below (make BLOCK=pcl-s1 ...)
BLOCK ?= pcl
DESIGN_JSON ?= design.json
RTL_DEFINES ?=
ifneq ($(BLOCK),pcl)
include flow/$(BLOCK).mk
endif
BUILD ?= build/pcl
SRAM_COUNT ?= 23
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/tools.mk
include flow/settings.mk

# RTL in the order that design.json gives, or packages first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv)))
endif

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CONSTRAINTS := constraints/pcl_common.sdc constraints/pcl_func.sdc constraints/pcl_mbist.sdc constraints/pcl_shift.sdc
FLOW_SDC := constraints/pcl_func.sdc
NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v

export NUM_THREADS DESIGN_TOP PLATFORM_DIR FLOW_SDC RTL_DEFINES DESIGN_JSON
export FLOW_DIR := flow
export REPORTS_DIR := $(REPORTS)

.PHONY: all synth floorplan place cts global_route route final gds picture congestion-map check-floorplan early signoff-partial \
	ci-layout eco picture-final grid-trial timing-correlation clean FORCE
all: gds

# Stage stamps hold the hash of each stage's inputs and settings, and change only when that content does,
# so make restarts from the first stage whose inputs changed.
# The new hash goes to a file of the shell's own, so that two makes run side by side on one build never take each
# other's; the move is atomic.
define stamp
	@mkdir -p $(STAMPS); new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Synthesis runs at a fixed thread count, whatever NUM_THREADS a later target is called with, so that its netlist
# and stamp stay the same (CI calls the views at 4 threads beside the ECO's layout at 8).
SYNTH_THREADS := 8

define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): log in $(LOGS)/$(1).log"
	@PREVIOUS_ODB=$(2) STAGE_ODB=$(BUILD)/$(1).odb STAGE_DEF=$(BUILD)/$(1).def $(3) \
		$(PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_THREADS) $(MACROS)$(if $(RTL_DEFINES), $(RTL_DEFINES)))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth $(LOGS)
	@echo "synth: log in $(LOGS)/synth.log"
	@NUM_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(BUILD)/synth MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
		$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(LOGS)/synth.log || true

synth: $(NETLIST)

# Floorplan, scan swap, power grid, global placement, scan stitch, detailed placement
STAGE_COMMON := $(FLOW_DIR)/read_libraries.tcl $(FLOW_DIR)/route_layers.tcl $(CONSTRAINTS) tools/tools.mk

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOW_DIR)/floorplan.tcl $(STAGE_COMMON),$(TOOL_VERSIONS) $(FLOORPLAN_SETTINGS))
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(call stage,floorplan,,SYNTH_NETLIST=$(NETLIST) DIE_AREA_UM2=$(DIE_AREA_UM2))

$(STAMPS)/scan_swap: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.def $(FLOW_DIR)/scan_swap.tcl $(STAGE_COMMON),$(TOOL_VERSIONS))
$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap
	$(call stage,scan_swap,$(BUILD)/floorplan.odb)

$(STAMPS)/pdn: $(BUILD)/scan_swap.odb FORCE
	$(call stamp,$(BUILD)/scan_swap.def $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/grid.tcl $(FLOW_DIR)/tap_places.tcl $(FLOW_DIR)/row_stacks.tcl $(STAGE_COMMON),$(TOOL_VERSIONS) $(PDN_SETTINGS))
$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(call stage,pdn,$(BUILD)/scan_swap.odb,STAGE_TAPS=$(BUILD)/supply_taps.txt)

$(STAMPS)/global_place: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.def $(FLOW_DIR)/global_place.tcl $(STAGE_COMMON),$(TOOL_VERSIONS) $(PLACE_SETTINGS))
$(BUILD)/global_place.odb: $(STAMPS)/global_place
	$(call stage,global_place,$(BUILD)/pdn.odb)

$(STAMPS)/scan_stitch: $(BUILD)/global_place.odb FORCE
	$(call stamp,$(BUILD)/global_place.def $(FLOW_DIR)/scan_stitch.tcl $(STAGE_COMMON),$(TOOL_VERSIONS)$(if $(SCAN_LAST_FLOP), $(SCAN_LAST_FLOP)))
$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call stage,scan_stitch,$(BUILD)/global_place.odb,STAGE_CHAINS=$(REPORTS)/scan_chains.txt)

$(STAMPS)/detail_place: $(BUILD)/scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/scan_stitch.def $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/rebuffer_chains.tcl $(FLOW_DIR)/port_buffers.tcl $(STAGE_COMMON),$(TOOL_VERSIONS) $(DETAIL_PLACE_SETTINGS))
$(BUILD)/detail_place.odb: $(STAMPS)/detail_place
	$(call stage,detail_place,$(BUILD)/scan_stitch.odb)
	@cat $(REPORTS)/place_wns.txt $(REPORTS)/place_tns.txt
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/detail_place.log | tee $(REPORTS)/place_overflow.txt

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/detail_place.odb

# Clock tree, global and detailed route, filler and the final database
$(STAMPS)/cts: $(BUILD)/detail_place.odb FORCE
	$(call stamp,$(BUILD)/detail_place.def $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/row_stacks.tcl $(FLOW_DIR)/cell_power.tsv $(FLOW_DIR)/early_clocks.tcl $(FLOW_DIR)/repair_hold.tcl $(FLOW_DIR)/modes.tcl \
		$(FLOW_DIR)/port_buffers.tcl $(STAGE_COMMON),$(TOOL_VERSIONS) $(CTS_SETTINGS))
$(BUILD)/cts.odb: $(STAMPS)/cts
	$(call stage,cts,$(BUILD)/detail_place.odb)
	@cat $(REPORTS)/cts_wns.txt $(REPORTS)/cts_clock.txt | grep -v "^  "

$(STAMPS)/global_route: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.def $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/repair_hold.tcl $(FLOW_DIR)/modes.tcl \
		$(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/supply_repair.tcl $(SUPPLY_HOT_SPOTS) $(STAGE_COMMON),$(TOOL_VERSIONS) \
		$(CTS_SETTINGS) $(SUPPLY_SETTINGS))
$(BUILD)/global_route.odb: $(STAMPS)/global_route
	$(call stage,global_route,$(BUILD)/cts.odb,STAGE_GUIDES=$(BUILD)/global_route.guide)
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/global_route.log > $(REPORTS)/route_overflow.txt
	@cat $(REPORTS)/route_overflow.txt $(REPORTS)/route_wns.txt
	@$(CHECK_GLOBAL_ROUTE) $(LOGS)/global_route.log

$(STAMPS)/detail_route: $(BUILD)/global_route.odb FORCE
	$(call stamp,$(BUILD)/global_route.def $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/route_repair.tcl $(STAGE_COMMON),$(TOOL_VERSIONS) \
		$(ROUTE_SETTINGS))
$(BUILD)/detail_route.odb: $(STAMPS)/detail_route
	$(call stage,detail_route,$(BUILD)/global_route.odb,PREVIOUS_GUIDES=$(BUILD)/global_route.guide)

$(STAMPS)/eco: $(BUILD)/detail_route.odb FORCE
	$(call stamp,$(BUILD)/detail_route.def $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_ties.tcl $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/extract_corners.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/repair_hold.tcl \
		$(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/modes.tcl $(STAGE_COMMON),$(TOOL_VERSIONS) $(ECO_SETTINGS))
$(BUILD)/eco.odb: $(STAMPS)/eco
	$(call stage,eco,$(BUILD)/detail_route.odb)
	@cat $(REPORTS)/eco_after.txt

$(STAMPS)/final: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.def $(FLOW_DIR)/final.tcl $(FLOW_DIR)/extract_corners.tcl $(FLOW_DIR)/extract.tcl $(STAGE_COMMON),$(TOOL_VERSIONS))
$(BUILD)/final.odb: $(STAMPS)/final
	$(call stage,final,$(BUILD)/eco.odb,STAGE_SPEF=$(BUILD)/final.spef)
	@cat $(REPORTS)/final_wns.txt

# Stream out: the routed DEF merged with the cells' and SRAMs' layouts
$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/final.def --gds $@ > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Picture of the placed design
$(BUILD)/pcl_placed.png: $(BUILD)/detail_place.odb
	@PICTURE_DEF=$(BUILD)/detail_place.def PICTURE_PNG=$@ $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -20 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $@"
picture: $(BUILD)/pcl_placed.png

# Picture of the final layout
$(BUILD)/pcl_final.png: $(BUILD)/final.odb
	@PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl > $(LOGS)/picture_final.log 2>&1 \
		|| { tail -20 $(LOGS)/picture_final.log; exit 1; }
	@echo "picture: $@"
picture-final: $(BUILD)/pcl_final.png

# Global-route congestion of the placed design over the macro outlines
$(BUILD)/pcl_congestion.png: $(BUILD)/detail_place.odb scripts/congestion_map.py
	@python3 scripts/congestion_map.py --def $(BUILD)/detail_place.def --congestion $(REPORTS)/place_congestion.rpt --png $@
congestion-map: $(BUILD)/pcl_congestion.png

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/detail_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/detail_place.def --taps $(BUILD)/supply_taps.txt --config $(SIGNOFF_CONFIG) \
		--macros $(SRAM_COUNT)

# Constraints and taps before routing
early: $(BUILD)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/detail_place.def

# Sign-off checks of the layout that need no simulation; the whole run is `signoff run $(SIGNOFF_CONFIG)`
signoff-partial: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks,placement,macros,grid,routing,antenna \
		-D build=$(BUILD) -j $(NUM_THREADS) --out build/signoff-partial-$(BLOCK)

# Grid trial: the grid of flow/grid.tcl, with the settings given, rebuilt on a routed layout and judged by the EM
# check with the instance powers of a sign-off run (scripts/grid_trial). For comparing grids only.
TRIAL ?= trial
TRIAL_ODB ?= $(BUILD)/final.odb
TRIAL_POWER ?= build/signoff/pcl/power/instances.tsv
grid-trial:
	PNR_RUN="$(PNR_RUN)" GRID_RUN="$(GRID_RUN)" scripts/grid_trial $(TRIAL_ODB) $(TRIAL_POWER) build/trials/$(TRIAL)

# Flow timing against sign-off's on the worst setup and hold endpoints of each mode and corner. Needs a sign-off
# run of the same layout in SIGNOFF_OUT.
timing-correlation:
	python3 scripts/timing_correlation.py --odb $(BUILD)/final.odb --def $(BUILD)/final.def --flow-spef $(BUILD)/final \
		--signoff $(SIGNOFF_OUT) --run "$(PNR_RUN)" --signoff-run "$(OPENROAD) -exit -no_init" --threads 2 --jobs 3 \
		--out $(REPORTS)/correlation

# Layout gate for CI: the flow through GDS, then unrouted nets, router markers, antennas, slack and electrical
# limits. Sign-off applies signoff/pending itself, so only an open item that is listed there passes.
ci-layout: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only routing,antenna,slack,electrical -D build=$(BUILD) -j $(NUM_THREADS) \
		--out build/signoff/ci-$(BLOCK)

clean:
	rm -rf $(BUILD)

FORCE:

# Own sign-off checks
include signoff/checks.mk
include flow/views.mk
include eco/eco.mk
