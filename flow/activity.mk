# Switching activity of the workload's peak window on the final netlist, and its power against sign-off's figure

ACTIVITY_VIEW := $(VIEWS)/$(DESIGN_TOP)_peak.saif.gz
ACTIVITY_REPORT := $(VIEWS)/$(DESIGN_TOP)_peak_power.txt
ACTIVITY_VIEWS := $(ACTIVITY_VIEW) $(ACTIVITY_REPORT)
ACTIVITY_WORK := $(BUILD)/activity
ACTIVITY_THREADS ?= 4
ACTIVITY_SCOPE := pcl_tb/dut
ACTIVITY_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
ACTIVITY_LIMIT ?= 1
# The testbench that runs the workload; an ECO's views take its patched copy
ACTIVITY_BENCH ?= $(CURDIR)

# The bench picks its cases from the slice count, so a one-slice derivative runs the one-slice workload
ACTIVITY_CASES := tests/cases/$(if $(filter PCL_NUM_SLICES=1,$(RTL_DEFINES)),one_slice/)workload

# Sign-off's typical parasitics when its run has them, else the flow's own (nominal capacitance, as typ)
ACTIVITY_SPEF ?= $(or $(wildcard $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef),$(BUILD)/final.spef)

.PHONY: activity

$(ACTIVITY_VIEW): $(FINAL_NETLIST) $(STAMPS)/views scripts/peak_activity scripts/activity_view.py $(SIMULATE) \
		$(SIMULATE_ACTIVITY) $(ACTIVITY_BENCH)/tb/files.f $(wildcard $(ACTIVITY_BENCH)/tb/*.sv) \
		$(wildcard $(ACTIVITY_CASES)/*)
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "activity: log in $(LOGS)/activity.log"
	@SIMULATE=$(SIMULATE) SIMULATE_ACTIVITY=$(SIMULATE_ACTIVITY) SIM_THREADS=$(ACTIVITY_THREADS) BENCH_ROOT=$(ACTIVITY_BENCH) \
		scripts/peak_activity $(FINAL_NETLIST) $(ACTIVITY_WORK) $@ '$(VIEW_STAMP)' > $(LOGS)/activity.log 2>&1 \
		|| { tail -10 $(LOGS)/activity.log; exit 1; }
	@tail -1 $(LOGS)/activity.log

# Sign-off's figure holds only for the layout it judged, whose DEF it writes again (a placement group's members
# may come in another order). A FAIL verdict fails the rule and leaves the report to be read.
$(ACTIVITY_REPORT): $(ACTIVITY_VIEW) $(FINAL_DEF) $(ACTIVITY_SPEF) $(ACTIVITY_SIGNOFF) scripts/peak_power.tcl \
		scripts/same_layout.py
	@python3 scripts/same_layout.py $(FINAL_DEF) $(SIGNOFF_OUT)/layout/final.def \
		|| { echo "activity power: $(SIGNOFF_OUT) judged another layout than $(FINAL_DEF)"; exit 1; }
	@echo "activity power: log in $(LOGS)/activity_power.log"
	@POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(ACTIVITY_SPEF) POWER_SAIF=$(ACTIVITY_VIEW) POWER_SCOPE=$(ACTIVITY_SCOPE) \
		POWER_WORK=$(ACTIVITY_WORK) $(ACTIVITY_POWER_RUN) scripts/peak_power.tcl > $(LOGS)/activity_power.log 2>&1 \
		|| { tail -10 $(LOGS)/activity_power.log; exit 1; }
	@python3 scripts/activity_view.py power --log $(LOGS)/activity_power.log --activity $(ACTIVITY_VIEW) \
		--signoff $(ACTIVITY_SIGNOFF) --layout $(FINAL_DEF) --spef $(ACTIVITY_SPEF) --limit $(ACTIVITY_LIMIT) \
		--top $(DESIGN_TOP) --stamp '$(VIEW_STAMP)' --out $@

activity: $(ACTIVITY_REPORT)
	@python3 scripts/activity_view.py check $(ACTIVITY_VIEW) --power $(ACTIVITY_REPORT) --top $(DESIGN_TOP)
