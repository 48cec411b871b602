# ============================================================================
# Makefile
# Physical flow stages for gorse_pxb
# ============================================================================

# A stage is redone when the content of any of its inputs changes: each stage
# keeps a hash of its inputs, rewritten only when it differs.

FLOW_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD       ?= $(FLOW_ROOT)/build/flow
FLOW_DESIGN_JSON ?= $(FLOW_ROOT)/design.json
FLOW_THREADS     ?= 8

# Scan flip-flops go in before the power grid; the chains are stitched during
# placement.
FLOW_SCAN_TCL    ?= flow/scan.tcl

OPENROAD         ?= openroad
KLAYOUT          ?= klayout
ORFS_MAKE         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_DESIGN_JSON=$(FLOW_DESIGN_JSON) \
                    WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(FLOW_THREADS)

FLOW_RTL         := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + [f + "/*" for f in d.get("inc") or []]))' $(FLOW_DESIGN_JSON) 2>/dev/null)
FLOW_SDC         := $(filter-out %_func.sdc %_shift.sdc %_bist.sdc,$(wildcard $(FLOW_ROOT)/constraints/*.sdc))
FLOW_SRAM         = RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_SRAM_LIBS    = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(FLOW_BUILD)/lib/$(FLOW_SRAM)_$(corner).lib)
FLOW_COMMON      := $(FLOW_ROOT)/flow/common.tcl $(FLOW_ROOT)/flow/settings.tcl $(FLOW_SDC) $(FLOW_SRAM_LIBS)

ORFS_SYNTH_ODB    = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/gorse_pxb/base/1_synth.odb
SYNTH_ODB         = $(FLOW_BUILD)/synth.odb
SYNTH_V           = $(FLOW_BUILD)/synth.v
FLOORPLAN_ODB     = $(FLOW_BUILD)/floorplan.odb
SCAN_ODB          = $(if $(FLOW_SCAN_TCL),$(FLOW_BUILD)/scan.odb,$(FLOORPLAN_ODB))
PDN_ODB           = $(FLOW_BUILD)/pdn.odb
PLACE_ODB         = $(FLOW_BUILD)/place.odb
CTS_ODB           = $(FLOW_BUILD)/cts.odb
GROUTE_ODB        = $(FLOW_BUILD)/groute.odb
ROUTE_ODB         = $(FLOW_BUILD)/route.odb
ROUTE_SPEF        = $(FLOW_BUILD)/route.spef
ECO_ODB           = $(FLOW_BUILD)/eco.odb
ECO_SPEF          = $(FLOW_BUILD)/eco.spef
SIZE_ODB          = $(FLOW_BUILD)/size.odb
SIZE_SPEF         = $(FLOW_BUILD)/size.spef
SIZE2_ODB         = $(FLOW_BUILD)/size2.odb
SIZE2_SPEF        = $(FLOW_BUILD)/size2.spef
SKEW_ODB          = $(FLOW_BUILD)/skew.odb
SKEW_SPEF         = $(FLOW_BUILD)/skew.spef
PORTS_ODB         = $(FLOW_BUILD)/ports.odb
PORTS_SPEF        = $(FLOW_BUILD)/ports.spef
FINAL_ODB         = $(FLOW_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: flow-synth flow-floorplan flow-scan flow-pdn flow-place flow-cts flow-groute flow-route flow-eco flow-size flow-skew flow-ports flow-final \
        flow-check flow-cases flow-final-image \
        flow-congestion flow-image flow-clean FORCE

flow-synth:     $(SYNTH_ODB)
flow-floorplan: $(FLOORPLAN_ODB)
flow-scan:      $(SCAN_ODB)
flow-pdn:       $(PDN_ODB)
flow-place:     $(PLACE_ODB)
flow-cts:       $(CTS_ODB)
flow-groute:    $(GROUTE_ODB)
flow-route:     $(ROUTE_ODB)
flow-eco:       $(ECO_ODB)
flow-size:      $(SIZE2_ODB)
flow-skew:      $(SKEW_ODB)
flow-ports:     $(PORTS_ODB)
flow-final:     $(FINAL_ODB)

flow-congestion: $(FLOW_BUILD)/reports/congestion_summary.rpt

flow-image: $(FLOW_BUILD)/place.png
flow-final-image: $(FLOW_BUILD)/final.png

flow-check: $(PLACE_ODB)
	cd $(FLOW_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(PLACE_ODB) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	    -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Bad inputs that the placement checks must stop
# ----------------------------------------------------------------------------
# Each case runs the placement stage on the power-grid database with one
# fault, and passes only if a design check stops it.
# The tie cases (FLOW_CASE_DIR=tests/cases/ties) run by hand, outside CI.
FLOW_CASE_DIR ?= tests/cases/flow
FLOW_CASES    := $(sort $(wildcard $(FLOW_ROOT)/$(FLOW_CASE_DIR)/*.tcl))

flow-cases: $(PDN_ODB)
	@mkdir -p $(FLOW_BUILD)/cases
	@cd $(FLOW_ROOT) && for case in $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_CASES)); do \
	    name=$$(basename $$case .tcl); \
	    log=$(FLOW_BUILD)/cases/$$name.log; \
	    FLOW_BUILD=$(FLOW_BUILD) FLOW_INPUT=$(PDN_ODB) FLOW_OUTPUT=$(FLOW_BUILD)/cases/$$name.odb FLOW_CASE=$$case \
	        $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/place.tcl > $$log 2>&1; \
	    stop=$$(grep -m1 -E '^Error: .*(check [a-z_]+ failed|warnings while reading constraints)' $$log); \
	    if [ -z "$$stop" ]; then echo "flow case $$name: not stopped by a design check"; exit 1; fi; \
	    echo "flow case $$name: $$stop"; \
	done
	@cd $(FLOW_ROOT) && tests/cases/flow/split_net.sh $(FLOW_BUILD)/cases/split_net

FORCE:

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && sha256sum $(sort $(patsubst $(FLOW_ROOT)/%,%,$(filter-out FORCE,$^))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_BUILD)/synth.inputs:     $(FLOW_RTL) $(FLOW_DESIGN_JSON) $(FLOW_ROOT)/flow/config.mk $(FLOW_SDC)
$(FLOW_BUILD)/synth_clean.inputs: $(ORFS_SYNTH_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/synth_clean.tcl
$(FLOW_BUILD)/floorplan.inputs: $(SYNTH_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_ROOT)/flow/pads.tcl
$(FLOW_BUILD)/scan.inputs:      $(FLOORPLAN_ODB) $(FLOW_COMMON) $(FLOW_SCAN_TCL)
$(FLOW_BUILD)/pdn.inputs:       $(SCAN_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/pdn.tcl
$(FLOW_BUILD)/place.inputs:     $(PDN_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/place.tcl $(FLOW_ROOT)/flow/stitch.tcl $(FLOW_ROOT)/flow/spares.tcl $(FLOW_ROOT)/flow/ties.tcl
$(FLOW_BUILD)/cts.inputs:       $(PLACE_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/clock_trunk.tcl
$(FLOW_BUILD)/groute.inputs:    $(CTS_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/groute.tcl $(FLOW_ROOT)/flow/bank_diodes.tcl
$(FLOW_BUILD)/route.inputs:     $(GROUTE_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/route.tcl $(FLOW_ROOT)/flow/antenna.tcl
$(FLOW_BUILD)/extract.inputs:   $(ROUTE_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/extract.tcl
$(FLOW_BUILD)/eco.inputs:       $(ROUTE_ODB) $(ROUTE_SPEF) $(FLOW_COMMON) $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/diode_names.tcl $(FLOW_ROOT)/flow/port_hold.tcl $(FLOW_ROOT)/flow/eco_route.tcl \
                                $(FLOW_ROOT)/flow/corner_spef.tcl $(FLOW_ROOT)/flow/antenna.tcl
$(FLOW_BUILD)/eco_extract.inputs: $(ECO_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/extract.tcl
$(FLOW_BUILD)/size.inputs:      $(ECO_ODB) $(ECO_SPEF) $(FLOW_COMMON) $(FLOW_ROOT)/flow/size.tcl $(FLOW_ROOT)/flow/diode_names.tcl $(FLOW_ROOT)/flow/eco_route.tcl \
                                $(FLOW_ROOT)/flow/corner_spef.tcl $(FLOW_ROOT)/flow/antenna.tcl
$(FLOW_BUILD)/size_extract.inputs: $(SIZE_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/extract.tcl
$(FLOW_BUILD)/size2.inputs:     $(SIZE_ODB) $(SIZE_SPEF) $(FLOW_COMMON) $(FLOW_ROOT)/flow/size.tcl $(FLOW_ROOT)/flow/diode_names.tcl $(FLOW_ROOT)/flow/eco_route.tcl \
                                $(FLOW_ROOT)/flow/corner_spef.tcl $(FLOW_ROOT)/flow/antenna.tcl
$(FLOW_BUILD)/size2_extract.inputs: $(SIZE2_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/extract.tcl
$(FLOW_BUILD)/skew.inputs:      $(SIZE2_ODB) $(SIZE2_SPEF) $(FLOW_COMMON) $(FLOW_ROOT)/flow/skew.tcl $(FLOW_ROOT)/flow/diode_names.tcl $(FLOW_ROOT)/flow/port_groups.tcl \
                                $(FLOW_ROOT)/flow/eco_route.tcl $(FLOW_ROOT)/flow/corner_spef.tcl $(FLOW_ROOT)/flow/antenna.tcl
$(FLOW_BUILD)/skew_extract.inputs: $(SKEW_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/extract.tcl
$(FLOW_BUILD)/ports.inputs:     $(SKEW_ODB) $(SKEW_SPEF) $(FLOW_COMMON) $(FLOW_ROOT)/flow/ports.tcl $(FLOW_ROOT)/flow/diode_names.tcl $(FLOW_ROOT)/flow/eco_route.tcl \
                                $(FLOW_ROOT)/flow/corner_spef.tcl $(FLOW_ROOT)/flow/antenna.tcl
$(FLOW_BUILD)/ports_extract.inputs: $(PORTS_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/extract.tcl
$(FLOW_BUILD)/final.inputs:     $(PORTS_ODB) $(PORTS_SPEF) $(FLOW_COMMON) $(FLOW_ROOT)/flow/final.tcl \
                                $(FLOW_ROOT)/flow/split_nets.py
$(FLOW_BUILD)/congestion.inputs: $(PLACE_ODB) $(FLOW_COMMON) $(FLOW_ROOT)/flow/congestion.tcl
$(FLOW_BUILD)/image.inputs:     $(PLACE_ODB) $(FLOW_ROOT)/flow/image.py

# ----------------------------------------------------------------------------
# Synthesis in ORFS
# ----------------------------------------------------------------------------
$(ORFS_SYNTH_ODB): $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	cd $(FLOW_ROOT) && $(ORFS_MAKE) clean_synth > /dev/null
	cd $(FLOW_ROOT) && $(ORFS_MAKE) synth > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/logs/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Bank Liberty
# ----------------------------------------------------------------------------
# The kit's bank Liberty gives the output load limit in farads (6.4e-14) under
# a picofarad unit, which stops repair. The stages read a copy that gives
# 0.064 pF, the end of the pin's delay tables.
$(FLOW_BUILD)/lib/$(FLOW_SRAM)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(FLOW_SRAM)_%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# ----------------------------------------------------------------------------
# Own stages, each from the previous database to its own
# ----------------------------------------------------------------------------
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$(1).log $(3)
endef

$(SYNTH_ODB): $(FLOW_BUILD)/synth_clean.inputs
	$(call flow_stage,synth_clean,$(ORFS_SYNTH_ODB),flow/synth_clean.tcl)

$(SYNTH_V): $(SYNTH_ODB)

$(FLOORPLAN_ODB): $(FLOW_BUILD)/floorplan.inputs
	$(call flow_stage,floorplan,$(SYNTH_ODB),flow/floorplan.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs
	$(call flow_stage,scan,$(FLOORPLAN_ODB),$(FLOW_SCAN_TCL))

$(PDN_ODB): $(FLOW_BUILD)/pdn.inputs
	$(call flow_stage,pdn,$(SCAN_ODB),flow/pdn.tcl)

$(PLACE_ODB): $(FLOW_BUILD)/place.inputs
	$(call flow_stage,place,$(PDN_ODB),flow/place.tcl)

$(CTS_ODB): $(FLOW_BUILD)/cts.inputs
	$(call flow_stage,cts,$(PLACE_ODB),flow/cts.tcl)

$(GROUTE_ODB): $(FLOW_BUILD)/groute.inputs
	$(call flow_stage,groute,$(CTS_ODB),flow/groute.tcl)

$(ROUTE_ODB): $(FLOW_BUILD)/route.inputs
	$(call flow_stage,route,$(GROUTE_ODB),flow/route.tcl)

$(ROUTE_SPEF): $(FLOW_BUILD)/extract.inputs
	$(call flow_stage,extract,$(ROUTE_ODB),flow/extract.tcl)

$(ECO_ODB): $(FLOW_BUILD)/eco.inputs
	$(call flow_stage,eco,$(ROUTE_ODB),flow/eco.tcl)

$(ECO_SPEF): $(FLOW_BUILD)/eco_extract.inputs
	$(call flow_stage,eco_extract,$(ECO_ODB),flow/extract.tcl)

$(SIZE_ODB): $(FLOW_BUILD)/size.inputs
	$(call flow_stage,size,$(ECO_ODB),flow/size.tcl)

$(SIZE_SPEF): $(FLOW_BUILD)/size_extract.inputs
	$(call flow_stage,size_extract,$(SIZE_ODB),flow/extract.tcl)

$(SIZE2_ODB): $(FLOW_BUILD)/size2.inputs
	$(call flow_stage,size2,$(SIZE_ODB),flow/size.tcl)

$(SIZE2_SPEF): $(FLOW_BUILD)/size2_extract.inputs
	$(call flow_stage,size2_extract,$(SIZE2_ODB),flow/extract.tcl)

$(SKEW_ODB): $(FLOW_BUILD)/skew.inputs
	$(call flow_stage,skew,$(SIZE2_ODB),flow/skew.tcl)

$(SKEW_SPEF): $(FLOW_BUILD)/skew_extract.inputs
	$(call flow_stage,skew_extract,$(SKEW_ODB),flow/extract.tcl)

$(PORTS_ODB): $(FLOW_BUILD)/ports.inputs
	$(call flow_stage,ports,$(SKEW_ODB),flow/ports.tcl)

$(PORTS_SPEF): $(FLOW_BUILD)/ports_extract.inputs
	$(call flow_stage,ports_extract,$(PORTS_ODB),flow/extract.tcl)

$(FINAL_ODB): $(FLOW_BUILD)/final.inputs
	$(call flow_stage,final,$(PORTS_ODB),flow/final.tcl)

# ----------------------------------------------------------------------------
# Reports that write no database
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/reports/congestion_summary.rpt: $(FLOW_BUILD)/congestion.inputs
	$(call flow_stage,congestion,$(PLACE_ODB),flow/congestion.tcl)
	sed -n '/Final congestion report/,/^Total /p' $(FLOW_BUILD)/logs/congestion.log > $@

# KLayout reads no OpenROAD database, so the picture is drawn from a DEF.
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/image.inputs
	printf 'read_db %s\nwrite_def %s\n' $(PLACE_ODB) $(FLOW_BUILD)/place.def | $(OPENROAD) -no_init > /dev/null
	cd $(FLOW_ROOT) && FLOW_DEF=$(FLOW_BUILD)/place.def FLOW_PNG=$@ $(KLAYOUT) -zz -r flow/image.py > /dev/null 2>&1

# The routed picture comes from the DEF that the final stage writes.
$(FLOW_BUILD)/final.inputs.png: $(FINAL_ODB) $(FLOW_ROOT)/flow/image.py
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_BUILD)/final.def flow/image.py) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.inputs.png
	cd $(FLOW_ROOT) && FLOW_DEF=$(FLOW_BUILD)/final.def FLOW_PNG=$@ $(KLAYOUT) -zz -r flow/image.py > /dev/null 2>&1

# ----------------------------------------------------------------------------
# GDS, seal ring and fill
# ----------------------------------------------------------------------------
include $(FLOW_ROOT)/flow/gds.mk
