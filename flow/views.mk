# Hand-off views of the final layout for the top level

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEWS_SDC := constraints/pcl_views.sdc

LAYOUT_VIEWS := $(addprefix $(VIEWS)/$(DESIGN_TOP),.lef .v .sdc $(VIEW_CORNERS:%=_%.spef))
TIMING_VIEWS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_TOP)_%.lib)

.PHONY: views

# Abstract, netlist, constraints and parasitics
$(LAYOUT_VIEWS) &: $(BUILD)/final.odb $(FLOW_DIR)/write_views.tcl $(FLOW_DIR)/extract_corners.tcl \
		$(FLOW_DIR)/read_libraries.tcl $(CONSTRAINTS) tools/tools.mk
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: log in $(LOGS)/views.log"
	@FINAL_ODB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) $(PNR_RUN) $(FLOW_DIR)/write_views.tcl > $(LOGS)/views.log 2>&1 \
		|| { tail -20 $(LOGS)/views.log; exit 1; }

# Timing models, one session a corner: with several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(VIEWS)/$(DESIGN_TOP)_%.spef $(BUILD)/final.odb $(FLOW_DIR)/write_timing_view.tcl $(VIEWS_SDC) \
		constraints/pcl_common.sdc tools/tools.mk
	@echo "views $*: log in $(LOGS)/views_$*.log"
	@FINAL_ODB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) MACROS="$(MACROS)" \
		$(PNR_RUN) $(FLOW_DIR)/write_timing_view.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
	@grep "^worst slack" $(LOGS)/views_$*.log

$(VIEWS)/$(DESIGN_TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(VIEWS)/$(DESIGN_TOP).gds scripts/check_views.py
	@mkdir -p $(REPORTS)
	@python3 scripts/check_views.py $(VIEWS) --top $(DESIGN_TOP) --corners $(VIEW_CORNERS) > $(REPORTS)/views.txt \
		|| { cat $(REPORTS)/views.txt; exit 1; }
	@cat $(REPORTS)/views.txt
