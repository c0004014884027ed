# ============================================================================
# check_view_timing.tcl - view checks against the derated design
# ============================================================================

set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set view_corner $::env(CORNERS)
set view $views/${name}_$view_corner.lib
set tolerance 2.0

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Level in the session that wrote its view, with the SDC's derates
set ::env(FLOW_VIEWS) 1
set built [expr {[string index $::env(FLOW_STAGE) 0] >= 4}]
set ::clock_tree_built $built
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(FLOW_STAGE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 0 [all_clocks]
}

# Check values from the view
set channel [open $view]
set pin ""
set type ""
set clock ""
set table ""
set expected {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> table]} {
  } elseif {[regexp {values\("(-?[0-9.]+)"\)} $line -> value]
            && [regexp {^(setup|hold)_rising$} $type -> check]} {
    dict set expected $pin $check $table $value
    dict set expected $pin clock $clock
  }
}
close $channel
if {[dict size $expected] == 0} {
  fail "$view: no setup or hold values"
}

# The same checks timed at the port: no input delay and no uncertainty, so
# a setup value is the period less the slack and a hold value minus it
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
dict for {port arcs} $expected {
  if {![dict exists $clock_of [dict get $arcs clock]]} {
    fail "$port: no clock on [dict get $arcs clock]"
    dict unset expected $port
    continue
  }
  set_input_delay 0 -clock [dict get $clock_of [dict get $arcs clock]] [get_ports $port]
}

# The view holds an input under a setup exception (the top's resets) as a
# plain input of its clock, so it is timed here without the exception
unset_path_exceptions -setup -from [all_inputs -no_clocks]

# The input pins on a port's net
proc port_loads {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}

set compared 0
set worst 0.0
set worst_arc ""
dict for {port arcs} $expected {
  set clock [dict get $clock_of [dict get $arcs clock]]
  set period [get_property $clock period]
  foreach check {setup hold} {
    if {![dict exists $arcs $check]} {
      continue
    }
    foreach edge {rise fall} {
      if {![dict exists $arcs $check $edge]} {
        continue
      }
      set key [expr {$check eq "setup" ? "slack_max_$edge" : "slack_min_$edge"}]
      set slack [get_property [get_ports $port] $key]
      if {abs($slack) > 1e6} {
        fail "$port: $check $edge has a view value but no constrained path"
        continue
      }
      # From the pin, past the SDC's driving cell
      set key [expr {$check eq "setup" ? "arrival_max_$edge" : "arrival_min_$edge"}]
      set loads [port_loads $port]
      if {![llength $loads]} {
        fail "$port: no load pin to time the driving cell at"
        continue
      }
      set drive [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin $key}]]
      set timed [expr {$check eq "setup" ? $period - $slack - $drive : -$slack + $drive}]
      set difference [expr {[dict get $arcs $check $edge] - $timed}]
      incr compared
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc "$port $check $edge"
      }
      if {abs($difference) > $tolerance} {
        fail [format "%s %s %s: view %.2f ps, derated design %.2f ps" \
          $port $check $edge [dict get $arcs $check $edge] $timed]
      }
    }
  }
}

# Output arcs: at the SDC's output load each clock-to-output table gives the
# plain arrival from its clock, the earliest in the fast view and the latest
# in the slow one
unset_timing_derate
set side [expr {$view_corner eq "fast" ? "min" : "max"}]
proc table_at {index values load} {
  set last [expr {[llength $index] - 1}]
  set at 0
  while {$at < $last - 1 && $load > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
set channel [open $view]
set pin ""
set output 0
set type ""
set table ""
set index {}
set outputs 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set output [expr {[get_ports -quiet $pin] ne "" && [get_property [get_ports $pin] direction] eq "output"}]
    set type ""
    set table ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(?:rise|fall)_transition\s*\(} $line]} {
    set table ""
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> table]} {
    set index {}
  } elseif {$output && $type eq "rising_edge" && $table ne "" && [regexp {index_1\("([^"]*)"\)} $line -> list]} {
    set index [split [string map {" " ""} $list] ","]
  } elseif {$output && $type eq "rising_edge" && $table ne "" && [regexp {values\("([^"]*)"\)} $line -> list]} {
    set values [split [string map {" " ""} $list] ","]
    set edge $table
    set arc "$pin $edge"
    set table ""
    if {![dict exists $clock_of $clock] || [llength $index] < 2 || [llength $index] != [llength $values]} {
      fail "$arc: no clock on $clock or no one-dimensional table"
      continue
    }
    set port [get_ports $pin]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    set ends [find_timing_paths -from [dict get $clock_of $clock] -${edge}_to $port -path_delay $side]
    if {[llength $ends] == 0} {
      fail "$arc: a view arc but no $side path from $clock"
      continue
    }
    set timed [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    set difference [expr {[table_at $index $values $load] - $timed}]
    incr compared
    incr outputs
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_arc "$arc output"
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s: view %.2f ps at %.2f fF, %s arrival %.2f ps" $arc [table_at $index $values $load] $load $side $timed]
    }
  }
}
close $channel
if {$outputs == 0} {
  fail "$view: no clock-to-output table"
}

puts [format "check_view_timing %s %s: %d checks, %d of them output tables, worst difference %.2f ps (%s), %s" \
  $name $view_corner $compared $outputs $worst $worst_arc [expr {$failures ? "$failures failed" : "passed"}]]
if {$failures} {
  exit 1
}
