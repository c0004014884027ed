# ============================================================================
# eco_hold.tcl - hold buffers on the routed database
# ============================================================================
# Reads the database after the threshold-voltage swaps, times it on the
# extracted parasitics at every corner, and buffers only the endpoints that
# miss hold, without taking any path's setup slack below the setup margin.
# The new cells are placed around the locked ones and only their nets are
# routed again. With no hold miss the database is written through as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT)/flow/lib/extract.tcl
source $::env(PROJECT)/flow/lib/eco_clock.tcl
source $::env(PROJECT)/flow/lib/eco_route.tcl

# Rounds
# A route of every net moves the wires that the repair timed: the release
# run's top went from no hold miss on the estimate to -31.1 ps at FF on
# 147 endpoints. A second round (FLOW_ECO_HOLD_ROUNDS = 2) repairs the
# first round's database on its own extraction and routes only the
# changed nets. Extraction drops the router's patches from the database
# in memory, so each round is a session of its own.
set round [expr {[info exists ::env(FLOW_ECO_HOLD_ROUND)] ? $::env(FLOW_ECO_HOLD_ROUND) : 1}]
set rounds [expr {[info exists ::env(FLOW_ECO_HOLD_ROUNDS)] ? $::env(FLOW_ECO_HOLD_ROUNDS) : 1}]
if {$round > $rounds} {
  utl::info FLW 972 "Hold ECO round $round not asked for: 5_route.odb unchanged."
  exit
}
file delete -force [eco_reroute_request]
if {$round == 1} {
  read_db $::env(RESULTS_DIR)/5_4_eco_swap.odb
  set spef $::env(RESULTS_DIR)/5_eco.spef
} else {
  read_db $::env(RESULTS_DIR)/5_route.odb
  set spef $::env(RESULTS_DIR)/5_eco_hold.spef
}
set block [ord::get_db_block]

# The swaps keep every wire and pin shape, so the extraction of eco.tcl
# holds for this database. Each corner reads it on its own: with one read
# for all corners, fast-corner hold came out 6 ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# FLOW_ECO_HOLD_MODES: scripts that add other modes' hold checks, or a
# flat reference, to the func constraints, for this repair only
if {[info exists ::env(FLOW_ECO_HOLD_MODES)]} {
  foreach script $::env(FLOW_ECO_HOLD_MODES) {
    if {![file exists $script]} {
      utl::error FLW 1012 "FLOW_ECO_HOLD_MODES names $script, which does not exist."
    }
    source $script
    utl::info FLW 1013 "Hold ECO round $round: constraints of $script added."
  }
}

# Margins in the library's time unit (ps)
set hold_margin [expr {[info exists ::env(FLOW_ECO_HOLD_MARGIN)] ? $::env(FLOW_ECO_HOLD_MARGIN) : 0.0}]
set setup_margin [expr {[info exists ::env(FLOW_ECO_HOLD_SETUP_MARGIN)] ? $::env(FLOW_ECO_HOLD_SETUP_MARGIN) : 20.0}]

# Hold and setup at each corner, and the endpoints below the hold margin
proc eco_hold_figures {when margin} {
  set missing 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$path slack] < $margin * 1e-12} {
        dict set ends [get_full_name [$path pin]] 1
      }
    }
    utl::info FLW 960 [format "%s, %s: hold %.1f ps, %d endpoints below %.1f ps; setup %.1f ps." \
      $when $corner $hold [dict size $ends] $margin $setup]
    incr missing [dict size $ends]
  }
  return $missing
}

# Slew
# A net whose driver is already SLVT and still over the slew limit must be
# split. With FLOW_ECO_REPAIR_DESIGN set, such nets are buffered here on the
# extracted parasitics, ahead of the hold repair and inside its route, 20 ps
# inside the library's limit of 320 ps as in the swap pass.
set repair_design [expr {[info exists ::env(FLOW_ECO_REPAIR_DESIGN)] && $::env(FLOW_ECO_REPAIR_DESIGN)}]
set slew_misses 0
if {$repair_design && $round == 1} {
  set_max_transition 300 [current_design]
  set slew_misses [sta::max_slew_violation_count]
  utl::info FLW 969 "Before hold ECO: $slew_misses pins over 300 ps of slew."
}

# Slew sizing
# A driver of a net over the slew limit moves to the next larger drive of
# its own cell family and threshold voltage. Nets driven by a port are
# left, since only the placement of their input buffer can shorten them.
#
# A pin whose own limit lies below the design's, a slice input at 100 ps
# in the slice's view, is taken FLOW_ECO_SLEW_PIN_MARGIN ps inside that
# limit: the design's margin lowers the design's limit alone. On route 15
# signoff read u_slice_7/desc_data[173] at 100.1 ps at SS, on a net that
# the ECO had left, with 19 more slice inputs between 90 and 100 ps
# (record rbu_top_route_16). Those pins are read from the worst
# FLOW_ECO_SLEW_PIN_COUNT slacks of the slew report.
proc eco_slew_pins {} {
  set margin $::eco_slew_pin_margin
  sta::redirect_string_begin
  if {$margin > 0} {
    report_check_types -max_slew -max_count $::eco_slew_pin_count
  } else {
    report_check_types -max_slew -violators
  }
  set text [sta::redirect_string_end]
  set pins {}
  set listed 0
  set last ""
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
      continue
    }
    incr listed
    set last $slack
    if {$slack < 0 || ($margin > 0 && $limit < $::eco_slew_design_limit - 0.01 && $slack < $margin)} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    utl::error FLW 982 "Slew sizing: the slew report lists no pin the parser reads, against [sta::max_slew_violation_count] violations."
  }
  if {$margin > 0 && $listed == $::eco_slew_pin_count && $last < $margin} {
    utl::error FLW 1037 "Slew pins: the $listed worst slacks end at $last ps, inside the pin margin of $margin ps; raise FLOW_ECO_SLEW_PIN_COUNT."
  }
  return $pins
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Masters by family and threshold voltage, smallest first
proc eco_families {} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.+)x([0-9][0-9a-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> base drive suffix]
          && ![eco_dont_use $name]} {
        dict lappend families $base$suffix [list [$master getWidth] $name]
      }
    }
  }
  dict for {key members} $families {
    dict set families $key [lsort -integer -index 0 $members]
  }
  return $families
}

proc eco_slew_sizing {passes} {
  set families [eco_families]
  set sized 0
  set skipped [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers [dict create]
    foreach name [eco_slew_pins] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        utl::error FLW 983 "Slew sizing: pin $name of the slew report not found."
      }
      if {[$pin is_driver]} {
        set driver $pin
      } else {
        set net [$pin net]
        set driver [lindex [sta::net_driver_pins $net] 0]
      }
      if {$driver eq "" || [$driver is_top_level_port]} {
        dict set skipped $name 1
        continue
      }
      set inst [$driver instance]
      dict set drivers [get_full_name $inst] $inst
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set moved 0
    dict for {name inst} $drivers {
      set cell [get_property $inst ref_name]
      if {![regexp {^(.+)x([0-9][0-9a-z]*)(_ASAP7_75t_[A-Z]+)$} $cell -> base drive suffix]
          || ![dict exists $families $base$suffix]} {
        continue
      }
      set width [[[ord::get_db] findMaster $cell] getWidth]
      foreach member [dict get $families $base$suffix] {
        lassign $member larger bigger
        if {$larger > $width && [replace_cell $inst $bigger]} {
          incr moved
          break
        }
      }
    }
    incr sized $moved
    utl::info FLW 984 "Slew sizing pass $pass: [dict size $drivers] drivers, $moved sized up."
    if {$moved == 0} {
      break
    }
  }
  if {[dict size $skipped] > 0} {
    utl::info FLW 985 "Slew sizing left [dict size $skipped] pins on nets driven by a port: [join [lsort [dict keys $skipped]] {, }]."
  }
  return $sized
}

# Slew buffering
# A net still over the limit after its driver's sizing is split by
# repeaters, on that net alone, at most FLOW_ECO_SLEW_BUFFER_LENGTH um of
# wire apart; every other net is held. The placement's repair buffers nets
# on the estimate of their length, and the router took some far longer:
# on top route 13's final database the 56 pins over the limit lay on 18
# nets of 194 to 303 um of wire and 38 to 259 vias for 126 to 180 um
# between their pins, driven by BUFx12 to BUFx24 and by the test enable
# of the cloned clock gates. A trial of this repair at 60 um on that
# database put 33 repeaters on the 18 nets and left 5 pins over on the
# estimate (record rbu_top_route_14). Nets driven by a port are left, as
# in the sizing. Unset or 0: no buffering.
proc eco_slew_buffering {length} {
  set block [ord::get_db_block]
  set targets [dict create]
  foreach name [eco_slew_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      utl::error FLW 1014 "Slew buffering: pin $name of the slew report not found."
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq "" || [$driver is_top_level_port]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    dict set targets [$db_net getName] $db_net
  }
  if {[dict size $targets] == 0} {
    return 0
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $targets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [llength [$block getInsts]]
  repair_design -max_wire_length $length -slew_margin 10 -cap_margin 10
  foreach net $held {
    $net setDoNotTouch 0
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  utl::info FLW 1011 "Slew buffering: [dict size $targets] nets over the slew limit, $added repeaters at most $length um apart."
  return $added
}
# Slew clusters
# A net over the limit with more loads than FLOW_ECO_SLEW_CLUSTER_SIZE has
# its loads split by place into groups of at most that many, each driven
# by its own FLOW_ECO_SLEW_CLUSTER_CELL at the middle of its loads; the
# net's driver then drives only those buffers. Repeaters along the net do
# not shorten the wire to each load: in route 14 the cloned gates' test
# enable kept 37 gates and a buffer on one BUFx24 after the repeaters, and
# the router took it on 247 um of wire, 178 um of them on M3, for 85 um
# between its pins (575.1 ps at SS against 320 ps; record
# rbu_top_route_15). A net driven by an input port gets one such buffer at
# the port's pin: route 14's l1_rsp_data[335] and [406] ran 210 to 245 um
# from the pin to their first cell and read 369 and 377 ps at SS; the
# repeaters that follow can then split the buffer's long net, which they
# leave alone while a port drives it. Any other net whose driver has less
# than FLOW_ECO_SLEW_CLUSTER_SLACK ps of setup slack is left to the
# repeaters, since the buffer adds a stage to its paths. Unset or 0: no
# clusters.
proc eco_slew_clusters {size cell} {
  set block [ord::get_db_block]
  set targets [dict create]
  foreach name [eco_slew_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      utl::error FLW 1026 "Slew clusters: pin $name of the slew report not found."
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq ""} {
      continue
    }
    set slack [get_property $driver slack_max]
    if {![$driver is_top_level_port] && $slack ne "" && $slack ne "INF"
        && $slack < $::eco_slew_cluster_slack} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set targets [$db_net getName] $db_net
  }
  set master [[ord::get_db] findMaster $cell]
  set nets 0
  set added 0
  dict for {name net} $targets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 1 || ([llength $ports] == 0 && [llength $loads] <= $size)
        || ([llength $ports] == 1 && [[lindex $ports 0] getIoType] ne "INPUT")} {
      continue
    }
    incr nets
    if {[llength $ports] == 1} {
      # A port's net: one buffer at the port's pin takes every load
      set groups [list $loads]
      set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
      set places [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } else {
      set groups [eco_clock_groups $loads $size]
      set places [lmap group $groups {eco_clock_centre $group}]
    }
    utl::info FLW 1031 "Slew clusters: net $name, [llength $loads] loads in [llength $groups] groups."
    foreach group $groups place $places {
      # An instance and a net may not share a name: the netlist puts both
      # in one scope, and signoff then found no parasitics for the net
      set index [llength [$block getInsts]]
      while {[$block findInst "slew_cluster_$index"] ne "NULL" || [$block findNet "slew_cluster_net_$index"] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master "slew_cluster_$index"]
      set output [odb::dbNet_create $block "slew_cluster_net_$index"]
      if {$buffer eq "NULL" || $output eq "NULL"} {
        utl::error FLW 1027 "Slew clusters: buffer slew_cluster_$index on net $name could not be made."
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      lassign $place x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 1028 "Slew clusters: $nets nets over the slew limit with more than $size loads or on a port, $added buffers."
  return $added
}
set slew_cluster_size [expr {[info exists ::env(FLOW_ECO_SLEW_CLUSTER_SIZE)] ? $::env(FLOW_ECO_SLEW_CLUSTER_SIZE) : 0}]
if {![string is integer -strict $slew_cluster_size] || $slew_cluster_size < 0} {
  utl::error FLW 1024 "FLOW_ECO_SLEW_CLUSTER_SIZE is '$slew_cluster_size', not a count of loads."
}
set ::eco_slew_cluster_slack [expr {[info exists ::env(FLOW_ECO_SLEW_CLUSTER_SLACK)] ? $::env(FLOW_ECO_SLEW_CLUSTER_SLACK) : 100.0}]
if {![string is double -strict $::eco_slew_cluster_slack]} {
  utl::error FLW 1032 "FLOW_ECO_SLEW_CLUSTER_SLACK is '$::eco_slew_cluster_slack', not a slack in ps."
}
if {$slew_cluster_size > 0} {
  set slew_cluster_cell [expr {[info exists ::env(FLOW_ECO_SLEW_CLUSTER_CELL)] ? $::env(FLOW_ECO_SLEW_CLUSTER_CELL) : ""}]
  if {[[ord::get_db] findMaster $slew_cluster_cell] eq "NULL"} {
    utl::error FLW 1025 "FLOW_ECO_SLEW_CLUSTER_CELL is '$slew_cluster_cell', not a cell of the kit's libraries."
  }
}
set slew_buffer_length [expr {[info exists ::env(FLOW_ECO_SLEW_BUFFER_LENGTH)] ? $::env(FLOW_ECO_SLEW_BUFFER_LENGTH) : 0}]
if {![string is double -strict $slew_buffer_length] || $slew_buffer_length < 0} {
  utl::error FLW 1015 "FLOW_ECO_SLEW_BUFFER_LENGTH is '$slew_buffer_length', not a length in um."
}

# Setup sizing
# The route stage repairs setup on global routing's estimate, which is up
# to 60 ps off the extraction on the top's long nets (record
# rbu_top_clock_3). In top route 9 the crossbar's nets into slice 7 missed
# by 55.4 ps at SS after the threshold swaps, on a BUFx2 driving 45 fF.
# FLOW_ECO_SETUP_MOVES names the resizer's moves that repair setup here on
# the extracted parasitics, ahead of the hold repair and inside its route.
# Only moves that keep each net's pins may be named (sizeup, sizedown,
# vt_swap): every net of a cell whose master changed is routed again, and
# a move that rewires pins, adds or removes a cell would leave wires on
# the wrong net. Empty: no setup repair.
set setup_moves [expr {[info exists ::env(FLOW_ECO_SETUP_MOVES)] ? $::env(FLOW_ECO_SETUP_MOVES) : ""}]
foreach move [split $setup_moves ,] {
  if {$move ni {sizeup sizedown vt_swap}} {
    utl::error FLW 973 "FLOW_ECO_SETUP_MOVES names '$move': only sizeup, sizedown and vt_swap keep each net's pins."
  }
}
set eco_setup_margin [expr {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] ? $::env(FLOW_ECO_SETUP_MARGIN) : 0.0}]
set setup_misses 0
if {$setup_moves ne ""} {
  set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$worst_setup < $eco_setup_margin} {
    set setup_misses 1
  }
  utl::info FLW 974 [format "Before setup sizing round %d: worst setup %.1f ps, margin %.1f ps." \
    $round $worst_setup $eco_setup_margin]
}

set slew_sizing [expr {[info exists ::env(FLOW_ECO_SLEW_SIZING)] && $::env(FLOW_ECO_SLEW_SIZING)}]

# The slew steps work FLOW_ECO_SLEW_MARGIN inside the library's limit of
# 320 ps, as the threshold-voltage pass does: on route 14's final database
# signoff found 13 pins at SS 0.1 to 9.1 ps over the limit on nets that
# this repair had left under it (record rbu_top_route_15)
set slew_margin 0.0
if {$slew_sizing || $slew_cluster_size > 0 || $slew_buffer_length > 0} {
  set slew_margin [expr {[info exists ::env(FLOW_ECO_SLEW_MARGIN)] ? $::env(FLOW_ECO_SLEW_MARGIN) : 20.0}]
  if {![string is double -strict $slew_margin] || $slew_margin < 0} {
    utl::error FLW 1033 "FLOW_ECO_SLEW_MARGIN is '$slew_margin', not a margin in ps."
  }
  set_max_transition [expr {320.0 - $slew_margin}] [current_design]
}
set ::eco_slew_design_limit [expr {320.0 - $slew_margin}]
set ::eco_slew_pin_margin [expr {[info exists ::env(FLOW_ECO_SLEW_PIN_MARGIN)] ? $::env(FLOW_ECO_SLEW_PIN_MARGIN) : 0.0}]
if {![string is double -strict $::eco_slew_pin_margin] || $::eco_slew_pin_margin < 0} {
  utl::error FLW 1038 "FLOW_ECO_SLEW_PIN_MARGIN is '$::eco_slew_pin_margin', not a margin in ps."
}
set ::eco_slew_pin_count [expr {[info exists ::env(FLOW_ECO_SLEW_PIN_COUNT)] ? $::env(FLOW_ECO_SLEW_PIN_COUNT) : 2000}]
if {![string is integer -strict $::eco_slew_pin_count] || $::eco_slew_pin_count < 1} {
  utl::error FLW 1039 "FLOW_ECO_SLEW_PIN_COUNT is '$::eco_slew_pin_count', not a count of pins."
}
proc eco_slew_count {} {
  return [llength [eco_slew_pins]]
}
if {$slew_sizing} {
  set slew_misses [eco_slew_count]
  utl::info FLW 980 "Before slew sizing round $round: $slew_misses pins over the slew limit."
}

# Late clock gates (flow/lib/eco_clock.tcl), in the first round only
set late_gates {}
if {$round == 1 && [info exists ::env(FLOW_ECO_CLOCK_WINDOW)]} {
  if {![info exists ::env(FLOW_ECO_CLOCK_GATE_CELL)]} {
    utl::error FLW 1016 "FLOW_ECO_CLOCK_WINDOW is set without FLOW_ECO_CLOCK_GATE_CELL."
  }
  set latest_bound [expr {[info exists ::env(FLOW_ECO_CLOCK_LATEST)] ? $::env(FLOW_ECO_CLOCK_LATEST) : ""}]
  if {$latest_bound ne "" && (![string is double -strict $latest_bound] || $latest_bound <= 0)} {
    utl::error FLW 1046 "FLOW_ECO_CLOCK_LATEST is '$latest_bound', not an arrival in ps."
  }
  set late_gates [eco_clock_late_gates clk $::env(FLOW_ECO_CLOCK_WINDOW) $latest_bound]
}
set clock_gate_fanout [expr {[info exists ::env(FLOW_ECO_CLOCK_GATE_FANOUT)] ? $::env(FLOW_ECO_CLOCK_GATE_FANOUT) : 0}]
if {![string is integer -strict $clock_gate_fanout] || $clock_gate_fanout < 0} {
  utl::error FLW 1030 "FLOW_ECO_CLOCK_GATE_FANOUT is '$clock_gate_fanout', not a count of registers."
}

if {[eco_hold_figures "Before hold ECO round $round" $hold_margin] == 0 && $slew_misses == 0 && $setup_misses == 0
    && [llength $late_gates] == 0} {
  if {$round == 1} {
    utl::info FLW 961 "No endpoint misses hold: 5_route.odb is 5_4_eco_swap.odb unchanged."
    file copy -force $::env(RESULTS_DIR)/5_4_eco_swap.odb $::env(RESULTS_DIR)/5_route.odb
  } else {
    utl::info FLW 961 "No endpoint misses hold: 5_route.odb unchanged."
  }
  exit
}

# Cells before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold repair
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
set flat_gates [eco_clock_flatten $late_gates [expr {[llength $late_gates] ? $::env(FLOW_ECO_CLOCK_GATE_CELL) : ""}] \
                  $clock_gate_fanout]
if {$repair_design && $round == 1} {
  repair_design -cap_margin 10
}
if {$setup_misses} {
  repair_timing -setup -sequence $setup_moves -setup_margin $eco_setup_margin \
    -repair_tns 100 -verbose
  utl::info FLW 975 [format "After setup sizing round %d: worst setup %.1f ps on the estimate of the changed nets." \
    $round [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
if {$slew_sizing && $slew_misses > 0} {
  eco_slew_sizing 3
  utl::info FLW 981 "After slew sizing round $round: [eco_slew_count] pins over the slew limit on the estimate."
}
if {$slew_cluster_size > 0 && [eco_slew_count] > 0} {
  eco_slew_clusters $slew_cluster_size $slew_cluster_cell
  utl::info FLW 1029 "After slew clusters round $round: [eco_slew_count] pins over the slew limit on the estimate."
}
if {$slew_buffer_length > 0 && [eco_slew_count] > 0} {
  eco_slew_buffering $slew_buffer_length
  utl::info FLW 1017 "After slew buffering round $round: [eco_slew_count] pins over the slew limit on the estimate."
}
# FLOW_ECO_HOLD_PORT_NETS = hold keeps the nets on the block's ports out of
# the hold repair. The repair tries moves on a net and undoes those that do
# not help, and an undone net is estimated again; on a port net that
# estimate came out at twice the extracted load (scan_in[37]: 17.3 against
# 7.8 fF), which slowed the port's driving cell so that its endpoint read
# as repaired with no cell changed. On top route 12's second round
# u_lanes/u_port_fifo_1/store[0][866]/SI so stayed at -11.5 ps at FF;
# with the port nets held, the same repair put two buffers on its path, to
# +12.0 ps on the same estimate. "free": the port nets may be repaired.
set port_nets [expr {[info exists ::env(FLOW_ECO_HOLD_PORT_NETS)] ? $::env(FLOW_ECO_HOLD_PORT_NETS) : "free"}]
if {$port_nets ni {hold free}} {
  utl::error FLW 998 "FLOW_ECO_HOLD_PORT_NETS is '$port_nets', not hold or free."
}
set held_ports {}
if {$port_nets eq "hold"} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_ports $net
    }
  }
  if {[llength $held_ports] == 0} {
    utl::error FLW 999 "FLOW_ECO_HOLD_PORT_NETS is hold, but no port net was found to hold."
  }
  utl::info FLW 979 "Hold repair round $round: [llength $held_ports] port nets held."
}

# Reaching the cap on new buffers stops the session (RSZ-0060). The top
# misses hold on 6,814 endpoints in route 5, about an eighth of its cells,
# so the cap is raised from 20% to 40% of the instances.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent 40 -verbose
foreach net $held_ports {
  $net setDoNotTouch 0
}

# New and resized cells
set changed [dict create]
set added 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    dict incr kinds [[$inst getMaster] getName]
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
foreach gate $flat_gates {
  dict set changed [$gate getName] $gate
}
utl::info FLW 962 [format "Hold ECO round %d: %d cells inserted (%s), %d cells resized." \
  $round $added [join [lsort -stride 2 -index 0 $kinds] " "] [expr {[dict size $changed] - $added}]]

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Nets whose pins changed lose their wires and get new guides
set nets [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "Hold ECO: [dict size $nets] nets to route again."

# The router has no room left in a few gcells of a routed block (one
# overflow on M3 for 173 buffers in rbu_slice), so the new guides may
# overflow and detailed routing finds the way around
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

# Read back from the database, the pin vias of the clock nets broke their
# non-default rule (double spacing) against the rails, 306 times in
# rbu_slice, and the router did not clear them in three passes. The rule
# is taken off for a route of the changed nets only, and the wires already
# routed keep their spacing. A route of every net keeps the rules, as the
# route stage does.
set stripped_rules [dict create]
proc eco_strip_rules {} {
  global stripped_rules
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set stripped_rules [$net getName] [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
}
proc eco_restore_rules {} {
  global stripped_rules
  dict for {name entry} $stripped_rules {
    [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
  }
}

# FLOW_ECO_HOLD_REROUTE: "nets" routes only the nets whose pins changed;
# "all" routes every net again from its guide. On the top the route of the
# changed nets stopped on a pin without an access point (DRT-1231) on a
# net that the ECO had not touched, four times in four tries on copies of
# routes 5 and 6, each time on a flop's scan pin, and it
# found another such pin each time the net was routed again.
set reroute [expr {[info exists ::env(FLOW_ECO_HOLD_REROUTE)] ? $::env(FLOW_ECO_HOLD_REROUTE) : "nets"}]
if {$reroute ni {nets all}} {
  utl::error FLW 967 "FLOW_ECO_HOLD_REROUTE is '$reroute', not nets or all."
}
if {$round > 1} {
  set reroute nets
}
if {$reroute eq "all"} {
  utl::info FLW 968 "Hold ECO: every net routed again ([eco_destroy_all_wires] wires removed)."
} else {
  eco_strip_rules
}

# Detailed route, with the route stage's settings
source_step_tcl PRE DETAIL_ROUTE
set arguments [eco_route_arguments 5_eco_hold_drc.rpt]

# On a routed block the router can stop on a pin that it finds no access
# point for (DRT-1231). FLOW_ECO_HOLD_FALLBACK says what a route of the
# changed nets then does: "all" routes every net from its guide, with the
# non-default rules back on; "keep" abandons a second or later round and
# leaves the database of the round before it, which is already written.
# The route of every net runs in a session of its own
# (flow/lib/eco_reroute.tcl): this round writes its database with the
# rules back on and leaves a request for it. In route 16's second round
# the same route, run in this session after the route of the changed
# nets, ended with exactly that route's 1,218 violations, where route
# 14's, run in a session of its own, had ended with none.
# In routes 10 and 11 the second round's route of every net moved the wires
# that its repair had timed and did not converge (record rbu_top_route_11).
set fallback [expr {[info exists ::env(FLOW_ECO_HOLD_FALLBACK)] ? $::env(FLOW_ECO_HOLD_FALLBACK) : "all"}]
if {$fallback ni {all keep}} {
  utl::error FLW 990 "FLOW_ECO_HOLD_FALLBACK is '$fallback', not all or keep."
}
# FLOW_ECO_HOLD_ACCESS_RETRIES: before that, the net on the pin without an
# access point loses its wire and the route of the changed nets runs again,
# up to this many times, each time on a new pin. Such a net was not touched
# by the ECO; routed again from its guide, the router finds the pin's
# access anew. 0: no retry.
set access_retries [expr {[info exists ::env(FLOW_ECO_HOLD_ACCESS_RETRIES)] ? $::env(FLOW_ECO_HOLD_ACCESS_RETRIES) : 0}]
if {![string is integer -strict $access_retries] || $access_retries < 0} {
  utl::error FLW 994 "FLOW_ECO_HOLD_ACCESS_RETRIES is '$access_retries', not a count."
}

# The net on a pin as the router names it: instance path and terminal,
# with the netlist's escapes or without them
proc eco_access_net {pin} {
  set block [ord::get_db_block]
  foreach name [list $pin [string map {\\ {}} $pin]] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 995 "No access point at $pin: the pin is not in the database."
}

proc eco_request_reroute {reason} {
  global reroute
  set reroute later
  eco_restore_rules
  utl::warn FLW 965 "$reason: every net is to be routed again in a session of its own (flow/lib/eco_reroute.tcl)."
}

proc eco_detailed_route {arguments} {
  global reroute fallback round access_retries
  set tried [dict create]
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$reroute eq "all" || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    if {[dict size $tried] >= $access_retries || [dict exists $tried $pin]} {
      break
    }
    dict set tried $pin 1
    set net [eco_access_net $pin]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      break
    }
    odb::dbWire_destroy [$net getWire]
    utl::warn FLW 996 "No access point at $pin: net [$net getName] loses its wire and the changed nets are routed again (try [dict size $tried] of $access_retries)."
  }
  if {$fallback eq "keep" && $round > 1} {
    utl::warn FLW 991 "No access point at $pin: hold ECO round $round abandoned, the database of round [expr {$round - 1}] stands."
    exit
  }
  eco_request_reroute "No access point at $pin"
}
eco_detailed_route $arguments

# Antennas of the rerouted nets
set rounds 0
while {$reroute ne "later" && [check_antennas] > 0 && $rounds < 5} {
  repair_antennas
  eco_detailed_route $arguments
  incr rounds
}
# A route of the changed nets that ends with violations takes the same
# fallback. In route 14's second round the route after a DRT-1231 retry
# stayed at 324 violations (191 shorts) for its last passes, and the
# round wrote that database; the first round's route of every net had
# ended with none.
if {$reroute eq "nets"} {
  set violations [eco_report_violations 5_eco_hold_drc.rpt]
  if {$violations > 0} {
    if {$fallback eq "keep" && $round > 1} {
      utl::warn FLW 1018 "Hold ECO round $round: the route of the changed nets left $violations violations; the round is abandoned and the database of round [expr {$round - 1}] stands."
      exit
    }
    eco_request_reroute "Hold ECO round $round: the route of the changed nets left $violations violations"
  }
}
# The rules taken off for the route of the changed nets go back on: the
# second rounds of routes 13 and 14 wrote databases in which none of the
# nine trunk and port nets kept its rule
eco_restore_rules
source_step_tcl POST DETAIL_ROUTE
if {$reroute ne "later"} {
  set violations [eco_report_violations 5_eco_hold_drc.rpt]
  if {$violations > 0} {
    utl::warn FLW 966 "Hold ECO route left $violations violations (5_eco_hold_drc.rpt)."
  }
  if {![design_is_routed]} {
    utl::error FLW 964 "Hold ECO left unrouted nets."
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
if {$reroute eq "later"} {
  set channel [open [eco_reroute_request] w]
  puts $channel "round $round"
  close $channel
  utl::info FLW 1047 "Hold ECO round $round: database written for the route of every net."
  exit
}

# Figures on the new wires. The database is written before extraction.
eco_extract $::env(RESULTS_DIR)/5_eco_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_hold.spef
}
eco_hold_figures "After hold ECO round $round" $hold_margin
if {$repair_design} {
  utl::info FLW 969 "After hold ECO: [sta::max_slew_violation_count] pins over 300 ps of slew."
}
