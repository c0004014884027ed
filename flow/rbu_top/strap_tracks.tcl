# ============================================================================
# strap_tracks.tcl - rbu_top M7 tracks over the slices that meet a strap
# ============================================================================
# Run after the grid is built (POST_PDN_TCL).
#
# Signals cross a slice only on M7, since the slice is obstructed up to M6.
# The spine's M7 straps end within 0.1 um of the slices' spine-facing
# edges: the VDD straps at the upper row, the VSS straps at the lower row.
# A signal on an M7 track that meets such a strap end has no legal way
# into the spine: the strap takes M7 and the slice takes M6. In top routes 6
# and 7 every short and spacing marker at the slices' edges lay on the x range
# of such a strap (record rbu_top_route_8). Those tracks are obstructed on
# M7 over the whole slice, one M7 pitch beyond the strap on each side, so
# that the router takes the tracks between the straps.

set block [ord::get_db_block]
set tech [$block getTech]
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
# A strap end closer to a slice edge than this blocks the track
set reach [expr {int(1.0 * [$block getDbUnitsPerMicron])}]

set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps $box
      }
    }
  }
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rbu_slice"} {
    continue
  }
  set slice [$inst getBBox]
  set xlo [$slice xMin]
  set xhi [$slice xMax]
  set ylo [$slice yMin]
  set yhi [$slice yMax]
  foreach box $straps {
    if {[$box xMax] <= $xlo || [$box xMin] >= $xhi} {
      continue
    }
    # Straps over the slice itself are its own grid
    if {[$box yMin] >= $ylo && [$box yMax] <= $yhi} {
      continue
    }
    set below [expr {$ylo - [$box yMax]}]
    set above [expr {[$box yMin] - $yhi}]
    if {($below >= 0 && $below < $reach) || ($above >= 0 && $above < $reach)} {
      odb::dbObstruction_create $block $m7 \
        [expr {max($xlo, [$box xMin] - $pitch)}] $ylo \
        [expr {min($xhi, [$box xMax] + $pitch)}] $yhi
      incr count
    }
  }
}
utl::info FLW 970 "M7 obstructed over the slices on $count strap tracks."
if {$count == 0} {
  utl::error FLW 971 "No spine M7 strap ends at a slice edge: the grid has changed, check strap_tracks.tcl."
}
