# ============================================================================
# bist.mk
# Gate-level memory BIST simulation and its bad-input case
# ============================================================================

NETLIST ?= build/flow/final.v

.PHONY: bist-sim bist-cases

bist-sim:
	scripts/bist_sim.sh $(NETLIST)

# The case script fails unless the simulation reports BIST FAIL for its bank
bist-cases:
	tests/cases/bist/stuck_bit_hsc2.sh $(NETLIST)
