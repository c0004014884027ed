# ============================================================================
# synth.tcl - hierarchical synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# A hardened block's instances keep its RTL's parameters, which no netlist
# reader after this one takes
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# Coarse pass, keeping every module
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Clock gates
# Each enable that serves at least four flops gets an ICG of the flops' Vt.
# SE is tied low here and joined to scan_en | test_mode after synthesis,
# where the whole netlist can be seen.
clockgate -pos $::env(FLOW_ICG_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Ties
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
