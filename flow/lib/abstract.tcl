# ============================================================================
# abstract.tcl - block LEF and one corner's timing view
# ============================================================================

# One session for each corner: with several loaded, every view takes the
# slow corner's clock to output. FLOW_VIEWS drops the clock's driving cell
# from the SDC, which write_timing_model would add to every arc.
set ::env(FLOW_VIEWS) 1
set built [expr {[string index $::env(FLOW_STAGE) 0] >= 4}]
set ::clock_tree_built $built
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires on the final layout, estimates before it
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

# Into the results by default, or into the hand-off views
set out $::env(RESULTS_DIR)
if {[info exists ::env(VIEWS_DIR)]} {
  set out $::env(VIEWS_DIR)
}
set corner $::env(CORNERS)
set view $out/$::env(DESIGN_NAME)_$corner.lib

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
# write_timing_model leaves out set_timing_derate. The level above derates
# the view's delays as it derates any cell's, and signoff holds every cell
# there to the full 5%, so the delays stay as written. A check is not a
# cell delay and no derate above reaches it: each port is timed with the
# SDC's derates and without them, and each setup and hold value moves by
# the change in its port's worst slack.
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

proc port_timing {} {
  set timing {}
  foreach port [all_inputs -no_clocks] {
    set loads [port_loads [get_full_name $port]]
    foreach key {max_rise max_fall min_rise min_fall} {
      dict set timing [get_full_name $port] $key [get_property $port slack_$key]
      # The SDC's driving cell, as the arrival at the port's first pins
      set arrivals [lmap pin $loads {get_property $pin arrival_$key}]
      if {[llength $arrivals]} {
        dict set timing [get_full_name $port] drive_$key [tcl::mathfunc::min {*}$arrivals]
      }
    }
  }
  foreach port [all_outputs] {
    foreach key {max_rise max_fall min_rise min_fall} {
      lassign [split $key _] min_max edge
      set ends [find_timing_paths -${edge}_to $port -path_delay $min_max]
      if {[llength $ends] == 0} {
        continue
      }
      dict set timing [get_full_name $port] $key \
        [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    }
  }
  return $timing
}

# Mean register arrival below the clock pin, for the top's tree
set channel [open $out/$::env(DESIGN_NAME)_$corner.latency w]
puts $channel [format "%.2f" [mean_clock_arrival clk]]
close $channel

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# Inputs timed from their clock alone, since the SDC's reference pins
# would bring their own derated latency into the difference
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]
            && [get_ports -quiet $pin] ne "" && [get_property [get_ports $pin] direction] eq "input"} {
    if {![dict exists $clock_of $related]} {
      utl::error FLW 1065 "$pin in $view is related to $related, which carries no clock."
    }
    set_input_delay 0 -clock [dict get $clock_of $related] [get_ports $pin]
  }
}

# write_timing_model times an input under a setup exception as a plain
# input of its clock: the top's resets, bounded by set_max_delay
# -ignore_clock_latency, get the first synchronizer stage's setup less the
# clock's latency (rst_n at SS in top route 18: -304.3 ps in the view, 180.6
# ps under the bound). Their derate is taken on that same timing. The hold
# exception stays: the view has no hold arc where the SDC voids the check.
unset_path_exceptions -setup -from [all_inputs -no_clocks]

set derated [port_timing]
unset_timing_derate
set plain [port_timing]

# A slack past 1 us is a port without a constrained path at this corner
proc timing_value {timing name key} {
  if {![dict exists $timing $name $key]} {
    return ""
  }
  set value [dict get $timing $name $key]
  if {abs($value) > 1e6} {
    return ""
  }
  return $value
}

if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] "\n"]]} {
  utl::error FLW 1060 "$view is not in ps."
}
set pin ""
set type ""
set table ""
set moved 0
set continued 0
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    if {$type ni {setup_rising hold_rising recovery_rising removal_rising
                  rising_edge min_clock_tree_path max_clock_tree_path}} {
      utl::error FLW 1063 "No derate rule for the $type arc of $pin in $view."
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge]} {
  } elseif {[regexp {values\(} $line] || $continued} {
    set continued [expr {![regexp {\)} $line]}]
    if {$type in {setup_rising hold_rising recovery_rising removal_rising}} {
      set min_max [expr {$type in {setup_rising recovery_rising} ? "max" : "min"}]
      set before [timing_value $plain $pin ${min_max}_$edge]
      set after [timing_value $derated $pin ${min_max}_$edge]
      if {$before eq "" || $after eq ""} {
        utl::error FLW 1061 "$type arc of $pin in $view has no constrained path for its derate."
      }
      set offset [expr {$before - $after}]
      # The check counts from the pin: the SDC's driving cell stands for the
      # level above's driver, which that level times itself. Left in, it
      # put u_slice_3/ray_data[0]'s setup 15.5 ps late at SS, and so the
      # top's path into it 12.4 ps below the flat figure in top route 18,
      # and each hold value as much on the other side.
      set drive [timing_value $derated $pin drive_${min_max}_$edge]
      if {$drive eq ""} {
        utl::error FLW 1066 "$pin in $view has no load pin to time its driving cell at."
      }
      set offset [expr {$min_max eq "max" ? $offset - $drive : $offset + $drive}]
      set start 0
      while {[regexp -start $start -indices {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $line range]} {
        lassign $range first last
        set value [format "%.5f" [expr {[string range $line $first $last] + $offset}]]
        set line [string replace $line $first $last $value]
        set start [expr {$first + [string length $value]}]
      }
      incr moved
    }
  }
  lappend text $line
}
set channel [open $view w]
puts -nonewline $channel [join $text "\n"]
close $channel

# The outputs' arrivals with the derates against those without, which the
# level above reproduces only where every delay behind an output takes the
# same derate (an SRAM arc takes 10%)
set ratios {max {} min {}}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach key {max_rise max_fall min_rise min_fall} {
    set before [timing_value $plain $name $key]
    set after [timing_value $derated $name $key]
    if {$before ne "" && $after ne "" && $before > 0} {
      dict lappend ratios [lindex [split $key _] 0] [expr {$after / $before}]
    }
  }
}
foreach side {max min} {
  if {[llength [dict get $ratios $side]] == 0} {
    utl::error FLW 1062 "No output of $view has a $side arrival to compare."
  }
}
utl::info FLW 1064 [format "Derated %d check tables of %s; outputs' late ratio %.4f to %.4f, early %.4f to %.4f." \
  $moved $view {*}[lrange [lsort -real [dict get $ratios max]] 0 0] [lindex [lsort -real [dict get $ratios max]] end] \
  {*}[lrange [lsort -real [dict get $ratios min]] 0 0] [lindex [lsort -real [dict get $ratios min]] end]]

# ----------------------------------------------------------------------------
# Output arcs at the corner's own bound
# ----------------------------------------------------------------------------
# write_timing_model gives each output one clock-to-output table, which the
# level above reads for setup and hold alike. In top route 18 the fast view
# put u_slice_6/out_data[208] at 193.8 ps from the slice's clock pin, derated,
# where the slice's own earliest path reads 182.6 ps, so the top's hold into
# u_lanes/merge_beat[0][208] passed at +2.5 ps and missed flat at -9.0 ps.
# Each table is moved so that at the SDC's output load it gives the plain
# arrival of the output: the earliest in the fast view, which times hold,
# the latest in the slow and typical views, which time setup.
proc table_at {index values load} {
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    return ""
  }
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
# The arrival from the arc's clock alone, with the derates now unset
proc clock_arrival {clock port edge side} {
  set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}
set side [expr {$corner eq "fast" ? "min" : "max"}]
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set output 0
set arc ""
set table ""
set index {}
set shifted 0
set shifts {}
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set output [expr {[get_ports -quiet $pin] ne "" && [get_property [get_ports $pin] direction] eq "output"}]
    set arc ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> arc]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> table]} {
    set index {}
  } elseif {$output && $arc eq "rising_edge" && $table ne ""
            && [regexp {index_1\("([^"]*)"\)} $line -> list]} {
    set index [split [string map {" " ""} $list] ","]
  } elseif {$output && $arc eq "rising_edge" && $table ne ""
            && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head list tail]} {
    set values [split [string map {" " ""} $list] ","]
    set port [get_ports $pin]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    set at [table_at $index $values $load]
    if {![dict exists $clock_of $related]} {
      utl::error FLW 1070 "$pin in $view has a clock arc from $related, which carries no clock."
    }
    set bound [clock_arrival [dict get $clock_of $related] $port $table $side]
    if {$at eq "" || $bound eq ""} {
      utl::error FLW 1067 "cell_$table of $pin in $view has no one-dimensional table or no $side arrival to move it to."
    }
    set move [expr {$bound - $at}]
    set line "$head[join [lmap value $values {format %.5f [expr {$value + $move}]}] ", "]$tail"
    lappend shifts $move
    incr shifted
    set table ""
  }
  lappend text $line
}
if {$shifted == 0} {
  utl::error FLW 1068 "No output arc of $view was moved to its $side arrival."
}
set channel [open $view w]
puts -nonewline $channel [join $text "\n"]
close $channel
set shifts [lsort -real $shifts]
utl::info FLW 1069 [format "Moved %d output tables of %s to their %s arrival by %.2f to %.2f ps." \
  $shifted $view $side [lindex $shifts 0] [lindex $shifts end]]

# Before the clock tree each clock gate drives hundreds of flops, and the
# model's max_clock_tree_path comes to about 1 ns. The top, with ideal
# clocks, takes it off every output arc (close_valid arrived 880 ps before
# the edge), so both tree paths are zeroed until the views come from a
# stage with a tree.
if {!$built} {
  set channel [open $view]
  set lines [split [read $channel] "\n"]
  close $channel
  set zeroed 0
  set tree_path 0
  set text {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set tree_path 1
    } elseif {$tree_path && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
      incr zeroed
    } elseif {[regexp {timing\(\)} $line]} {
      set tree_path 0
    }
    lappend text $line
  }
  set channel [open $view w]
  puts -nonewline $channel [join $text "\n"]
  close $channel
  utl::info FLW 910 "Zeroed $zeroed clock tree path values in $view."
}
# Slew limit on the data inputs
# The view's setup and hold values are scalars, taken at the slew of the
# SDC's driving cell (BUFx4, about 20 ps). With no limit in the view the
# top's repair and signoff let any slew through: on top route 11's final
# extraction the slice inputs saw 194.5 ps at SS on the median and up to
# 851.0 ps, and the flat setup miss (-94.3 ps) lay on such a pin. The first
# cell behind an input, a BUFx2 at 1.4 to 2.9 fF, takes 29.9 to 35.2 ps at
# 20 ps of input slew at SS and about 50 ps at 100 ps (the kit's table), so
# 100 ps keeps the view within about 20 ps of the flat timing. On a top
# placement trial the limit cost 1,059 repair buffers against 618 (record
# rbu_top_place_6).
set limited 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set text {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  lappend text $line
  if {[regexp {^(\s*)pin\("?([^")]+)"?\)\s*\{} $line -> indent name]
      && [string match *direction*input* [lindex $lines [expr {$index + 1}]]]
      && $name ni $clock_ports} {
    lappend text [lindex $lines [expr {$index + 1}]] "$indent  max_transition : 100.0;"
    incr index
    incr limited
  }
}
if {$limited == 0} {
  utl::error FLW 992 "No input pin found for a slew limit in $view."
}
set channel [open $view w]
puts -nonewline $channel [join $text "\n"]
close $channel
utl::info FLW 993 "Slew limit of 100 ps on $limited input pins of $view."


if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
