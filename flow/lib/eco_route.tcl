# ============================================================================
# eco_route.tcl - detailed route settings shared by the ECO's routes
# ============================================================================

# Detailed route, with the route stage's settings
proc eco_route_arguments {report} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -output_drc $::env(REPORTS_DIR)/$report -verbose 1
  return $arguments
}

# Every signal and clock net loses its wire, to be routed from its guide
# as in the route stage
proc eco_destroy_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Violations in a router's report
proc eco_report_violations {report} {
  set channel [open $::env(REPORTS_DIR)/$report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  return $violations
}

# The request that eco_hold.tcl leaves for eco_reroute.tcl
proc eco_reroute_request {} {
  return $::env(RESULTS_DIR)/5_eco_reroute.txt
}
