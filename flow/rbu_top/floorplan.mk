# ============================================================================
# floorplan.mk - rbu_top floorplan settings
# ============================================================================
export PRE_FLOORPLAN_TCL   = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export PRE_TAPCELL_TCL     = $(BLOCK_DIR)/channels.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL        = $(BLOCK_DIR)/strap_tracks.tcl
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 0
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
# Global routing layers, read by the placer's routability estimate too
export FASTROUTE_TCL       = $(BLOCK_DIR)/route_layers.tcl
