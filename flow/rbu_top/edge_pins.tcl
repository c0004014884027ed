# ============================================================================
# edge_pins.tcl - rbu_top pins on free M7 tracks of the north and south edges
# ============================================================================

# M7 is the only layer that crosses a slice, and global routing gives each
# 0.57 um column of it over a slice room for three wires. Left to the pin
# placer, the L1 pins were packed towards their loads (193 of them in 25 um)
# and their wires overflowed sideways over the upper slices, where no
# horizontal layer is free (record rbu_top_route_3). The procedures here
# put a pin on an M7 track of its own, clear of the M7 straps that reach
# the edge and of the pins already there.

# Edge y range of a pin box, north or south
proc edge_pin_span {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set depth 69
  if {$edge eq "north"} {
    return [list [expr {[$die yMax] - $depth}] [$die yMax]]
  }
  return [list [$die yMin] [expr {[$die yMin] + $depth}]]
}

# x intervals of the M7 straps that end within 5 um of the edge, and of the
# M7 obstructions over the slices on that edge's half of the die. Those
# obstructions (strap_tracks.tcl) close a track where a spine strap ends at
# a slice edge: on route 11's first ECO round 17 L1 pins sat on such
# tracks, and their wires came down the channels, l1_rsp_data[247] over
# 228.6 um to a load 103 um below its pin (record rbu_top_route_11)
proc edge_straps {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {5 * $dbu}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set straps {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    if {($edge eq "north" && [$box yMin] >= $middle) || ($edge eq "south" && [$box yMax] <= $middle)} {
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        if {($edge eq "north" && [$wire yMax] >= [$die yMax] - $reach)
            || ($edge eq "south" && [$wire yMin] <= [$die yMin] + $reach)} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  return $straps
}

# Centres of the M7 tracks on the edge that clear every strap by a spacing
proc edge_free_tracks {edge} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked [lsort -integer -index 0 [edge_straps $edge]]
  set tracks {}
  set index 0
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$origin + $i * $step}]
    while {$index < [llength $blocked] && [lindex $blocked $index 1] + $clear <= $x} {
      incr index
    }
    if {$index < [llength $blocked] && [lindex $blocked $index 0] - $clear < $x} {
      continue
    }
    lappend tracks $x
  }
  return $tracks
}

# Centres of the M7 pins already on the edge
proc edge_pins_taken {edge} {
  set block [ord::get_db_block]
  lassign [edge_pin_span $edge] y0 y1
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"
            && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return $taken
}

# Put a port's pin on the edge at track x, fixed for the pin placer
proc edge_pin_at {name edge x} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "No port $name for an edge pin."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign [edge_pin_span $edge] y0 y1
  set half [expr {[$layer getWidth] / 2}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
  $bpin setPlacementStatus FIRM
}

# Spread ports in the given order over the free tracks between x0 and x1
# (microns), at an even pitch
proc edge_pins_spread {names edge x0 x1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks {}
  foreach x [edge_free_tracks $edge] {
    if {$x >= $x0 * $dbu && $x <= $x1 * $dbu} {
      lappend tracks $x
    }
  }
  set count [llength $names]
  if {$count < 2 || [llength $tracks] < 2 * $count} {
    utl::error FLW 927 "[llength $tracks] free tracks on the $edge edge for $count pins."
  }
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {round(double($i) * ([llength $tracks] - 1) / ($count - 1))}]
    edge_pin_at [lindex $names $i] $edge [lindex $tracks $index]
  }
  utl::info FLW 923 "$count pins spread over [llength $tracks] free M7 tracks on the $edge edge."
}

# Move a port's pin to the free track nearest x, two tracks clear of the
# other pins on the edge
proc edge_pin_near {name edge x} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pitch [expr {2 * [$layer getPitchX]}]
  set taken [edge_pins_taken $edge]
  set best ""
  foreach track [edge_free_tracks $edge] {
    if {$best ne "" && abs($track - $x) >= abs($best - $x)} {
      continue
    }
    set clear 1
    foreach other $taken {
      if {abs($other - $track) < $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $track
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "No free M7 track on the $edge edge for $name."
  }
  edge_pin_at $name $edge $best
}
