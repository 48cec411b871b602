# ============================================================================
# config.mk
# ORFS synthesis settings for gorse_pxb
# ============================================================================

PROJECT_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
design_list        = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f for k in sys.argv[2:] for f in d.get(k) or []))' $(FLOW_DESIGN_JSON) $(1))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME          = gorse_pxb
export PLATFORM             = ihp-sg13g2
export VERILOG_FILES       := $(addprefix $(PROJECT_ROOT)/,$(call design_list,files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(call design_list,inc))
export SDC_FILE             = $(PROJECT_ROOT)/constraints/gorse_pxb_flow.sdc

# ----------------------------------------------------------------------------
# Libraries: banks and pads, slow corner for mapping
# ----------------------------------------------------------------------------
SRAM                          = RM_IHPSG13_1P_512x64_c2_bm_bist
PLATFORM_LIB                  = $(FLOW_HOME)/platforms/$(PLATFORM)
export ADDITIONAL_LEFS        = $(PLATFORM_LIB)/lef/$(SRAM).lef \
                                $(PLATFORM_LIB)/lef/sg13g2_io.lef \
                                $(PLATFORM_LIB)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS   = $(PLATFORM_LIB)/lib/$(SRAM)_slow_1p08V_125C.lib \
                                $(PLATFORM_LIB)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS    = $(PLATFORM_LIB)/lib/$(SRAM)_typ_1p20V_25C.lib \
                                $(PLATFORM_LIB)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_FAST_LIBS   = $(PLATFORM_LIB)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                                $(PLATFORM_LIB)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_LIBS        = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS         = $(PLATFORM_LIB)/gds/$(SRAM).gds \
                                $(PLATFORM_LIB)/gds/sg13g2_io.gds \
                                $(PLATFORM_LIB)/gds/bondpad_70x70.gds

# Timing closes at the slow corner, so ABC maps against it.
export LIB_FILES              = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0

# The area script maps for delay here: with it the logic is faster for a few
# percent more area.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Pads are instantiated by hand. Left usable, ABC takes input pads for buffers.
export DONT_USE_CELLS        += sg13g2_IOPad*

# Synthesis is the only ORFS stage; the project's own stages follow it.
export NUM_CORES             ?= 8
export SKIP_REPORT_METRICS    = 1
