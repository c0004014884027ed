# ============================================================================
# clock.tcl - rbu_top register branch before the tree
# ============================================================================

source $::env(PROJECT)/flow/lib/clock_tree.tcl

# Clock wire model
# The top's tree nets are routed on M4 to M7 (global_route.tcl), mostly on
# M4 and M5. On route 9, with every layer open to them, the trunk went on
# M2 and M3 for 99% of its length and the branch's inner nets for 77%, at
# 36 to 46 ohm/um against the 19 ohm/um of the M5 model, and the top's
# registers came 29 to 141 ps later extracted than estimated. Leaf nets,
# which reach register clock pins, keep every layer and the signal wire
# estimate.
set ::flow_clock_wire {-layers {M4 M5}}
set_wire_rc -clock {*}$::flow_clock_wire

# The slices' registers sit a slice tree below their clock pins, and the
# top's own registers must be clocked at their mean arrival. The slice
# gates stay on clk, and everything else moves to a branch behind one
# buffer, which is delayed once both trees are built.
set block [ord::get_db_block]
set db [ord::get_db]
set clock [[$block findBTerm clk] getNet]
set branch [odb::dbNet_create $block flow_register_clock]
set moved 0
set sum_x 0
set sum_y 0
foreach iterm [$clock getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set slice_gate 0
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set slice_gate 1
      }
    }
  }
  if {$slice_gate} {
    continue
  }
  $iterm disconnect
  $iterm connect $branch
  incr moved
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] flow_register_root]
[$root findITerm A] connect $clock
[$root findITerm Y] connect $branch
$root setLocation [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]
$root setPlacementStatus PLACED
global_connect
detailed_placement
utl::info FLW 916 "Moved $moved clock pins behind flow_register_root."

# Inferred clock gates are the smallest ICG, and at the top each drives a
# tree over the spine. ICGx4 takes about 100 ps off those branches, and the
# SLVT cell a further part of the gate's delay and enable setup time.
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx1_ASAP7_75t_(.*)$} $master]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    incr resized
  }
}

# A clock gate at the top drives up to 451 registers over as much as 440 um
# of the spine, and its own tree came to 190 ps deeper than the ungated
# registers' (L1 port register: 755 to 948 ps at the slow corner, record
# rbu_top_route_4). Each gate that drives more than flow_gate_sinks
# registers, or spans more than flow_gate_span, is cloned: its registers
# are cut in halves across the longer side of their box until each group is
# small enough, and each group gets a gate of its own at its centre, on the
# same clock, enable and test enable. The gates' clock pins then join the
# branch tree as sinks beside the ungated registers.
set ::flow_gate_sinks 32
set ::flow_gate_span  [expr {30 * [$block getDbUnitsPerMicron]}]

proc flow_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of {iterm x y} no larger than the limits, by halving the longer side
proc flow_gate_groups {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::flow_gate_sinks && $width <= $::flow_gate_span
      && $height <= $::flow_gate_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [flow_gate_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [flow_gate_groups [lrange $sorted $half end]]
}

set cloned 0
set gates_before 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  set slice_gate 0
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[[$load getInst] getMaster] isBlock]} {
      set slice_gate 1
    }
    lappend sinks [list $load {*}[flow_pin_xy $load]]
  }
  if {$slice_gate || [llength $sinks] < 2} {
    continue
  }
  incr gates_before
  set groups [flow_gate_groups $sinks]
  # The first group stays on the original gate
  foreach group [lrange $groups 1 end] {
    set name [$inst getName]_clone_$cloned
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }
  # The original gate moves to its remaining group's centre
  set group [lindex $groups 0]
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}
global_connect
detailed_placement
utl::info FLW 944 "Cloned $cloned clock gates from $gates_before gates of the top's registers."

# The ungated registers on the branch sat 82 to 96 ps ahead of the gated
# ones, which pass through a gate and its own small tree. They are grouped
# the same way, each group behind one buffer at its centre.
set sinks {}
foreach load [$branch getITerms] {
  if {[$load isInputSignal]
      && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
    lappend sinks [list $load {*}[flow_pin_xy $load]]
  }
}
set group_nets {}
foreach group [flow_gate_groups $sinks] {
  set name flow_register_group_[llength $group_nets]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] $name]
  [$buffer findITerm A] connect $branch
  set net [odb::dbNet_create $block ${name}_clk]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  lappend group_nets [$net getName]
}
global_connect
utl::info FLW 947 "Put [llength $sinks] ungated registers behind [llength $group_nets] group buffers."

# Enables of the cloned gates
# The clones share their gate's enable and test enable, so those nets now
# reach hundreds of gates along the spine, and the test enable reached 693 ps
# of slew at a gate (record rbu_top_route_5). Both are buffered again with
# the test nets freed from case analysis, as at placement.
source $::env(PROJECT)/flow/lib/test_free.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Slice clock trunk
# The tree builder balanced the eight slice gates against the register
# root as one flat list of sinks, and the slice clock pins came 297 to
# 421 ps after the clock port (record rbu_top_route_5). The trunk is laid
# by hand: a buffer where the port's wire first reaches the spine, a root at the
# middle of the spine, one buffer for each half and one for each column of
# two slices, each at the middle of what it drives. The channel below the
# spine has no rows, and without the port buffer the root's input slew was
# 212 ps and its output 12 ps later. The slice pins are evenly spaced, so every
# branch has the same length and the same cells.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set slice_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set box [$load getBBox]
      lappend slice_gates [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$load getInst]]
    }
  }
}
if {[llength $slice_gates] != 8} {
  utl::error FLW 948 "Found [llength $slice_gates] slice clock gates, expected 8."
}

# Slice gates at their pins. The gate's output slew at the pin reached
# 128 ps with the R-flavour ICGx2, which slowed the slice's own tree.
set spine_sum 0
set spine_low ""
foreach entry $slice_gates {
  lassign $entry gate x y slice
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  set slice_box [$slice getBBox]
  if {$y <= [$slice_box yMin]} {
    set gate_y [expr {[$slice_box yMin] - 2 * $gate_height}]
  } else {
    set gate_y [expr {[$slice_box yMax] + $gate_height}]
  }
  $gate setLocation [expr {$x - $gate_width / 2}] $gate_y
  $gate setPlacementStatus PLACED
  incr spine_sum $gate_y
  if {$spine_low eq "" || $gate_y < $spine_low} {
    set spine_low $gate_y
  }
}
set spine_y [expr {$spine_sum / 8}]

# Columns of two slices, west to east
set columns {}
foreach entry [lsort -integer -index 1 $slice_gates] {
  set x [lindex $entry 1]
  if {[llength $columns] && abs($x - [lindex $columns end 0]) < 5 * [$block getDbUnitsPerMicron]} {
    lset columns end 1 [concat [lindex $columns end 1] [list [lindex $entry 0]]]
  } else {
    lappend columns [list $x [list [lindex $entry 0]]]
  }
}
if {[llength $columns] != 4} {
  utl::error FLW 949 "Found [llength $columns] slice columns, expected 4."
}

proc flow_trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_net [flow_trunk_buffer clock_port_buffer $trunk_master $port_x $spine_low]
set middle_x [expr {([lindex $columns 0 0] + [lindex $columns 3 0]) / 2}]
set root_net [flow_trunk_buffer clock_trunk_root $trunk_master $middle_x $spine_y]
set trunk_nets [list [$clock getName] [$port_net getName] [$root_net getName]]
foreach iterm [$clock getITerms] {
  $iterm disconnect
}
[[$block findInst clock_port_buffer] findITerm A] connect $clock
[[$block findInst clock_trunk_root] findITerm A] connect $port_net
[$root findITerm A] connect $root_net

foreach side {0 1} {
  set pair [lrange $columns [expr {2 * $side}] [expr {2 * $side + 1}]]
  set half_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set half_net [flow_trunk_buffer clock_trunk_half_$side $trunk_master $half_x $spine_y]
  [[$block findInst clock_trunk_half_$side] findITerm A] connect $root_net
  lappend trunk_nets [$half_net getName]
  foreach column $pair {
    set index [lsearch $columns $column]
    set column_net [flow_trunk_buffer clock_trunk_column_$index $trunk_master [lindex $column 0] $spine_y]
    [[$block findInst clock_trunk_column_$index] findITerm A] connect $half_net
    lappend trunk_nets [$column_net getName]
    foreach gate [lindex $column 1] {
      [$gate findITerm CLK] connect $column_net
    }
  }
}

# Double width on M6 and M7 and double spacing on M4 to M7 for the trunk.
# The root's wires to the halves are 139 um long, and at single width their
# resistance gave 111 ps of slew at the half buffers on the M5 estimate.
# The deck bars an M4 width of an even multiple of the minimum (M4.W.3, 4
# markers on the trunk in top route 6), so M4 and M5 keep their width.
# The port's own net keeps its width, since at double width its wire met
# the M7 pin with 6 router violations in top route 6.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M4:M7 *2}
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net $net
}

# The port's net gets four times the spacing below M7. On the default rule
# it ran 100 um up the channel on M3 beside two register-port wires, whose
# 20 fF of coupling put the port buffer's input 66 ps later than in top
# route 6, with 246 ps of slew (release run).
create_ndr -name clock_port -spacing {M2:M6 *4}
assign_ndr -ndr clock_port -net [lindex $trunk_nets 0]
global_connect
detailed_placement
utl::info FLW 950 "Slice clock trunk on [llength $trunk_nets] nets, spine at [expr {$spine_y / double([$block getDbUnitsPerMicron])}] um."

# Trees for the two roots, the branch and every gated net but the slice
# gates', which each drive one slice pin beside them. The tree builder's
# latency balance is left out this way: it padded the top's registers to
# the slices' insertion delay and to each other with 85 delay buffers in a
# trial, and brought them to 630 to 730 ps at the slow corner.
set nets [list [$branch getName] [[[$block findBTerm clk_reg] getNet] getName] {*}$group_nets]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set slice_gate 0
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set slice_gate 1
    }
  }
  if {!$slice_gate} {
    lappend nets [$gated getName]
  }
}
detailed_placement
# The built trees get no rule of their own. With the tree builder's
# double spacing on each root net, global routing overflowed at the port
# FIFOs in the spine's east end and took about 6 minutes to drop the rule
# from one cloned gate's net at a time.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list BUFx12_ASAP7_75t_SL -clk_nets $nets]
utl::info FLW 919 "Resized $resized clock gates, tree builder on [llength $nets] clock nets."
