# Tool layer: how each stage's tool is called. Included by the Makefile.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# Synthesis: a gatesyn Tcl script; its settings come in through the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_SCRIPT)
# the cell count line of the synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# Floorplan to placement: laypnr runs the flow's OpenROAD Tcl scripts
PNR_RUN = $(LAYPNR) -exit

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
export CTS_EXTRA_ARGS = -max_skew $(CTS_MAX_SKEW)

# Detailed routing starts only if the last global route pass left no gcell edge short of tracks
CHECK_GLOBAL_ROUTE = tools/check_global_route.sh

# Pictures: laypnr draws none, so the open tool renders a stage's DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init

# Extraction of routed layouts: the open tool's, which sign-off runs. laypnr's took the cut resistance that the
# platform's setRC.tcl writes into the database (2 ohms for 20) and read 5% more capacitance than sign-off's at the
# median net (run19; runs/run20_correlation.rst).
export EXTRACT_RUN = $(OPENROAD) -exit -no_init

# Versions go into the stage hashes, so a new tool reruns its stages
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1); $(shell $(LAYPNR) --version 2>/dev/null | head -1); \
	$(shell $(OPENROAD) -version 2>/dev/null | head -1)

# Grid trials: the open tool's grid analysis, which sign-off runs; laypnr's analysis models the cells' supply pins
# otherwise (on run14's layout 21,483 Metal1 segments against sign-off's 549,566, and 0.78% of drop against 0.47%)
GRID_RUN = $(OPENROAD) -exit -no_init -threads 2

# Activity of a simulated window as SAIF, for the peak activity view; the open tool reads it back for the power
SIMULATE_ACTIVITY := tools/simulate_activity.sh
ACTIVITY_POWER_RUN = $(OPENROAD) -exit -no_init -threads 4
