# ============================================================================
# place.mk - rbu_top placement settings
# ============================================================================
export PRE_IO_PLACEMENT_TCL  = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M7
# The spine is about a fifth full, but at the platform's 0.60 the placer
# packed the two port FIFOs into x 410 to 530 um at 60 to 78% of each
# 10 um bin (route 11's global route), under the wires from the crossbar
# into slice 7 and from the L1 pins. The hold ECO's second route found no
# access point to pins there (DRT-1231) and left 183 violations in that
# stretch, and the tree's nets through it ran up to 59 ps slower than
# estimated (record rbu_top_route_11).
export PLACE_DENSITY         = 0.40
# Cells tied to the north and south pins are placed over the slices and
# legalized into the spine, up to a slice height away
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}
# The placer's routability estimate (RUDY) counts every wire that crosses a
# slice on M7 as congestion over the slice, which inflating cells cannot
# relieve: with the L1 pins spread along the north edge it held at 1.10
# through 22 rounds (record rbu_top_route_4). Global routing judges the
# placement instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT)/flow/lib/test_free.tcl
export PRE_RESIZE_TCL        = $(PROJECT)/flow/lib/test_free.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/chains.tcl
export POST_RESIZE_TCL       = $(PROJECT)/flow/lib/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/lib/legalized.tcl
# Signoff found 1,062 pins over the 320 ps slew limit on the routed top,
# most on nets whose length the placement estimate understated (record
# rbu_top_route_4). Repair aims 20% inside the slew and load limits here and
# again on global routing's wires.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
