# ============================================================================
# abstract.tcl - block LEF and one corner's timing view
# ============================================================================

# One session for each corner: with several loaded, every view takes the
# slow corner's clock to output. FLOW_VIEWS drops the clock's driving cell
# from the SDC, which write_timing_model would add to every arc.
set ::env(FLOW_VIEWS) 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
