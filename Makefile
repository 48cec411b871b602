# ============================================================================
# Makefile
# Build, check and hand-off targets of Gorse-PXB
# ============================================================================

SIGNOFF_CONFIG := signoff/gorse_pxb.toml
SIGNOFF_OUT    := build/signoff
THREADS        ?= 8
SYNTH_NETLIST   = $(SYNTH_V)

.PHONY: all model bench mutants coverage formal place early check-floorplan xcheck layout signoff own-checks own-sims handoff ci clean

all: place

include flow/Makefile
include scripts/layout.mk
include scripts/bist.mk
include scripts/handoff.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model all

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/bench --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/mutants --only lock,design,bench,mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/coverage --only lock,design,bench,coverage

# Proof that the BIST collar's fail flag needs no reset (the mutants check's
# surviving mutant of rtl/sram_bank.sv), with the collar copied unchanged as
# the proof's own control, and a collar whose flag a BIST start never clears
# as its bad input, which must fail it. Proof that a read of BRIDGE_STATUS
# shows BIST done only with the result the engine held, with a status copy
# that waits for two edges instead of three as its bad input
formal:
	@status=0; \
	scripts/prove_bist_fail.sh none build/formal/none || status=1; \
	scripts/prove_bist_fail.sh no_reset build/formal/no_reset || status=1; \
	if scripts/prove_bist_fail.sh no_clear build/formal/no_clear; then \
	    echo "formal case no_clear: not stopped by the proof"; status=1; \
	else echo "formal case no_clear: stopped by the proof, as it must be"; fi; \
	scripts/prove_bist_status.sh none build/formal/status_none || status=1; \
	if scripts/prove_bist_status.sh two_edges build/formal/status_two_edges; then \
	    echo "formal case two_edges: not stopped by the proof"; status=1; \
	else echo "formal case two_edges: stopped by the proof, as it must be"; fi; \
	exit $$status

# Four-state reset check of the synthesized netlist
xcheck: $(SYNTH_NETLIST)
	scripts/xcheck.sh $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------
place: flow-place

early: flow-place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/early --early $(PLACE_ODB)

check-floorplan: flow-check

# ----------------------------------------------------------------------------
# Layout to GDS and sign-off
# ----------------------------------------------------------------------------
FINAL_NETLIST  = build/flow/final.v
SCAN_CHAINS    = build/flow/scan_chains.txt

layout: flow-gds

# The command runs whole and records its main figures in runs/signoff.csv
# (commit that file with the run). The netlist simulations need only the
# final netlist, so they run beside it (about 45 minutes in r29, mostly the
# BIST model's compile); the layout checks read its extraction and IR
# results and follow it. Every own check runs even when one before it
# failed, and the target fails if any did.
OWN_SIMS_LOG   = build/own_sims.log

signoff: layout
	status=0; \
	$(MAKE) --no-print-directory own-sims > $(OWN_SIMS_LOG) 2>&1 & sims=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	wait $$sims || status=1; \
	cat $(OWN_SIMS_LOG); \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-sims || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	exit $$status

own-sims:
	status=0; \
	scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS) || status=1; \
	scripts/bist_sim.sh $(FINAL_NETLIST) || status=1; \
	scripts/xcheck.sh $(FINAL_NETLIST) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	.ci/run

clean: flow-clean
	rm -rf $(SIGNOFF_OUT)
