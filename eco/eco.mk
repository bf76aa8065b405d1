# Functional ECO 1 (YELLOW_COUNT at 0x4C): a patched copy of the sources beside the frozen tree

ECO1 := build/eco1
ECO1_PATCH := eco/yellow_count.patch
ECO1_SRC := $(ECO1)/src
ECO1_STAMPS := $(ECO1)/stamps
ECO1_LOGS := $(ECO1)/logs
ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(DESIGN_TOP).v
ECO1_EQUIV := $(ECO1)/equiv
ECO1_COPIED := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort) design.json

# RTL of the patched copy in its design.json order, read only once the copy exists
ECO1_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

# Paths of design.json that name a copied file, moved into the copy and kept relative to the project root
define ECO1_DESIGN_JSON
import json, os, sys
copy = sys.argv[1]
target = os.path.join(copy, "design.json")
design = json.load(open(target))

def moved(path):
    return os.path.join(copy, path) if os.path.exists(os.path.join(copy, path)) else path

for part in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        if key in part:
            part[key] = [moved(path) for path in part[key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
endef
export ECO1_DESIGN_JSON

.PHONY: eco-src eco-bench eco-synth eco-equiv-synth

# Patched copy
$(ECO1_STAMPS)/src: STAMPS := $(ECO1_STAMPS)
$(ECO1_STAMPS)/src: FORCE
	$(call stamp,$(ECO1_PATCH) $(ECO1_COPIED),)

# Fuzz is off, so a hunk whose context has moved on fails rather than landing in the wrong place.
$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/src
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC) $(ECO1_LOGS)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	@patch -d $(ECO1_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch -r - -i $(CURDIR)/$(ECO1_PATCH) \
		> $(ECO1_LOGS)/patch.log 2>&1 || { cat $(ECO1_LOGS)/patch.log; rm -rf $(ECO1_SRC); \
		echo "eco-src: FAIL, $(ECO1_PATCH) does not apply to the current sources"; exit 1; }
	@cat $(ECO1_LOGS)/patch.log
	@python3 -c "$$ECO1_DESIGN_JSON" $(ECO1_SRC)
	@echo "eco-src: $(ECO1_SRC) patched with $(ECO1_PATCH)"

eco-src: $(ECO1_SRC)/design.json

# Bench of the copy on its RTL, run from inside the copy because the bench reads its file list and cases there
eco-bench: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && BUILD=$(CURDIR)/$(ECO1)/tb bash tb/run.sh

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
