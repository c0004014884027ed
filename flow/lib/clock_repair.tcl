# ============================================================================
# clock_repair.tcl - SRAM clocks on the tree, then timing repair
# ============================================================================

source $::env(PROJECT)/flow/lib/scan.tcl

# True where a net reaches the clock port through buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The tree builder delays the ungated registers to the clock gates' trees
# with a chain of buffers at the root, but counts the gated trees short:
# on the slice the ungated flops came 35 ps after the gated ones on
# average, and 100 ps after the earliest. The chain is shortened while
# that lowers the difference of the two means at the slow corner.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_time {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    return 0.0
  }
  set corners [dict get $times clk]
  return [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
}

proc register_means {} {
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set side [ungated [[sta::sta_to_db_pin $pin] getNet]]
    set time [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    lset sums $side [expr {[lindex $sums $side] + $time}]
    lset counts $side [expr {[lindex $counts $side] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    return {0.0 0.0}
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

set block [ord::get_db_block]
set removed 0
for {set round 0} {$round < 16} {incr round} {
  lassign [register_means] gated free
  set last ""
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {![ungated $output]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && ![string match delaybuf* [[$iterm getInst] getName]]} {
        set last $inst
      }
    }
  }
  if {$last eq ""} {
    break
  }
  set delay [expr {[slow_time [get_pins [$last getName]/Y]] - [slow_time [get_pins [$last getName]/A]]}]
  if {$free - $gated < $delay / 2.0} {
    break
  }
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  incr removed
}
lassign [register_means] gated free
utl::info FLW 918 [format "Removed %d root delay buffers, gated registers at %.1f ps, ungated at %.1f ps (slow)." \
  $removed [expr {$gated * 1e12}] [expr {$free * 1e12}]]

# Leaves of the ungated register tree: tree buffers that clock flops
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [ungated $net]} {
    lappend leaves $inst
  }
}
if {[llength $::flow_macro_clocks] > 0 && [llength $leaves] == 0} {
  utl::error FLW 914 "No ungated leaf of the register tree for the SRAM clocks."
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the input
# of the register tree's root. A leaf of that tree lies up to 90 um away
# and clocks the SRAM about 50 ps after the gated flops that write it, so
# its 50 ps hold time costs thousands of buffers on the data inputs. From
# the root the SRAM is clocked early in the flops' spread (240 ps against
# 227 to 307 ps at the slow corner) and keeps 170 ps of setup slack.
# The buffer sits on the M5 supply straps nearest its pin, outside the
# macros' 2 um halos. At the pin's own spot, at the end of a short row
# between two SRAMs, its current ran 4 um along the thin M1 and M2 rails to
# the next strap and dropped 4.4 mV (0.63%, record rbu_slice_route_1).
proc strap_x_near {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(2.5 * $dbu)}]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"
          && [$wire yMin] <= $y && [$wire yMax] >= $y} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set best ""
  foreach strap $straps {
    set free 1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $strap > [$box xMin] - $halo && $strap < [$box xMax] + $halo
          && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($strap - $x) < abs($best - $x))} {
      set best $strap
    }
  }
  if {$best eq ""} {
    utl::error FLW 928 "No M5 supply strap beside the SRAM clock pin at $x $y."
  }
  return $best
}

set db [ord::get_db]
set block [ord::get_db_block]
set index 0
foreach entry $::flow_macro_clocks {
  set pin [lindex $entry 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 0
  foreach leaf $leaves {
    set d [expr {abs([inst_x $leaf] - $x) + abs([inst_y $leaf] - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $leaf
      set distance $d
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < 16} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] flow_sram_clock_buffer_$index]
  set net [odb::dbNet_create $block flow_sram_clock_$index]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set strap [strap_x_near $x $y]
  $buffer setLocation [expr {max($strap - [[$buffer getMaster] getWidth] / 2, [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 915 [format "[[$pin getInst] getName] clocked from %s by flow_sram_clock_buffer_$index." [$feed getName]]
  incr index
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# A level's own balance of its trees, such as the top's against the slices
if {[info exists ::env(FLOW_CLOCK_BALANCE)]} {
  source $::env(FLOW_CLOCK_BALANCE)
}

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT)/flow/lib/test_free.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::env(HOLD_SLACK_MARGIN) $::env(FLOW_TREE_HOLD_MARGIN)
repair_timing_helper -max_buffer_percent $::env(FLOW_TREE_BUFFER_PERCENT)
detailed_placement
check_placement
global_connect
