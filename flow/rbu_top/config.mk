# ============================================================================
# config.mk - rbu_top settings for OpenROAD-flow-scripts
# ============================================================================
# PROJECT, VERILOG_FILES, DONT_USE_CELLS and SLICE_VIEWS come from mk/flow.mk.

export PLATFORM        = asap7
export DESIGN_NAME     = rbu_top
export DESIGN_NICKNAME = rbu_top
export BLOCK_DIR       = $(PROJECT)/flow/rbu_top
export SDC_FILE        = $(PROJECT)/constraints/rbu_top.func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The slices are placed from their abstract: a LEF and one view a corner.
# Synthesis needs none of it, but it reads the slice's RTL and so the SRAM's
# view.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rbu_slice_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rbu_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rbu_slice_typical.lib
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS   = $(SLICE_VIEWS)/rbu_slice.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT            = $(PROJECT)/flow/lib/synth.tcl
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export FLOW_ICG_CELL           = ICGx1_ASAP7_75t_L
export SYNTH_BLACKBOXES        = rbu_slice

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage's settings are hashed into that stage's sum only
include $(BLOCK_DIR)/floorplan.mk
include $(BLOCK_DIR)/place.mk
include $(BLOCK_DIR)/clock.mk
include $(BLOCK_DIR)/route.mk
include $(BLOCK_DIR)/eco.mk
