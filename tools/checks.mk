# Tool layer of the own sign-off checks. Included by signoff/checks.mk.

# Simulation: four-state, gate models without timing
SIMULATE := tools/simulate.sh

# Equivalence of a netlist to the RTL, guided by the stages that synthesis writes
EQUIV_RUN := tools/equiv.sh
SYNTH_STAGES = $(BUILD)/synth/stages
