# ============================================================================
# route_layers.tcl - rbu_top layer range for the global router
# ============================================================================

# The global router blocks the top routing layer over any macro that is
# obstructed on the layer below it. The slices are obstructed up to M6, so
# with M7 as the top layer every slice blocked M7 too, the only layer that
# crosses them. M8 is named as the top layer with no capacity, which keeps
# M7 open over the slices and no signal on M8. The other layers keep the
# platform's adjustment of 0.25.
# Set at the floorplan (FASTROUTE_TCL), this range is also what the placer's
# routability estimate routes on: without it the placer saw every wire
# that crosses a slice overflow, and its routability rounds did not end
# (record rbu_top_route_4).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M8 -clock M2-M8
set_global_routing_layer_adjustment M8 1.0
