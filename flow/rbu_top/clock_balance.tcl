# ============================================================================
# clock_balance.tcl - top registers balanced to the slices' window
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Long nets of the built trees
# On route 11's route stage (estimate against 5_eco.spef, SS) the wire
# delay of each clock net built by the tree builder came out within 7.5 ps
# of its extraction below 70 um of routed length, but up to 19.6 ps late
# at 70 to 100 um, 32.4 ps at 100 to 150 um and 59.0 ps above, where
# clknet_4_9_0_flow_register_clock ran 207 um with 223 ps of slew at its
# far leaf buffer, against 94 ps estimated. Those nets made the L1 port
# register's gates 55 ps later than estimated. The built trees' nets are
# therefore buffered to at most FLOW_CLOCK_MAX_WIRE um. The hand-laid
# trunk (clock.tcl) keeps its nets and rules; the estimate ran 19.7 to
# 32.9 ps slow on it at the slice pins. The repair takes every clock net and
# stops on a dont_touch net (RSZ-3006), so for its length the clock is
# defined at the branch root's output, which leaves the trunk and the slice
# gates outside it, and the constraints are read again afterwards.
set trunk_loads {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] in {clock_trunk clock_port}} {
    lappend trunk_loads [$net getName] [llength [$net getITerms]]
  }
}
if {[llength $trunk_loads] == 0} {
  utl::error FLW 987 "No net on the trunk's rules: the trunk would be buffered."
}
set period [[sta::find_clock clk] period]
delete_clock [get_clocks clk]
create_clock -name clk -period [expr {$period * 1e12}] [get_pins flow_register_root/Y]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_clock_nets -max_wire_length $::env(FLOW_CLOCK_MAX_WIRE)
# The repair picks its buffers by the wire it drives. On route 12 a BUFx5
# (wire38279) drove 57 um to two leaf buffers with 97 ps of slew extracted
# (51 ps estimated), and its stage came 18 ps later than estimated; a
# BUFx3 (max_length38277) fed the latest register groups. The new buffers
# take the tree's own buffer.
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  set tree_buffer [lindex $::env(CTS_BUF_LIST) 0]
  if {[[$inst getMaster] getName] ne $tree_buffer && [replace_cell [$inst getName] $tree_buffer]} {
    incr resized
  }
}
delete_clock [get_clocks clk]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach {name count} $trunk_loads {
  if {[llength [[$block findNet $name] getITerms]] != $count} {
    utl::error FLW 989 "Trunk net $name was buffered by the long-net repair."
  }
}
utl::info FLW 988 [format "Clock nets over %s um: %d buffers, %d of them made %s; %d trunk nets kept." \
  $::env(FLOW_CLOCK_MAX_WIRE) $added $resized [lindex $::env(CTS_BUF_LIST) 0] [expr {[llength $trunk_loads] / 2}]]
detailed_placement
estimate_parasitics -placement

# Centre of the slice's window of clock pins below its clock pin, from the
# earliest and latest tree paths of its slow view. The top's registers are
# built to that centre and not to the slice's mean register arrival, which
# lies 7 ps later, because the insertion and skew limits bind at the
# window's ends.
set channel [open $::env(SLICE_VIEWS)/rbu_slice_slow.lib]
set view [read $channel]
close $channel
set ::flow_slice_window {}
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $view -> value]} {
    utl::error FLW 976 "No ${side}_clock_tree_path rise value in rbu_slice_slow.lib."
  }
  lappend ::flow_slice_window $value
}
set ::flow_slice_tree [expr {([lindex $::flow_slice_window 0] + [lindex $::flow_slice_window 1]) / 2.0}]
utl::info FLW 977 [format "Slice clock pins %.1f to %.1f ps below the slice pin, centre %.1f ps." \
  {*}$::flow_slice_window $::flow_slice_tree]

# Trunk wire model
# The trunk's nets keep their rule's double spacing (clock.tcl), which the
# tree builder's M4/M5 model does not know. On route 12's route stage
# (5_eco.spef, SS) the port net and the nine trunk nets ran 1,035 um, on M4
# and M5 for 99% of it, at 20.1 ohm/um and 0.127 fF/um, against 19.8 and
# 0.181 in the model: the slice clock pins came 45.1 ps earlier than
# estimated at the tree stage and the top's registers 24.2 ps, so the
# balance left the top's registers 50.1 ps after the slices' centre. The
# slice clock pins, and the trunk's part of the top's registers up to the
# branch root, are timed on FLOW_CLOCK_TRUNK_RC (resistance in kohm/um,
# capacitance in fF/um); the branch below the root on the tree builder's
# model. On route 12's tree this predicts the extracted difference of the
# two within 6.3 ps (top 513.0 against slices 469.2 ps estimated, 504.9
# against 454.8 ps extracted, late arrivals).
lassign $::env(FLOW_CLOCK_TRUNK_RC) ::flow_trunk_r ::flow_trunk_c
proc trunk_estimate {} {
  set_wire_rc -clock -resistance $::flow_trunk_r -capacitance $::flow_trunk_c
  estimate_parasitics -placement
}
proc tree_estimate {} {
  set_wire_rc -clock {*}$::flow_clock_wire
  estimate_parasitics -placement
}

# Mean arrival at the top's registers, slow, on the tree builder's model
proc tree_mean {} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  dict for {pin corners} $pins {
    set sum [expr {$sum + ([dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0])}]
  }
  return [expr {$sum / [dict size $pins]}]
}

# The top's registers' mean and the slices' centre, slow, each part on its
# own wire model; the tree builder's model is left in place
proc balance_times {} {
  set block [ord::get_db_block]
  set root [get_pins flow_register_root/A]
  trunk_estimate
  set pin_sum 0.0
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rbu_slice"} {
      set pin_sum [expr {$pin_sum + [slow_time [get_pins [$inst getName]/clk]]}]
      incr slices
    }
  }
  set trunk_root [slow_time $root]
  tree_estimate
  set top [expr {[tree_mean] - ([slow_time $root] - $trunk_root)}]
  return [list $top [expr {$pin_sum / $slices + $::flow_slice_tree * 1e-12}]]
}

# One buffer ahead of an input pin, at its cell
proc delay_input {iterm name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  set location [[$iterm getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

# Buffers ahead of the branch root while the top's registers are early.
# The step starts at one buffer's delay, so that a difference below half of
# it adds none.
set root [$block findInst flow_register_root]
set step 30e-12
for {set count 0} {$count < 40} {incr count} {
  lassign [balance_times] mean target
  set short [expr {$target - $mean}]
  utl::info FLW 917 [format "Top registers at %.1f ps, slice registers at %.1f ps, %d delay buffers at the top." \
    [expr {$mean * 1e12}] [expr {$target * 1e12}] $count]
  if {$short <= $step / 2.0} {
    break
  }
  delay_input [$root findITerm A] flow_register_delay_$count
  global_connect
  lassign [balance_times] mean target
  set step [expr {$short - ($target - $mean)}]
}

# Buffers ahead of every slice gate while the top's registers are late.
# This trades insertion delay for balance: the ports' budgets count from
# one mean arrival at both levels.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend gates $inst
      }
    }
  }
}
# A buffer ahead of a gate's clock pin drives only that pin, so the first
# step is taken as half of the root's.
set step 15e-12
for {set count 0} {$count < 20} {incr count} {
  lassign [balance_times] mean target
  set late [expr {$mean - $target}]
  utl::info FLW 922 [format "Top registers %.1f ps after the slice registers, %d delay buffers at each slice gate." \
    [expr {$late * 1e12}] $count]
  if {$late <= $step / 2.0} {
    break
  }
  foreach gate $gates {
    delay_input [$gate findITerm CLK] flow_slice_delay_[lsearch $gates $gate]_$count
  }
  global_connect
  lassign [balance_times] mean target
  set step [expr {$late - ($mean - $target)}]
}

# Early register groups
# A cloned gate or group buffer with one register gets no tree below it,
# so that register comes two tree levels ahead of the others. On route 9's
# tree 21 registers sat 27 to 61 ps before the top's mean (pulse_seen[5]
# at 444.2 against 502.3 ps), 10 of them port registers. A delay buffer
# goes ahead of such a gate or buffer, one a round, while its registers
# are early by more than half a buffer.
proc register_group {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {[string match flow_register_group_* [$inst getName]]} {
      return [$inst findITerm A]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set padded 0
for {set round 0} {$round < 4} {incr round} {
  set groups [dict create]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    set sum [expr {$sum + $time}]
    incr count
    set input [register_group $pin]
    if {$input ne ""} {
      dict lappend groups $input $time
    }
  }
  set mean [expr {$sum / $count}]
  set added 0
  dict for {input times} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean - $group_mean > 15e-12} {
      delay_input $input flow_group_delay_$padded
      incr padded
      incr added
    }
  }
  utl::info FLW 978 [format "Top registers at %.1f ps, %d early register groups delayed by one buffer." \
    [expr {$mean * 1e12}] $added]
  if {$added == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}
detailed_placement
