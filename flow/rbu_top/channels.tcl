# ============================================================================
# channels.tcl - rbu_top rows and blockages beside the slices
# ============================================================================

# The channels and margins beside the slices are plain: their rows would be
# too short for taps, and top wires cross them only on the way to the spine.
# Their rows go before the taps are inserted, and blockages keep global
# placement out. Both come after macro placement, which would count them
# against the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice [[ord::get_db] findMaster rbu_slice]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set margin 2.16

set lower [expr {round(($margin + $slice_height) * $dbu)}]
set upper [expr {[$die yMax] - $lower}]
# The row next to each slice goes too, because its rail, centred on the
# row edge, would reach into the slice's obstruction
set gap [expr {round(0.27 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lower + $gap || [$box yMax] > $upper - $gap} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block 0 0 [$die xMax] $lower
odb::dbBlockage_create $block 0 $upper [$die xMax] [$die yMax]
