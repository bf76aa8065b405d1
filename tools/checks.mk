# Tool layer of the own sign-off checks. Included by signoff/checks.mk.

# Simulation: four-state, gate models without timing
SIMULATE := tools/simulate.sh

# Equivalence of a netlist to the RTL, guided by the stages that synthesis writes
EQUIV_RUN := tools/equiv.sh
SYNTH_STAGES = $(BUILD)/synth/stages

# Equivalence proofs of surviving mutants that pass (tools/equiv/mutants.txt lists every proof); seen to
# fail with MUTANT_PROOFS=bistslot-hdr
MUTANT_PROOFS ?= rtl-top rtl-strap ahb-lite ahb-lite-s1

.PHONY: mutant-equiv
mutant-equiv:
	@status=0; for proof in $(MUTANT_PROOFS); do tools/equiv_mutant.sh $$proof || status=1; done; exit $$status
