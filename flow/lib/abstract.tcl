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
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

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

# Mean register arrival below the clock pin, for the top's tree
set channel [open $out/$::env(DESIGN_NAME)_$corner.latency w]
puts $channel [format "%.2f" [mean_clock_arrival clk]]
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
