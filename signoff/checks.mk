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
SIGNOFF_OUT ?= build/signoff/$(BLOCK)
CLOCK_SPEF ?= $(if $(wildcard $(SIGNOFF_OUT)/parasitics/*.spef),$(SIGNOFF_OUT)/parasitics/{corner}.spef)
IR_FOLDER ?= $(SIGNOFF_OUT)/ir

OWN_CHECKS := check-scan check-xprop check-clock check-em check-tm2 check-utilization equiv

.PHONY: signoff signoff-block signoff-own check-xprop-rtl $(OWN_CHECKS)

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

# Needs the current files of the sign-off run's ir check, and its power table, which bounds the currents that the
# analysis puts on the cells' supply pin fingers
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
check-em:
	scripts/em_check --def $(FINAL_DEF) --out $(CHECKS)/em --power $(POWER_TABLE) $(IR_FOLDER)/VDD.current.csv $(IR_FOLDER)/VSS.current.csv

check-tm2:
	scripts/tm2_spacing $(FINAL_GDS) --top $(DESIGN_TOP)

check-utilization:
	scripts/utilization $(FINAL_DEF)

equiv: $(FINAL_NETLIST)
	$(EQUIV_RUN) $(FINAL_NETLIST) $(SYNTH_STAGES) $(CHECKS)/equiv

# The whole sign-off of one block, then the own checks on its parasitics and currents
signoff-block: $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(NUM_THREADS) --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-own || status=1; \
	exit $$status

# Every level: pcl, the functional ECO's layout on it (eco/eco.mk) and the one-slice derivative, one at a time
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-block BLOCK=pcl || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-signoff BLOCK=pcl || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-block BLOCK=pcl-s1 || status=1; \
	exit $$status

# A derivative's own checks stand in signoff/pending under its name first (pcl-s1-check-em)
OWN_KEY_PREFIX := $(if $(filter pcl,$(BLOCK)),,$(BLOCK)-)

# Every check runs. One that fails is open if signoff/pending has a row under its name, and a row whose
# check passes must go.
signoff-own:
	@failed=""; open=""; stale=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		listed=no; grep -q "^$(OWN_KEY_PREFIX)$$check[[:space:]]" signoff/pending 2>/dev/null && listed=yes; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
			[ $$listed = yes ] && stale="$$stale $$check"; \
		elif [ $$listed = yes ]; then open="$$open $$check"; \
		else failed="$$failed $$check"; fi; \
	done; \
	[ -n "$$open" ] && echo "signoff-own: open (listed in signoff/pending):$$open"; \
	[ -n "$$stale" ] && echo "signoff-own: listed in signoff/pending but passing:$$stale"; \
	if [ -n "$$failed$$stale" ]; then echo "signoff-own: failed:$$failed$$stale"; exit 1; fi; \
	echo "signoff-own: $(words $(OWN_CHECKS)) checks run, none failed$${open:+, some open}"
