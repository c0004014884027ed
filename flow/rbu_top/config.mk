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
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export PRE_TAPCELL_TCL     = $(BLOCK_DIR)/channels.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 0
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M7
export PLACE_DENSITY         = 0.60
# Cells tied to the north and south pins are placed over the slices and
# legalized into the spine, up to a slice height away
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT)/flow/lib/test_free.tcl
export PRE_RESIZE_TCL        = $(PROJECT)/flow/lib/test_free.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/lib/port_buffers.tcl
export POST_RESIZE_TCL       = $(PROJECT)/flow/lib/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/lib/legalized.tcl
