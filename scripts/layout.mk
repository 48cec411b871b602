# ============================================================================
# layout.mk
# Own checks of the final layout and their bad inputs
# ============================================================================

LAYOUT_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_OUT       ?= $(LAYOUT_ROOT)/build/layout_checks
LAYOUT_DB        ?= $(LAYOUT_ROOT)/build/flow/final.odb
LAYOUT_GDS       ?= $(LAYOUT_ROOT)/build/flow/final.gds
LAYOUT_CORNERS   ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LAYOUT_SPEF      ?= $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_ROOT)/build/signoff/gorse_pxb/parasitics/$(corner).spef)
LAYOUT_IR        ?= $(LAYOUT_ROOT)/build/signoff/gorse_pxb/ir
LAYOUT_THREADS   ?= 4
FLOW_BUILD       ?= $(LAYOUT_ROOT)/build/flow
OPENROAD         ?= openroad

LAYOUT_DEF        = $(LAYOUT_OUT)/$(basename $(notdir $(LAYOUT_DB))).def
LAYOUT_LEF_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_CELL_LEFS  = $(addprefix $(LAYOUT_LEF_DIR)/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
                    RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
LAYOUT_CASES     := $(sort $(wildcard $(LAYOUT_ROOT)/tests/cases/layout/*.tcl $(LAYOUT_ROOT)/tests/cases/layout/*.sh))

LAYOUT_ENV        = FLOW_BUILD=$(FLOW_BUILD) LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CORNERS="$(LAYOUT_CORNERS)" \
                    LAYOUT_SPEF="$(LAYOUT_SPEF)" LAYOUT_THREADS=$(LAYOUT_THREADS)
LAYOUT_CHECK      = $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) scripts/check_layout.tcl
LAYOUT_DENSITY    = python3 scripts/current_density.py --cell-lef $(LAYOUT_CELL_LEFS) -- \
                    $(LAYOUT_LEF_DIR)/sg13g2_tech.lef $(LAYOUT_DEF)
LAYOUT_TOP_LAYER  = python3 scripts/check_top_layer.py $(LAYOUT_LEF_DIR)/sg13g2_tech.lef $(LAYOUT_DEF)
LAYOUT_TM2_SPACE  = $(KLAYOUT) -b -r scripts/check_tm2_wide_space.drc -rd input=$(LAYOUT_GDS) \
                    -rd report=$(LAYOUT_OUT)/tm2_wide_space.lyrdb -rd stop=1
KLAYOUT          ?= klayout

.PHONY: layout-checks layout-cases

# ----------------------------------------------------------------------------
# Supply shapes for the current density check
# ----------------------------------------------------------------------------
$(LAYOUT_DEF): $(LAYOUT_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@ | $(OPENROAD) -no_init -exit > $(LAYOUT_OUT)/write_def.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every check runs, and any one failing fails the target. The top-layer check
# stands in for sign-off's routing top-layer item, which counts the bond
# pads' own pins on TopMetal2. The TopMetal2 space check reads the final GDS
# for the kit's recommended rule TM2.bR, which the kit's deck leaves unmarked.
layout-checks: $(LAYOUT_DEF)
	@cd $(LAYOUT_ROOT) && status=0; \
	$(LAYOUT_ENV) $(LAYOUT_CHECK) > $(LAYOUT_OUT)/check_layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)  |^Error' $(LAYOUT_OUT)/check_layout.log; \
	$(LAYOUT_DENSITY) $(LAYOUT_IR) > $(LAYOUT_OUT)/current_density.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)  |Error' $(LAYOUT_OUT)/current_density.log; \
	$(LAYOUT_TOP_LAYER) > $(LAYOUT_OUT)/check_top_layer.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)  |Error' $(LAYOUT_OUT)/check_top_layer.log; \
	$(LAYOUT_TM2_SPACE) > $(LAYOUT_OUT)/check_tm2_wide_space.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)  |ERROR' $(LAYOUT_OUT)/check_tm2_wide_space.log; \
	echo "logs in $(LAYOUT_OUT)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A Tcl case alters the layout or an input of check_layout.tcl and passes
# only if the check of its name prefix fails (spares_*.tcl: spares). A shell
# case runs its check on its own bad input, made from the layout's DEF or a
# flow database, and judges the outcome itself.
layout-cases: $(LAYOUT_DEF)
	@mkdir -p $(LAYOUT_OUT)/cases
	@cd $(LAYOUT_ROOT) && missed=0; for case in $(patsubst $(LAYOUT_ROOT)/%,%,$(LAYOUT_CASES)); do \
	    name=$$(basename $${case%.*}); \
	    log=$(LAYOUT_OUT)/cases/$$name.log; \
	    if [ "$${case##*.}" = sh ]; then \
	        stop=$$($(LAYOUT_ENV) $$case $(LAYOUT_DEF) $(LAYOUT_OUT)/cases/$$name > $$log 2>&1 && grep -m1 '^FAIL  ' $$log); \
	    else \
	        $(LAYOUT_ENV) LAYOUT_CASE=$$case $(LAYOUT_CHECK) > $$log 2>&1; \
	        stop=$$(grep -q '^Error: .*layout check failed' $$log && grep -m1 "^FAIL  $${name%%_*}:" $$log); \
	    fi; \
	    if [ -z "$$stop" ]; then echo "layout case $$name: not stopped by its check (see $$log)"; missed=1; \
	    else echo "layout case $$name: $$stop"; fi; \
	done; \
	exit $$missed

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------
# Cells of a database by unit and kind, written to its build folder's reports
CELL_COUNT_DB    ?= $(FLOW_BUILD)/place.odb

.PHONY: cell-count

cell-count:
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@cd $(LAYOUT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(CELL_COUNT_DB) \
	    $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) scripts/cell_count.tcl \
	    > $(FLOW_BUILD)/logs/cell_count.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/cell_count.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/$(basename $(notdir $(CELL_COUNT_DB)))_cells.rpt
