# ============================================================================
# macros.tcl - rbu_slice SRAM placement
# ============================================================================

# The four SRAMs stand upright along the core's top edge, away from the spine.
# Their pins are all on the left edge, so each pair faces across a channel:
# a mirrored macro (pins on its right) then an upright one. Pair 0 and 1 sit
# flush with the left edge and pair 2 and 3 with the right edge, because a row
# under 14 um beside a macro gets no tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  utl::error FLW 904 "Expected 4 SRAMs, found [llength $srams]."
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Pin channel: room for the hold buffers at the pins and rows of 15 um inside
# the 2 um row halos
set channel 19.0
set gap [expr {$core_right - $core_left - 4 * $sram_width - 2 * $channel}]
if {$gap < 14.0} {
  utl::error FLW 905 [format "Middle gap of %.1f um leaves rows without taps." $gap]
}

# place_macro puts the pins on the 48 nm M4 grid, so round down to it to
# keep the macros inside the core, less than a row from its top edge
set y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
set x0 $core_left
set x1 [expr {$x0 + $sram_width + $channel}]
set x3 [expr {$core_right - $sram_width}]
set x2 [expr {$x3 - $channel - $sram_width}]

place_macro -macro_name [lindex $srams 0] -location [list $x0 $y] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list $x1 $y] -orientation R0
place_macro -macro_name [lindex $srams 2] -location [list $x2 $y] -orientation MY
place_macro -macro_name [lindex $srams 3] -location [list $x3 $y] -orientation R0
