# ============================================================================
# eco_reroute.tcl - the hold ECO's route of every net, in its own session
# ============================================================================
# Runs after each hold round, under that round's stage name. Where the
# round's route of the changed nets failed, the round wrote its database
# and a request; every net then loses its wire and is routed from its
# guide here, and the round's extraction and figures are made on the new
# wires. With no request the database stands as the round wrote it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT)/flow/lib/extract.tcl
source $::env(PROJECT)/flow/lib/eco_route.tcl

set request [eco_reroute_request]
if {![file exists $request]} {
  utl::info FLW 1048 "No route of every net asked for: 5_route.odb unchanged."
  exit
}
set channel [open $request]
set asked [string trim [read $channel]]
close $channel
if {![regexp {^round ([0-9]+)$} $asked -> round]} {
  utl::error FLW 1049 "The route request reads '$asked', not a hold round."
}

read_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 1050 "Hold ECO round $round: every net routed again ([eco_destroy_all_wires] wires removed)."

# Route
source_step_tcl PRE DETAIL_ROUTE
set arguments [eco_route_arguments 5_eco_reroute_drc.rpt]
detailed_route {*}$arguments
set rounds 0
while {[check_antennas] > 0 && $rounds < 5} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
source_step_tcl POST DETAIL_ROUTE

set violations [eco_report_violations 5_eco_reroute_drc.rpt]
if {$violations > 0} {
  utl::warn FLW 1051 "Hold ECO round $round: the route of every net left $violations violations (5_eco_reroute_drc.rpt)."
}
if {![design_is_routed]} {
  utl::error FLW 1052 "Hold ECO round $round: the route of every net left unrouted nets."
}
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
file delete $request

# Figures on the new wires
eco_extract $::env(RESULTS_DIR)/5_eco_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_hold.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 1053 [format "After the route of every net, round %d, %s: hold %.1f ps, setup %.1f ps." \
    $round $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
}
