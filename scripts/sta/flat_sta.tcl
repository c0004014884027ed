# ============================================================================
# flat_sta.tcl - flat setup, hold and clock insertion, one corner
# ============================================================================

set design          $::env(DESIGN)
set mode            $::env(MODE)
set corner          $::env(CORNER)
set sdc             $::env(SDC)
set out             $::env(OUT)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit      $::env(SKEW_LIMIT)
set path_count      $::env(PATH_COUNT)

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# Output of a command, kept for counting and printed after it
proc capture {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $text
  }
  return -options $options $result
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

file mkdir $out
puts "design      $design, mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
foreach file [concat $::env(LIBERTY) $::env(NETLISTS) [list $sdc]] {
  if {![file isfile $file]} {
    fail "no such file: $file"
    exit 1
  }
}

set warnings 0
foreach file $::env(LIBERTY) {
  capture text {read_liberty $file}
  incr warnings [regexp -all -line {^Warning} $text]
}
puts "liberty     [llength $::env(LIBERTY)] files, $warnings warnings"

foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $design
puts "netlists    $::env(NETLISTS)"
puts "cells       [llength [get_cells -hierarchical *]] leaf and hierarchical"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The design's own SPEF is read before the blocks', so that every net that
# crosses a block port is joined into one network. Read the other way round,
# the top's part replaces the block's.
proc spef_nets {file} {
  return [exec grep -c {^\*D_NET} $file]
}

set spef_messages ""
set spef_missing 0
set spef_read 0
if {![file isfile $::env(SPEF)]} {
  fail "no parasitics at '$::env(SPEF)'"
  incr spef_missing
} else {
  capture text {read_spef $::env(SPEF)}
  append spef_messages $text
  set nets [spef_nets $::env(SPEF)]
  incr spef_read $nets
  puts "parasitics  $design: $::env(SPEF), $nets nets"
}

# BLOCK_SPEF holds pairs of a module name and its SPEF
foreach {module file} $::env(BLOCK_SPEF) {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {![llength $instances]} {
    fail "no instance of $module in $design for $file"
    continue
  }
  if {![file isfile $file]} {
    fail "no parasitics at '$file' for [llength $instances] instances of $module"
    incr spef_missing
    continue
  }
  foreach instance $instances {
    capture text {read_spef -path [get_full_name $instance] $file}
    append spef_messages $text
  }
  set nets [spef_nets $file]
  incr spef_read [expr {$nets * [llength $instances]}]
  puts "parasitics  $module: $file, $nets nets, read for [llength $instances] instances ([get_full_name [lindex $instances 0]] to [get_full_name [lindex $instances end]])"
}

# A name that the SPEF holds and the netlist does not shows as a warning
set messages [split [string trimright $spef_messages] "\n"]
if {[llength $messages] > 20} {
  set messages [linsert [lrange $messages 0 19] end "([llength $messages] lines in all)"]
}
if {[llength $messages]} {
  puts [join $messages "\n"]
}
set mismatches [regexp -all -line {^Warning} $spef_messages]
if {$mismatches} {
  fail "$mismatches warnings while reading parasitics, so names in a SPEF do not match the netlist"
}

# Drivers left without parasitics, less those whose net has no load (an
# unused input port, for example), which no SPEF holds
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      return -1
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  return [llength [sta::net_load_pins $net]]
}

capture text {report_parasitic_annotation -report_unannotated}
set kind ""
set drivers [dict create unannotated {} partial {} floating {}]
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set kind partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
    if {$spef_missing == 0 && [load_count $name] == 0} {
      dict lappend drivers floating $name
    } else {
      dict lappend drivers $kind $name
    }
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not understood: $line"
  }
}
if {$kind ne "partial"} {
  fail "annotation report not understood"
}
set unannotated [llength [dict get $drivers unannotated]]
set partial [llength [dict get $drivers partial]]
puts "annotation  $spef_read nets read, $unannotated drivers without parasitics, $partial partly annotated, [llength [dict get $drivers floating]] without a load"
set stream [open $out/unannotated.txt w]
dict for {kind names} $drivers {
  foreach name $names {
    puts $stream "$kind $name"
  }
}
close $stream
if {$unannotated || $partial} {
  fail "$unannotated unannotated and $partial partly annotated drivers, listed in $out/unannotated.txt"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SRAM has a typical view only. The slice's SDC derates it and the
# top's does not, because the top is signed off on the slice's abstract.
# It is set ahead of the SDC, whose mean arrival would otherwise be timed
# twice.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# With scan_en or test_mode held at 1, every clock gate's SE is constant 1,
# and OpenSTA then passes no rising edge from CLK to GCLK, which leaves the
# gated registers unclocked. The gates' SE pins get a case value of 0
# instead, so the clock passes on the unknown enable, with the same delay.
# They are set ahead of the SDC: its port budgets count from the mean
# arrival at the registers, and with the gated registers unclocked that
# mean was taken over the ungated ones alone. On top route 14 the shift
# mode's clk_reg inputs were so timed from u_reg_block/u_snap_ack_sync at
# 158.2 ps, against signoff's reference, u_reg_block/counts[130] at 235.0
# ps, and reg_wdata read -42.3 ps of hold at SS (record rbu_top_route_15).
set held_gates [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]
if {$mode eq "shift" && [llength $held_gates]} {
  set_case_analysis 0 $held_gates
  puts "gates       [llength $held_gates] clock gate enables set to 0 so that the clock passes"
}

# at_mean_arrival in the SDC measures the propagated tree only once it is
# told the tree is built
set ::clock_tree_built 1
capture text {read_sdc $sdc}
puts -nonewline $text
set unmatched [regexp -all -line {^Warning.*not found} $text]
if {$unmatched} {
  fail "$unmatched names in $sdc match nothing"
}
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  puts [format "clock       %-8s period %.2f ps" [get_name $clock] [sta::time_sta_ui [$clock period]]]
}

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  if {$worst > 1e20} {
    fail "$check: no constrained path"
    continue
  }
  puts [format "%-11s wns %s ps, tns %s ps, %d failing endpoints" $check \
    [ps $worst] [ps [sta::total_negative_slack_cmd $side]] $failing]
  if {$worst < 0} {
    fail "$check: worst slack [ps $worst] ps, $failing endpoints fail"
  }
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

puts ""
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------
# check_setup lists a synchronizer input that only set_max_delay bounds as
# unconstrained, so an endpoint counts only when no check times it.
set names {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
for {set index 0} {$index < [llength $names]} {incr index} {
  set name [lindex $names $index]
  set flags [lrepeat [llength $names] 0]
  lset flags $index 1
  set found [lindex [sta::check_timing_cmd {*}$flags] 0]
  if {![llength $found]} {
    continue
  }
  set objects [lrange $found 1 end]
  if {$name eq "unconstrained_endpoints"} {
    set bounded 0
    set open {}
    foreach object $objects {
      set pin [get_pins -quiet $object]
      if {![llength $pin]} {
        set pin [get_ports -quiet $object]
      }
      if {[llength $pin] && ([get_property $pin slack_max] < 1e20 || [get_property $pin slack_min] < 1e20)} {
        incr bounded
      } else {
        lappend open $object
      }
    }
    puts "check       $bounded endpoints bounded by set_max_delay alone"
    set objects $open
    if {![llength $objects]} {
      continue
    }
    set text "[llength $objects] unconstrained endpoints"
  } else {
    set text [string trimright [regsub {^Warning: } [lindex $found 0] ""] .]
  }
  set list $out/check_$name.txt
  set stream [open $list w]
  puts $stream [join $objects "\n"]
  close $stream
  if {$name in {no_input_delay no_output_delay}} {
    puts "note        $text: [lrange $objects 0 9]"
  } else {
    fail "$text, listed in $list (first: [lrange $objects 0 4])"
  }
}

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------
# Every register and SRAM here takes the rising edge. A sink's latency is
# its rising arrival less the source edge's time, early and late, for every
# clock that reaches it.
proc sink_latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side [dict get $found $clock $side] $time]
      }
    }
    $paths finish
  }
  return $found
}

set sinks [all_registers -clock_pins]
set stream [open $out/clock_pins.txt w]
puts $stream [format "%-10s %9s %9s  %s" clock early_ps late_ps pin]
set unreached {}
set latencies [dict create]
foreach pin $sinks {
  set found [sink_latencies $pin]
  if {![dict size $found]} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set macro [expr {[get_property [$pin instance] ref_name] eq "fakeram_256x64"}]
  dict for {clock times} $found {
    set early [sta::time_sta_ui [dict get $times min]]
    set late [sta::time_sta_ui [dict get $times max]]
    dict lappend latencies $clock [list $late $early [get_full_name $pin] $macro]
    puts $stream [format "%-10s %9.1f %9.1f  %s" $clock $early $late [get_full_name $pin]]
  }
}
close $stream

if {[llength $unreached]} {
  fail "[llength $unreached] of [llength $sinks] register and SRAM clock pins see no rising clock edge (first: [lrange $unreached 0 2])"
}

# Insertion is the latest late arrival, skew the spread of late arrivals
dict for {clock entries} $latencies {
  set entries [lsort -real -index 0 $entries]
  set lates [lmap entry $entries {lindex $entry 0}]
  set earlies [lmap entry $entries {lindex $entry 1}]
  set macros [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]]
  set least [lindex $entries 0]
  set most [lindex $entries end]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set skew [expr {[lindex $most 0] - [lindex $least 0]}]
  puts [format "latency     %-8s %d sinks (%d SRAMs), late min %.1f mean %.1f max %.1f ps, early min %.1f ps, skew %.1f ps" \
    $clock [llength $entries] $macros [lindex $least 0] $mean [lindex $most 0] [tcl::mathfunc::min {*}$earlies] $skew]
  puts "            latest   [lindex $most 2]"
  puts "            earliest [lindex $least 2]"
  if {[lindex $most 0] > $insertion_limit} {
    fail [format "%s insertion %.1f ps at %s, over %s" $clock [lindex $most 0] [lindex $most 2] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps, over %s" $clock $skew $skew_limit]
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$spef_missing} {
  fail "$spef_missing SPEF files missing, so these figures have no wire load"
}
if {[llength $failures]} {
  puts "flat sta $design $mode $corner: FAIL, [llength $failures] failures"
  exit 1
}
puts "flat sta $design $mode $corner: pass"
exit 0
