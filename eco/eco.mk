# YELLOW_COUNT at 0x4C for pcl-eco1: a patched copy of the sources beside the tree

ECO1 := build/eco1
ECO1_PATCH := eco/yellow_count.patch
ECO1_SRC := $(ECO1)/src
ECO1_STAMPS := $(ECO1)/stamps
ECO1_LOGS := $(ECO1)/logs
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

.PHONY: eco-src eco-bench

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
