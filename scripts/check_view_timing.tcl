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
      set timed [expr {$check eq "setup" ? $period - $slack : -$slack}]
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
puts [format "check_view_timing %s %s: %d checks, worst difference %.2f ps (%s), %s" \
  $name $view_corner $compared $worst $worst_arc [expr {$failures ? "$failures failed" : "passed"}]]
if {$failures} {
  exit 1
}
