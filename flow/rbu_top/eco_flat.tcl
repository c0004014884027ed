# ============================================================================
# eco_flat.tcl - rbu_top: inputs timed from the flat reference in the ECO
# ============================================================================
# Sourced by eco_hold.tcl after the func constraints (FLOW_ECO_HOLD_MODES).
# The top's SDC counts its input budgets from the mean clock arrival at the
# top's own registers. make flat-sta counts them from the mean over the
# registers of both levels, which the slices' registers set and which lies
# later. On route 15 the same path, ray_in1_inst[23] into
# u_crossbar/u_skid_1/head_slice[2], read +10.5 ps at SS on the top alone
# and -14.0 ps flat, so the references stood 24.5 ps apart and flat setup
# missed on 37 input paths that signoff passed (record rbu_top_route_16).
# For the ECO's setup repair every maximum input delay on clk is raised by
# FLOW_ECO_FLAT_INPUT_OFFSET ps. Minimum delays and outputs are left, so
# hold is repaired against the top's own reference.

set offset $::env(FLOW_ECO_FLAT_INPUT_OFFSET)
if {![string is double -strict $offset] || $offset < 0} {
  utl::error FLW 1034 "FLOW_ECO_FLAT_INPUT_OFFSET is '$offset', not an offset in ps."
}

# The budgets as the SDC set them, read back from a written copy
set written [file join $::env(OBJECTS_DIR) eco_flat_inputs.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel

set raised 0
foreach line [split $text \n] {
  if {![regexp {^set_input_delay ([0-9.]+) (-clock \[get_clocks \{clk\}\] .*)$} $line -> delay rest]
      || ![regexp { -max } $rest]} {
    continue
  }
  eval "set_input_delay [expr {$delay + $offset}] $rest"
  incr raised
}
if {$raised == 0} {
  utl::error FLW 1035 "Flat inputs: no maximum input delay on clk in $written."
}
utl::info FLW 1036 "Flat inputs: $raised maximum input delays on clk raised by $offset ps."
