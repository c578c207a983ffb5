# ============================================================================
# config.mk: OpenROAD-flow-scripts settings of the channel
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ewc
export DESIGN_NICKNAME = ewc

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Setup is closed at the slow corner and hold at the fast one, and synthesis
# maps against the slow corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE       = constraints/ewc_func.sdc

# Read by the SDC: scan_en stays free in the flow, held low at sign-off.
export SCAN_ENABLE_FREE = 1

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 7040

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL. The core was sized from the synthesized cell
# and macro area at 52%, 1.6 times as wide as high, with a 10 um margin, and
# is now set by coordinates so that a changed netlist keeps it.
export DIE_AREA  = 0 0 2089.79 1313.62
export CORE_AREA = 10.08 11.34 2079.36 1300.32

export LAYER_PARASITICS_FILE = flow/parasitics.tcl

export MAKE_TRACKS       = flow/tracks.tcl
export FASTROUTE_TCL     = flow/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL  = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL             = flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export IO_PLACER_H           = Metal3
export IO_PLACER_V           = Metal2

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

include flow/cts.mk
include flow/route.mk
