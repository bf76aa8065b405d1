# Functional ECO eco1 (YELLOW_COUNT) on the released routed layout, by `make eco1-layout`: the module of eco/
# inserted beside the frozen logic

ECO1_LAYOUT_START ?= $(BUILD)/final.odb
ECO1_LAYOUT_FROZEN ?= $(dir $(ECO1_LAYOUT_START))synth/pcl_top.v
ECO1_LAYOUT_NETLIST ?= build/eco1/synth/pcl_top.v
ECO1_LAYOUT ?= $(patsubst %/,%,$(dir $(BUILD)))/eco1/layout
ECO1_LAYOUT_STAMPS := $(ECO1_LAYOUT)/stamps

ECO1_INPUTS = $(ECO1_LAYOUT_START) $(ECO1_LAYOUT_FROZEN) $(ECO1_LAYOUT_NETLIST) $(ECO1_MODULE_NETLIST) \
	eco/$(ECO1_MODULE)_taps.tcl eco/release12_em_hot_spots.txt $(FLOW_DIR)/functional_eco.sh $(FLOW_DIR)/functional_eco.tcl $(FLOW_DIR)/eco_common.tcl \
	$(FLOW_DIR)/functional_eco_repair.tcl $(FLOW_DIR)/functional_eco_final.tcl $(FLOW_DIR)/route_held.tcl \
	$(FLOW_DIR)/def_hold.py scripts/def_changes.py $(FLOW_DIR)/extract_corners.tcl $(FLOW_DIR)/extract.tcl \
	$(FLOW_DIR)/repair_hold.tcl $(FLOW_DIR)/modes.tcl $(STAGE_COMMON)

.PHONY: eco1-layout
eco1-layout: $(ECO1_LAYOUT)/final.gds

# Redone when the start layout, the netlists, the scripts or the settings change in content
$(ECO1_LAYOUT_STAMPS)/layout: STAMPS := $(ECO1_LAYOUT_STAMPS)
$(ECO1_LAYOUT_STAMPS)/layout: $(ECO1_LAYOUT_START) $(ECO1_LAYOUT_NETLIST) $(ECO1_MODULE_NETLIST) FORCE
	$(call stamp,$(ECO1_LAYOUT_START:.odb=.def) $(filter-out $(ECO1_LAYOUT_START),$(ECO1_INPUTS)),$(TOOL_VERSIONS) $(NUM_THREADS) $(FUNCTIONAL_ECO_SETTINGS))

$(ECO1_LAYOUT)/final.odb: $(ECO1_LAYOUT_STAMPS)/layout
	@PREVIOUS_ODB=$(ECO1_LAYOUT_START) ECO_START_DEF=$(ECO1_LAYOUT_START:.odb=.def) ECO_FROZEN_NETLIST=$(ECO1_LAYOUT_FROZEN) \
		ECO_NETLIST=$(ECO1_LAYOUT_NETLIST) ECO_MODULE_NETLIST=$(ECO1_MODULE_NETLIST) ECO_TAPS=eco/$(ECO1_MODULE)_taps.tcl ECO_EM_HOT_SPOTS=eco/release12_em_hot_spots.txt \
		ECO_NAME=eco1 ECO_LAYOUT=$(ECO1_LAYOUT) STAGE_ODB=$@ STAGE_DEF=$(ECO1_LAYOUT)/final.def \
		STAGE_NETLIST=$(ECO1_LAYOUT)/final.v STAGE_CHAINS=$(ECO1_LAYOUT)/reports/scan_chains.txt PNR_RUN="$(PNR_RUN)" \
		bash $(FLOW_DIR)/functional_eco.sh

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO1_LAYOUT)/final.def --gds $@ > $(ECO1_LAYOUT)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO1_LAYOUT)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1_LAYOUT)/logs/gds.log
	@cp $(dir $(ECO1_LAYOUT_START))supply_taps.txt $(ECO1_LAYOUT)/supply_taps.txt

# Picture of the change: added cells red, removed ones blue, moved ones yellow, over the macro outlines
.PHONY: eco1-picture
eco1-picture: $(ECO1_LAYOUT)/final.odb
	python3 scripts/eco_map.py --start $(ECO1_LAYOUT_START:.odb=.def) --def $(ECO1_LAYOUT)/final.def \
		--changes $(ECO1_LAYOUT)/reports/eco1_changes.txt --png $(ECO1_LAYOUT)/eco1_changes.png
