# ============================================================================
# floorplan.tcl - rbu_slice scan swap and outline
# ============================================================================

source $::env(PROJECT)/flow/lib/scan.tcl

# Scan flops and gate test enables
scan_swap_flops
join_gate_test_enable OR2x2_ASAP7_75t_L

# Areas after the swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core from the utilization target. FLOW_GROWTH stands for the taps, the
# clock tree and the repair buffers that are still to come.
set core_area [expr {($cell_area * $::env(FLOW_GROWTH) + $macro_area) / $::env(FLOW_UTILIZATION)}]

# The top is 4 slices, 3 channels of 12 um and 2 um margins wide, and 2
# slices, a 76 um spine and the margins high. Being 2:1, it needs a slice
# 30 um wider than high.
set height [expr {(-30.0 + sqrt(30.0 * 30.0 + 4.0 * $core_area)) / 2.0}]
set height [expr {ceil($height / 0.54) * 0.54}]
set width [expr {ceil(($height + 30.0) / 0.054) * 0.054}]

# Die with a two-row margin
set margin 0.54
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::info FLW 903 [format "Cells %.1f um2 x %.2f, SRAMs %.1f um2, core %.3f x %.3f um at %.0f%%." \
  $cell_area $::env(FLOW_GROWTH) $macro_area $width $height [expr {100.0 * $::env(FLOW_UTILIZATION)}]]
