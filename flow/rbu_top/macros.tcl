# ============================================================================
# macros.tcl - rbu_top slice placement
# ============================================================================

# u_slice_0..3 fill the upper row upright, ports down onto the spine, and
# u_slice_4..7 the lower row mirrored, ports up. Each column holds slices s
# and s + 4, west to east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice [[ord::get_db] findMaster rbu_slice]
set slice_width  [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set top_height   [expr {double([$die yMax]) / $dbu}]
set channel 12.0
set margin 2.16

# place_macro moves each slice to the nearest point of its pin grid, up
# to 0.1 um either way, so each column aims 0.1 um short of a 12 um channel
set west_edge [expr {$margin - $channel}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column == 0 ? $margin : $west_edge + $channel - 0.1}]
  place_macro -macro_name u_slice_$column -orientation R0 \
    -location [list $x [expr {$top_height - $margin - $slice_height}]]
  place_macro -macro_name u_slice_[expr {$column + 4}] -orientation MX \
    -location [list $x $margin]
  set west_edge [expr {double([[[$block findInst u_slice_$column] getBBox] xMax]) / $dbu}]
}
