# ============================================================================
# eco_clock.tcl - late clock gates driven flat, in the hold ECO
# ============================================================================
# Sourced by eco_hold.tcl. The port constraints count from the mean clock
# arrival of the registers on port paths, and each of those registers must
# sit within 5% of the period of that mean (44.4 ps at 1.125 GHz). In top
# route 13 the 62 registers over it at SS (up to 65.5 ps after the mean)
# all hung below three cloned clock gates, u_fetch/_5880__clone_241,
# u_fetch/_5876__clone_172 and u_lanes/u_port_fifo_1/_5384__clone_400.
# Their clock came through two of the long-net repair's buffers, and each
# gate drove its 16 to 35 registers through two levels of buffers (record
# rbu_top_route_14).
#
# FLOW_ECO_CLOCK_WINDOW says how far after the mean, in ps of this
# session's late arrival at the slow corner, a port register may sit
# before its gate is driven flat: the buffers below the gate go, its
# registers hang on the gate's own net, and the gate becomes
# FLOW_ECO_CLOCK_GATE_CELL in its own threshold voltage. On route 13's
# final database, on the placement estimate, that took the registers of
# clone 241 from 621.2 to 588.2 ps and those of clone 400 from 608.5 to
# 577.5 ps with ICGx8DC (the gate kept at ICGx4: 602.8 and 595.9 ps), the
# slew at the registers 38.8 and 44.4 ps. Unset: no gate is touched.
#
# FLOW_ECO_CLOCK_GATE_FANOUT caps the registers on one flat gate: a gate
# with more is split by its registers' places into groups of at most that
# many, each on a copy of the gate (same clock, enable and test enable).
# In route 14 one ICGx8DC on 35 registers over 95.7 um of wire (clone 396)
# gave 64.7 ps of clock pin slew at TT against 60 ps, and the ICGx8DC's
# clock pin (6.39 fF against 2.35 fF for ICGx5, the kit's TT Liberty) made
# the leaf net that feeds it slower for its other gates.

# Registers on port paths: the flops that a data input reaches or that
# reach an output, clocked by clock, as signoff counts them: the scan
# chains' ports are data ports too, and only the clocks and the inputs
# under case analysis (scan_en and test_mode in every mode) are left out.
# Route 14's ECO left the scan ports out and counted 2,205 registers where
# signoff counted 2,217; the one register over signoff's bar there,
# u_fetch/column_desc[1791], is a chain's last flop on scan_out[38], which
# the ECO never timed (record rbu_top_route_15).
proc eco_clock_port_registers {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::find_pin [get_full_name $port]]
    if {$pin eq "NULL"} {
      utl::error FLW 1020 "Clock ECO: input [get_full_name $port] has no pin to read its case value from."
    }
    if {[sta::pin_case_logic_value $pin] ni {0 1}} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
              [get_fanin -to $outputs -startpoints_only -flat]]
  set found [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set clock_pin [sta::find_pin "$name/CLK"]
    if {$clock_pin eq "NULL" || [dict exists $found $name]} {
      continue
    }
    if {$clock ni [lmap item [get_property $clock_pin clocks] {get_name $item}]} {
      continue
    }
    dict set found $name $clock_pin
  }
  return $found
}

# The clock gate above a register's clock pin through buffers alone, and
# the buffers on the way: {gate buffers}, or {} where an inverter or any
# other cell stands between them
# FLOW_ECO_CLOCK_GROUPS names, as a glob, the buffers at the root of the
# tree stage's register groups (flow/rbu_top/clock.tcl), which are driven
# flat like a gate and become FLOW_ECO_CLOCK_GROUP_CELL. No clock gate
# stands above an ungated register, so without them the repair passed by
# the 31 port FIFO control and header registers later than the window in
# top route 18 (FLW-1003), each below a BUFx4 and two levels of BUFx12, and
# signoff read them up to 75.5 ps after the port registers' mean at SS.
set eco_clock_groups [expr {[info exists ::env(FLOW_ECO_CLOCK_GROUPS)] ? $::env(FLOW_ECO_CLOCK_GROUPS) : ""}]

# A gate's or a group root's clock output
proc eco_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1071 "Clock ECO: [$inst getName] has no output."
}

proc eco_clock_gate_of {clock_pin} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]
        || ($::eco_clock_groups ne "" && [string match $::eco_clock_groups [$inst getName]])} {
      return [list $inst]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Every register pin and every buffer below a gate
proc eco_clock_below {gate} {
  set buffers {}
  set sinks {}
  set nets [list [[eco_clock_output $gate] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# The gates to drive flat: those of port registers later than window
# after their mean, and those of any register later than bound
proc eco_clock_late_gates {clock window {bound ""}} {
  set registers [eco_clock_port_registers $clock]
  if {[dict size $registers] == 0} {
    utl::error FLW 1001 "Clock ECO: no register on a port path found for $clock."
  }
  set sum 0.0
  set arrivals [dict create]
  dict for {name pin} $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      utl::error FLW 1002 "Clock ECO: $name has no clock arrival."
    }
    dict set arrivals $name $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set gates [dict create]
  set late 0
  dict for {name arrival} $arrivals {
    if {$arrival - $mean <= $window} {
      continue
    }
    incr late
    set gate [eco_clock_gate_of [dict get $registers $name]]
    if {$gate eq ""} {
      utl::warn FLW 1003 [format "Clock ECO: %s at %.1f ps after the mean has no clock gate above it through buffers alone." \
        $name [expr {$arrival - $mean}]]
      continue
    }
    set gate_name [$gate getName]
    set latest [expr {[dict exists $gates $gate_name] ? max([dict get $gates $gate_name], $arrival) : $arrival}]
    dict set gates $gate_name $latest
  }
  utl::info FLW 1004 [format "Clock ECO: %d port registers on %s, mean %.1f ps; %d later than %.1f ps after it, below %d gates." \
    [dict size $arrivals] $clock $mean $late $window [dict size $gates]]
  dict for {gate_name latest} $gates {
    utl::info FLW 1005 [format "Clock ECO: gate %s, latest port register %.1f ps after the mean." \
      $gate_name [expr {$latest - $mean}]]
  }
  if {$bound eq ""} {
    return [dict keys $gates]
  }

  # Every register later than the bound
  set checked 0
  set over [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]
        || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    incr checked
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      utl::error FLW 1041 "Clock ECO: [get_full_name $pin] has no clock arrival."
    }
    if {$arrival <= $bound} {
      continue
    }
    set gate [eco_clock_gate_of $pin]
    if {$gate eq ""} {
      utl::warn FLW 1042 [format "Clock ECO: %s at %.1f ps has no clock gate above it through buffers alone." \
        [get_full_name $pin] $arrival]
      continue
    }
    set gate_name [$gate getName]
    if {[dict exists $gates $gate_name]} {
      continue
    }
    set latest [expr {[dict exists $over $gate_name] ? max([dict get $over $gate_name], $arrival) : $arrival}]
    dict set over $gate_name $latest
  }
  if {$checked == 0} {
    utl::error FLW 1043 "Clock ECO: no register found on $clock."
  }
  utl::info FLW 1044 [format "Clock ECO: %d registers on %s; %d more gates with a register later than %.1f ps." \
    $checked $clock [dict size $over] $bound]
  dict for {gate_name latest} $over {
    utl::info FLW 1045 [format "Clock ECO: gate %s, latest register at %.1f ps." $gate_name $latest]
  }
  return [concat [dict keys $gates] [dict keys $over]]
}

# Register pins split into groups of at most limit, by halving the group
# across the longer side of its box at the median, until each part fits
proc eco_clock_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}] $sink]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [eco_clock_groups $first $limit] [eco_clock_groups $second $limit]]
}

# The middle of a group's register pins, in database units
proc eco_clock_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Drives each gate flat and sizes it; returns the gates that changed. Run
# after global_route -start_incremental, so that the router takes the
# changed nets as new.
proc eco_clock_flatten {gate_names cell {limit 0}} {
  set block [ord::get_db_block]
  set done {}
  foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    lassign [eco_clock_below $gate] sinks buffers
    if {[llength $buffers] == 0} {
      continue
    }
    set output_term [eco_clock_output $gate]
    set output_name [[$output_term getMTerm] getName]
    set net [$output_term getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    set outputs {}
    foreach buffer $buffers {
      lappend outputs [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
    }
    foreach output $outputs {
      if {[llength [$output getITerms]] > 0} {
        utl::error FLW 1010 "Clock ECO: net [$output getName] below gate $gate_name keeps a pin."
      }
      odb::dbNet_destroy $output
    }
    set master [[$gate getMaster] getName]
    if {![regexp {(_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
      utl::error FLW 1006 "Clock ECO: gate $gate_name is a $master, not a cell of the kit's libraries."
    }
    set gate_cell $cell
    if {![string match ICG* $master]} {
      if {![info exists ::env(FLOW_ECO_CLOCK_GROUP_CELL)]} {
        utl::error FLW 1072 "Clock ECO: group root $gate_name is late, and FLOW_ECO_CLOCK_GROUP_CELL is not set."
      }
      set gate_cell $::env(FLOW_ECO_CLOCK_GROUP_CELL)
    }
    set target [regsub {_ASAP7_75t_[A-Z]+$} $gate_cell $suffix]
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
      utl::error FLW 1007 "Clock ECO: no master $target for gate $gate_name."
    }
    if {$target ne $master && ![replace_cell [get_cells $gate_name] $target]} {
      utl::error FLW 1008 "Clock ECO: gate $gate_name could not become $target."
    }
    utl::info FLW 1009 "Clock ECO: gate $gate_name ($master, now $target) drives [llength $sinks] registers flat, [llength $buffers] buffers removed."
    lappend done $gate
    if {$limit <= 0 || [llength $sinks] <= $limit} {
      continue
    }
    # Split: the first group stays on the gate, each other group gets a
    # copy of it, placed at the middle of its registers
    set groups [eco_clock_groups $sinks $limit]
    set target_master [[ord::get_db] findMaster $target]
    lassign [eco_clock_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    set sizes [llength [lindex $groups 0]]
    set part 0
    foreach group [lrange $groups 1 end] {
      incr part
      set copy [odb::dbInst_create $block $target_master "${gate_name}_part$part"]
      if {$copy eq "NULL"} {
        utl::error FLW 1021 "Clock ECO: copy $part of gate $gate_name could not be made."
      }
      set terminals {}
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend terminals [[$iterm getMTerm] getName]
        }
      }
      foreach terminal $terminals {
        set input [[$gate findITerm $terminal] getNet]
        if {$input eq "NULL"} {
          utl::error FLW 1022 "Clock ECO: gate $gate_name has no net on $terminal to copy."
        }
        [$copy findITerm $terminal] connect $input
      }
      set output [odb::dbNet_create $block "${gate_name}_part${part}_gclk"]
      $output setSigType CLOCK
      [$copy findITerm $output_name] connect $output
      foreach sink $group {
        $sink disconnect
        $sink connect $output
      }
      lassign [eco_clock_centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend done $copy
      lappend sizes [llength $group]
    }
    utl::info FLW 1023 "Clock ECO: gate $gate_name split into [llength $groups] gates of [join $sizes {, }] registers."
  }
  return $done
}
