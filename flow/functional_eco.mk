# Release 1.4's functional ECO of YELLOW_COUNT on release 1.2's routed layout. The Makefile no longer includes this
# file: pcl-eco1 is laid out in full from release 1.6 on (flow/pcl-eco1.mk), and these rules run at the commit that
# the README names.

ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(DESIGN_TOP).v
ECO1_EQUIV := $(ECO1)/equiv

.PHONY: eco-synth eco-equiv-synth

# Synthesis of the patched RTL, with the settings of the frozen synthesis
$(ECO1_STAMPS)/synth: STAMPS := $(ECO1_STAMPS)
$(ECO1_STAMPS)/synth: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_THREADS) $(MACROS))

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1_SYNTH) $(ECO1_LOGS)
	@echo "eco-synth: log in $(ECO1_LOGS)/synth.log"
	@NUM_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(ECO1_SYNTH) MACROS="$(MACROS)" RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
		$(SYNTH_RUN) > $(ECO1_LOGS)/synth.log 2>&1 || { tail -20 $(ECO1_LOGS)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO1_LOGS)/synth.log || true

eco-synth: $(ECO1_NETLIST)

# Equivalence of the patched synthesis to the patched RTL
eco-equiv-synth: $(ECO1_NETLIST)
	DESIGN_JSON=$(ECO1_SRC)/design.json $(EQUIV_RUN) $(ECO1_NETLIST) $(ECO1_SYNTH)/stages $(ECO1_EQUIV)/run

# The new logic alone: the module that the ECO stage inserts beside the frozen register block, synthesized with
# the project's synthesis settings and its own constraints
ECO1_MODULE := pcl_eco1_yellow
ECO1_MODULE_DIR := $(ECO1)/module
ECO1_MODULE_NETLIST := $(ECO1_MODULE_DIR)/$(ECO1_MODULE).v
ECO1_MODULE_FILES := eco/$(ECO1_MODULE).sv
ECO1_MODULE_SDC := eco/$(ECO1_MODULE).sdc

.PHONY: eco-module
$(ECO1_STAMPS)/module: STAMPS := $(ECO1_STAMPS)
$(ECO1_STAMPS)/module: FORCE
	$(call stamp,$(ECO1_MODULE_FILES) $(ECO1_MODULE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(ECO1_MODULE_NETLIST): $(ECO1_STAMPS)/module
	@mkdir -p $(ECO1_MODULE_DIR) $(ECO1_LOGS)
	@echo "eco-module: log in $(ECO1_LOGS)/module_synth.log"
	@NUM_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(ECO1_MODULE_DIR) DESIGN_TOP=$(ECO1_MODULE) MACROS="" \
		RTL_FILES="$(ECO1_MODULE_FILES)" SYNTH_SDC=$(ECO1_MODULE_SDC) $(SYNTH_RUN) > $(ECO1_LOGS)/module_synth.log 2>&1 \
		|| { tail -20 $(ECO1_LOGS)/module_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO1_LOGS)/module_synth.log || true

eco-module: $(ECO1_MODULE_NETLIST)

# Sign-off of the ECO's layout against the released one, then the own checks on it, with the patched RTL
ECO1_SIGNOFF_OUT ?= build/signoff/pcl-eco1
.PHONY: eco1-signoff eco1-signoff-own
eco1-signoff: eco1-layout $(ECO1_NETLIST)
	@status=0; \
	signoff run signoff/pcl-eco1.toml -D build=$(ECO1_LAYOUT) -D start=$(BUILD) -j $(NUM_THREADS) --record \
		--out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-signoff-own || status=1; \
	exit $$status

eco1-signoff-own: $(ECO1_SRC)/design.json $(ECO1_NETLIST)
	DESIGN_JSON=$(ECO1_SRC)/design.json $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-own \
		BUILD=$(ECO1_LAYOUT) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) SYNTH_STAGES=$(ECO1_SYNTH)/stages

# Hand-off views of the ECO's layout, after its sign-off, with the patched bench's activity. The layout is the
# functional ECO's, so the flow's own rules for it are held off.
ECO1_RUN_NAME ?= eco1
.PHONY: eco1-views
eco1-views: $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views BUILD=$(ECO1_LAYOUT) \
		SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) ACTIVITY_BENCH=$(CURDIR)/$(ECO1_SRC) RUN_NAME=$(ECO1_RUN_NAME) \
		-o $(ECO1_LAYOUT)/final.odb -o $(ECO1_LAYOUT)/final.gds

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

# EM probe of the functional ECO's cluster: how much of a load placed at each free spot near the ECO's anchors
# passes through release 1.2's worst supply array (eco/release12_em_hot_spots.txt), from its sign-off power table.
# Writes eco/cluster_em_probe.txt, which the ECO stage reads.
EM_PROBE_POWER ?= build/signoff/pcl/power/instances.tsv
.PHONY: em-probe
em-probe:
	python3 scripts/em_probe --def $(BUILD)/final.def --power $(EM_PROBE_POWER) --taps $(BUILD)/supply_taps.txt \
		--box 2179.58 44.58 2192.58 47.39 --area 1810 --centre 2481.0 83.1 --radius 1000 --mw 0.3 \
		--run "$(GRID_RUN)" --jobs 7 --work build/trials/em_probe --out eco/cluster_em_probe.txt
