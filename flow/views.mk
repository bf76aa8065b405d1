# Hand-off views of the final layout for the top level

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift
VIEWS_SDC := constraints/pcl_views.sdc

# Every view names the run and the commit it came from. A release names its run: make views RUN_NAME=run10
RUN_NAME ?= $(notdir $(BUILD))
VIEWS_COMMIT := $(shell git rev-parse --short=7 HEAD 2>/dev/null)
VIEWS_COMMIT := $(VIEWS_COMMIT)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -dirty)
VIEW_STAMP = Cressida-PCL $(DESIGN_TOP): run $(RUN_NAME), commit $(VIEWS_COMMIT)

LAYOUT_VIEWS := $(addprefix $(VIEWS)/$(DESIGN_TOP),.lef .v .def .gds _scan.txt $(VIEW_MODES:%=_%.sdc) \
	$(VIEW_CORNERS:%=_%.spef))
TIMING_VIEWS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_TOP)_%.lib)
VIEWS_MANIFEST := $(VIEWS)/$(DESIGN_TOP).sha256

.PHONY: views

# A new run name or commit writes every view again
$(STAMPS)/views: FORCE
	$(call stamp,$(FLOW_DIR)/views.mk,$(VIEW_STAMP))

# Abstract, netlist, parasitics, constraints of each mode, DEF, GDS and scan chains
# The abstract's supply pins are the taps that the power grid stage wrote, where sign-off feeds the block.
SUPPLY_TAPS := $(BUILD)/supply_taps.txt
$(LAYOUT_VIEWS) &: $(BUILD)/final.odb $(BUILD)/final.gds $(STAMPS)/views $(FLOW_DIR)/write_views.tcl \
		$(FLOW_DIR)/extract_corners.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/read_libraries.tcl $(CONSTRAINTS) tools/tools.mk
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: log in $(LOGS)/views.log"
	@FINAL_ODB=$(BUILD)/final.odb FINAL_DEF=$(BUILD)/final.def FINAL_GDS=$(BUILD)/final.gds VIEWS_DIR=$(VIEWS) \
		SUPPLY_TAPS=$(SUPPLY_TAPS) VIEW_STAMP='$(VIEW_STAMP)' $(PNR_RUN) $(FLOW_DIR)/write_views.tcl > $(LOGS)/views.log 2>&1 \
		|| { tail -20 $(LOGS)/views.log; exit 1; }

# Timing models, one session a corner: with several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top. The model leaves out the path exceptions, which
# model_exceptions.py puts back from the same session's constraints.
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(VIEWS)/$(DESIGN_TOP)_%.spef $(BUILD)/final.odb $(FLOW_DIR)/write_timing_view.tcl \
		$(FLOW_DIR)/model_exceptions.py $(VIEWS_SDC) constraints/pcl_common.sdc tools/tools.mk
	@mkdir -p $(VIEWS_WORK)
	@echo "views $*: log in $(LOGS)/views_$*.log"
	@FINAL_ODB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEW_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) \
		MACROS="$(MACROS)" $(PNR_RUN) $(FLOW_DIR)/write_timing_view.tcl > $(LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(LOGS)/views_$*.log; exit 1; }
	@python3 $(FLOW_DIR)/model_exceptions.py --model $(VIEWS_WORK)/$(DESIGN_TOP)_$*.lib \
		--ideal $(VIEWS_WORK)/$(DESIGN_TOP)_$*.ideal.lib --sdc $(VIEWS_WORK)/$(DESIGN_TOP)_$*.sdc --cell $(DESIGN_TOP) \
		--stamp '$(VIEW_STAMP)' --out $@ >> $(LOGS)/views_$*.log 2>&1 || { tail -5 $(LOGS)/views_$*.log; exit 1; }
	@grep "^worst slack" $(LOGS)/views_$*.log

# Supply views from the last whole sign-off run, which must be of this layout: the static IR drop of each rail with
# its tap currents and drop map, the EM check's report, and the peak window's activity with its power against sign-off's.
IR_VIEW := $(VIEWS)/$(DESIGN_TOP)_ir.txt
IR_PICTURE := $(VIEWS)/$(DESIGN_TOP)_ir.png
EM_VIEW := $(VIEWS)/$(DESIGN_TOP)_em.txt
include $(FLOW_DIR)/activity.mk
SUPPLY_VIEWS := $(IR_VIEW) $(IR_PICTURE) $(EM_VIEW) $(ACTIVITY_VIEWS)
# CI has no whole sign-off run, so it writes and checks the layout and timing views alone: make views VIEW_SET=layout
VIEW_SET ?= release
ifeq ($(VIEW_SET),layout)
SUPPLY_VIEWS :=
endif
SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json
IR_INPUTS := $(foreach net,VDD VSS,$(addprefix $(IR_FOLDER)/$(net),.voltage.csv .current.csv .log .tcl))

$(IR_INPUTS) $(SIGNOFF_REPORT) $(POWER_TABLE):
	@echo "views: no $@; the IR and EM views need the whole sign-off of this layout (make signoff)"
	@exit 1

$(IR_VIEW) $(IR_PICTURE) &: $(IR_INPUTS) $(SIGNOFF_REPORT) $(BUILD)/final.odb $(STAMPS)/views $(SIGNOFF_CONFIG) \
		scripts/ir_report.py scripts/pin_table.py scripts/congestion_map.py
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views ir: log in $(LOGS)/views_ir.log"
	@python3 scripts/ir_report.py --ir $(IR_FOLDER) --report $(SIGNOFF_REPORT) --def $(BUILD)/final.def \
		--taps $(SUPPLY_TAPS) --config $(SIGNOFF_CONFIG) --stamp '$(VIEW_STAMP)' --out $(IR_VIEW) --png $(IR_PICTURE) \
		> $(LOGS)/views_ir.log 2>&1 || { tail -5 $(LOGS)/views_ir.log; exit 1; }

# After the IR view, which holds the sign-off run to this layout
$(EM_VIEW): $(IR_VIEW) $(IR_FOLDER)/VDD.current.csv $(IR_FOLDER)/VSS.current.csv $(POWER_TABLE) $(BUILD)/final.odb \
		$(STAMPS)/views scripts/em_check
	@mkdir -p $(VIEWS_WORK)
	@echo "views em: log in $(LOGS)/views_em.log"
	@scripts/em_check --def $(BUILD)/final.def --out $(VIEWS_WORK)/em --power $(POWER_TABLE) --view $@.new \
		--stamp '$(VIEW_STAMP)' $(IR_FOLDER)/VDD.current.csv $(IR_FOLDER)/VSS.current.csv > $(LOGS)/views_em.log 2>&1 \
		|| { tail -5 $(LOGS)/views_em.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^em_check: pass" $@

$(VIEWS_MANIFEST): $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(SUPPLY_VIEWS)
	@cd $(VIEWS) && { echo "# $(VIEW_STAMP)"; sha256sum $(notdir $^); } > $(notdir $@).new
	@mv $@.new $@

views: $(VIEWS_MANIFEST) scripts/check_views.py
	@mkdir -p $(REPORTS)
	@python3 scripts/check_views.py $(VIEWS) --top $(DESIGN_TOP) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
		--run '$(RUN_NAME)' --commit '$(VIEWS_COMMIT)' --chains $(CHAIN_REPORT) --layout $(BUILD) --taps $(SUPPLY_TAPS) \
		--macros $(SRAM_COUNT) $(if $(SUPPLY_VIEWS),,--no-supply) > $(REPORTS)/views.txt || { cat $(REPORTS)/views.txt; exit 1; }
	@cat $(REPORTS)/views.txt
