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

# Every level: pcl, pcl-eco1 from the patched copy (eco/eco.mk) and the one-slice derivative, one at a time
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-block BLOCK=pcl || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-src BLOCK=pcl \
		&& $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-block BLOCK=pcl-eco1 || status=1; \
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

# Kit decks run apart from sign-off, on a copy of the layout in build/decks-NAME (decks-pcl, decks-s1)
DECKS_NAME := $(patsubst pcl-%,%,$(BLOCK))
DECKS_BUILD ?= build/decks-$(DECKS_NAME)
DECKS_OUT ?= build/signoff/decks-$(DECKS_NAME)

.PHONY: decks-layout extra-drc density

# The copy has no rule back to the flow, so that it never starts a rebuild of the layout. A file is copied only
# where it differs, through a temporary name, so that extra-drc and density can start side by side.
decks-layout:
	@mkdir -p $(DECKS_BUILD)/synth
	@for file in final.gds final.def synth/$(DESIGN_TOP).v; do \
		test -s $(BUILD)/$$file || { echo "decks-layout: $(BUILD)/$$file is missing"; exit 1; }; \
		cmp -s $(BUILD)/$$file $(DECKS_BUILD)/$$file && continue; \
		cp $(BUILD)/$$file $(DECKS_BUILD)/$$file.$$$$ && mv $(DECKS_BUILD)/$$file.$$$$ $(DECKS_BUILD)/$$file || exit 1; \
	done
	@cd $(DECKS_BUILD) && sha256sum final.gds final.def synth/$(DESIGN_TOP).v > layout.sha256.$$$$ && mv layout.sha256.$$$$ layout.sha256
	@echo "decks-layout: $(BUILD) in $(DECKS_BUILD)"; cat $(DECKS_BUILD)/layout.sha256

# Extra DRC rules: the sign-off configuration with decks.extra_rules turned on, drc alone. The extra rules take
# over an hour on these dies, so the copy multiplies the time-outs by 6, as those of releases 1.3 and 1.4 did.
EXTRA_DRC_CONFIG := $(DECKS_BUILD)/extra_drc_$(BLOCK).toml
EXTRA_DRC_THREADS ?= 2

extra-drc: decks-layout
	@test "$$(grep -cx 'extra_rules = false' $(SIGNOFF_CONFIG))" = 1 \
		|| { echo "extra-drc: $(SIGNOFF_CONFIG) needs exactly one line 'extra_rules = false'"; exit 1; }
	@{ echo "# Written by make extra-drc BLOCK=$(BLOCK) from $(SIGNOFF_CONFIG), with the kit's extra DRC rules on"; \
		grep -q '^patience' $(SIGNOFF_CONFIG) || echo "patience = 6"; \
		sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG); } > $(EXTRA_DRC_CONFIG)
	signoff validate $(EXTRA_DRC_CONFIG)
	@start=$$(date +%s); \
	{ signoff run $(EXTRA_DRC_CONFIG) --only drc -D build=$(DECKS_BUILD) -j $(EXTRA_DRC_THREADS) --out $(DECKS_OUT)-extra; \
		echo $$? > $(DECKS_BUILD)/extra_drc.status; } 2>&1 | tee $(DECKS_BUILD)/extra_drc.log; \
	status=$$(cat $(DECKS_BUILD)/extra_drc.status); \
	echo "extra-drc: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(DECKS_BUILD)/extra_drc.log; \
	exit $$status

# Density rules of the kit on the copy, in KLayout's batch mode, then their table. The block has no fill, so the
# table lists the minimum rules as left to the chip's fill and fails only on a maximum rule or an unread result.
# The deck takes a relative report path from the layout's folder, and exits 0 when it cannot write the report,
# so the paths are absolute and its log is searched for errors.
KLAYOUT ?= klayout
DENSITY_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_THREADS ?= 2
DENSITY_OUT ?= $(DECKS_OUT)-density
DENSITY_RUN = $(KLAYOUT) -b -r $(DENSITY_DECK) -rd input=$(abspath $(DECKS_BUILD))/final.gds -rd topcell=$(DESIGN_TOP) \
	-rd threads=$(DENSITY_THREADS)

# $(1): folder of the run, $(2): further options of the deck
define density_deck
	@rm -rf $(1); mkdir -p $(1)
	@echo "density: log in $(1)/density.log"
	@start=$$(date +%s); \
	$(DENSITY_RUN) -rd report=$(abspath $(1))/density.lyrdb -rd log=$(abspath $(1))/density.log $(2) \
		> $(1)/klayout.log 2>&1 || { tail -20 $(1)/klayout.log; exit 1; }; \
	echo "density: deck ran in $$(( $$(date +%s) - start )) s"
	@! grep '^ERROR' $(1)/klayout.log || { echo "density: the deck reported an error"; exit 1; }
endef

# The deck reports a window's figure only where the window fails. A second run with the minimum window limits
# raised to 100%, through the deck's own option for rule values, lists every window with its figure; its
# maximum limits stay the kit's.
DENSITY_WINDOWS := $(DECKS_BUILD)/density_windows.json

density: decks-layout
	@test -f $(DENSITY_DECK) || { echo "density: no deck at $(DENSITY_DECK)"; exit 1; }
	$(call density_deck,$(DENSITY_OUT))
	@echo '{"drc_rules": {"AFil_g2": 1.0, "MFil_h": 1.0}}' > $(DENSITY_WINDOWS)
	$(call density_deck,$(DENSITY_OUT)-windows,-rd drc_json=$(abspath $(DENSITY_WINDOWS)))
	@python3 scripts/density_report.py --report $(DENSITY_OUT)/density.lyrdb --log $(DENSITY_OUT)/density.log \
		--window-report $(DENSITY_OUT)-windows/density.lyrdb --window-log $(DENSITY_OUT)-windows/density.log \
		> $(DENSITY_OUT)/density.txt; status=$$?; cat $(DENSITY_OUT)/density.txt; exit $$status
