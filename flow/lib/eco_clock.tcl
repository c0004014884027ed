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

# Registers on port paths: the flops that a data input reaches or that
# reach an output, clocked by clock. Clock, scan and test ports aside.
proc eco_clock_port_registers {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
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
    if {[string match ICG* $master]} {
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
  set nets [list [[$gate findITerm GCLK] getNet]]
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

# The gates to drive flat: {gate name {registers latest}}
proc eco_clock_late_gates {clock window} {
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
  return [dict keys $gates]
}

# Drives each gate flat and sizes it; returns the gates that changed. Run
# after global_route -start_incremental, so that the router takes the
# changed nets as new.
proc eco_clock_flatten {gate_names cell} {
  set block [ord::get_db_block]
  set done {}
  foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    lassign [eco_clock_below $gate] sinks buffers
    if {[llength $buffers] == 0} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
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
    set target [regsub {_ASAP7_75t_[A-Z]+$} $cell $suffix]
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
      utl::error FLW 1007 "Clock ECO: no master $target for gate $gate_name."
    }
    if {$target ne $master && ![replace_cell [get_cells $gate_name] $target]} {
      utl::error FLW 1008 "Clock ECO: gate $gate_name could not become $target."
    }
    utl::info FLW 1009 "Clock ECO: gate $gate_name ($master, now $target) drives [llength $sinks] registers flat, [llength $buffers] buffers removed."
    lappend done $gate
  }
  return $done
}
