# ============================================================================
# floorplan.tcl - rbu_top scan swap and outline
# ============================================================================

source $::env(PROJECT)/flow/lib/scan.tcl

# Scan flops, all but the reset synchronizers
set synchronizers [concat [reset_synchronizer rst_n] [reset_synchronizer rst_reg_n]]
scan_swap_flops $synchronizers
join_gate_test_enable OR2x2_ASAP7_75t_L

# Outline from the slice: two rows of four, 12 um channels between columns,
# the spine between the rows and the slices 2 um in from the die edge
set slice [[ord::get_db] findMaster rbu_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width  [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set channel 12.0
set margin 2.16
set spine [expr {round(76.0 / 0.54) * 0.54}]

set width  [expr {ceil((4 * $slice_width + 3 * $channel) / 0.054) * 0.054 + 2 * $margin}]
set height [expr {2 * $slice_height + $spine + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]

# Core inset by the margin, so that only the M9 straps reach the die edge
# and become supply pins. Its width is rounded up to whole sites, since the
# floorplan would round it down and cut the eastern slices off.
set core_width [expr {ceil(($width - 2 * $margin) / 0.054 - 1e-6) * 0.054}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$height - $margin}]]

utl::info FLW 908 [format "Slice %.3f x %.3f um, top %.3f x %.3f um (%.3f:1), spine %.2f um." \
  $slice_width $slice_height $width $height [expr {$width / $height}] $spine]
