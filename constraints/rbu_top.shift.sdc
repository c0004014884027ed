# ============================================================================
# rbu_top.shift.sdc - top constraints, scan shift mode
# ============================================================================
# Times in ps, capacitance in fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_reg}]

# Shift mode: the tester holds scan_en and test_mode high, which also
# bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------
# The clocks keep their driver except while the timing views are written,
# because write_timing_model would add it to every arc.
if {[info exists ::env(FLOW_VIEWS)]} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Tester ports
# ---------------------------------------------------------------------------
# The tester drives and strobes every port at 40% of the shift period, the
# resets too, since test_mode hands them straight to the flops.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]
set tester_budget 4000

# Chain 39 holds the clk_reg flops
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[39]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[39]}]
set core_inputs [get_ports {rst_n ray_in*_valid ray_in*_ray[*] ray_in*_inst[*] ray_out*_ready
  l1_req_ready l1_rsp_valid l1_rsp_data[*]}]
set core_outputs [get_ports {ray_in*_ready ray_out*_valid ray_out*_data[*] ray_out*_header ray_out*_last
  l1_req_valid l1_req_addr[*] l1_rsp_ready}]
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

# Core ports and chains 0 to 38 (clk)
set_input_delay  {*}$core -max $tester_budget $core_inputs
set_input_delay  {*}$core -min 0              $core_inputs
set_output_delay {*}$core -max $tester_budget $core_outputs
set_output_delay {*}$core -min 0              $core_outputs

# Register port and chain 39 (clk_reg)
set_input_delay  {*}$register -max $tester_budget $register_inputs
set_input_delay  {*}$register -min 0              $register_inputs
set_output_delay {*}$register -max $tester_budget $register_outputs
set_output_delay {*}$register -min 0              $register_outputs

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# Chains stay in one domain, and the handshakes between the clocks do not
# shift data, so crossings keep the functional bound and lose the hold check.
set_max_delay 888.88 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks clk_reg]
set_max_delay 888.88 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
