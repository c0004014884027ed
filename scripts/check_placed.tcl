# ============================================================================
# check_placed.tcl - constraints, macros and supplies of a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Constraints: nothing unmatched, no endpoint left out
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "sdc: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
foreach line [split [string trim $setup_text] "\n"] {
  if {[regexp {^\S} $line]} {
    fail "check_setup: $line"
  }
}

# Macros: fixed, inside the core, apart, upright or mirrored as planned
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set allowed [dict create fakeram_256x64 {R0 MY} rbu_slice {R0 MX}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni [dict get $allowed [$master getName]]} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net one grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

puts "check_placed: [llength $macros] macros, [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
if {[llength $failures]} {
  exit 1
}
