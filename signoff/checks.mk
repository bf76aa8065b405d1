# Own sign-off checks of Cressida-PCL, run on the final layout after the flow

include tools/checks.mk

FINAL_DEF ?= $(BUILD)/final.def
FINAL_GDS ?= $(BUILD)/final.gds
CHECKS ?= $(BUILD)/checks
FINAL_NETLIST := $(CHECKS)/final.v
CHAIN_REPORT ?= $(REPORTS)/scan_chains.txt
CLOCK_SDC ?= constraints/pcl_func.sdc
CLOCK_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C

# Parasitics and supply currents of the last sign-off run, when it has them
SIGNOFF_OUT ?= build/signoff/pcl
CLOCK_SPEF ?= $(if $(wildcard $(SIGNOFF_OUT)/parasitics/*.spef),$(SIGNOFF_OUT)/parasitics/{corner}.spef)
IR_FOLDER ?= $(SIGNOFF_OUT)/ir

OWN_CHECKS := check-scan check-xprop check-clock check-em check-tm2 check-utilization equiv

.PHONY: signoff-own check-xprop-rtl $(OWN_CHECKS)

# Netlist of the final layout, scan chains and clock tree included
$(FINAL_NETLIST): $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	@NETLIST_DEF=$(FINAL_DEF) NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 \
		|| { tail -20 $(CHECKS)/write_netlist.log; exit 1; }

check-scan: $(FINAL_NETLIST)
	SIMULATE=$(SIMULATE) scripts/scan_shift_sim $(FINAL_NETLIST) $(CHAIN_REPORT) $(CHECKS)/scan

check-xprop-rtl:
	SIMULATE=$(SIMULATE) scripts/xcheck_sim $(CHECKS)/xprop_rtl

check-xprop: check-xprop-rtl $(FINAL_NETLIST)
	SIMULATE=$(SIMULATE) scripts/xcheck_sim $(CHECKS)/xprop_netlist $(FINAL_NETLIST)

# Without a SPEF the parasitics are estimated from placement
check-clock:
	scripts/clock_tree_check --def $(FINAL_DEF) --sdc $(CLOCK_SDC) --corners $(CLOCK_CORNERS) --out $(CHECKS)/clock $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)')

# Needs the current files of the sign-off run's ir check
check-em:
	scripts/em_check --def $(FINAL_DEF) --out $(CHECKS)/em $(IR_FOLDER)/VDD.current.csv $(IR_FOLDER)/VSS.current.csv

check-tm2:
	scripts/tm2_spacing $(FINAL_GDS) --top $(DESIGN_TOP)

check-utilization:
	scripts/utilization $(FINAL_DEF)

equiv: $(FINAL_NETLIST)
	$(EQUIV_RUN) $(FINAL_NETLIST) $(SYNTH_STAGES) $(CHECKS)/equiv

# Every check runs, and the summary names those that failed
signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: all $(words $(OWN_CHECKS)) checks pass"
