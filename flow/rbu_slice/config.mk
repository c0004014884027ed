# ============================================================================
# config.mk - rbu_slice settings for OpenROAD-flow-scripts
# ============================================================================
# PROJECT, VERILOG_FILES and DONT_USE_CELLS come from mk/flow.mk.

export PLATFORM        = asap7
export DESIGN_NAME     = rbu_slice
export DESIGN_NICKNAME = rbu_slice
export BLOCK_DIR       = $(PROJECT)/flow/rbu_slice
export SDC_FILE        = $(PROJECT)/constraints/rbu_slice.func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export FAKERAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export ADDITIONAL_LIBS = $(FAKERAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export FLOW_UTILIZATION    = 0.53
export FLOW_GROWTH         = 1.10
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5 M3
export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT)/flow/lib/test_free.tcl
export PRE_RESIZE_TCL        = $(PROJECT)/flow/lib/test_free.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/lib/port_buffers.tcl
export POST_RESIZE_TCL       = $(PROJECT)/flow/lib/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/lib/supplies.tcl
