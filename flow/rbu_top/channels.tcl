# ============================================================================
# channels.tcl - rbu_top placement blockages beside the slices
# ============================================================================

# The channels and margins beside the slices are plain: their rows would be
# too short for taps, and top wires cross them only on the way to the spine.
# Set after macro placement, which would count them against the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice [[ord::get_db] findMaster rbu_slice]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set margin 2.16

set lower [expr {round(($margin + $slice_height) * $dbu)}]
set upper [expr {[$die yMax] - $lower}]
odb::dbBlockage_create $block 0 0 [$die xMax] $lower
odb::dbBlockage_create $block 0 $upper [$die xMax] [$die yMax]
