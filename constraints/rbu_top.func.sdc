# ============================================================================
# rbu_top.func.sdc - top constraints, functional mode
# ============================================================================
# Times in ps, capacitance in fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk     -period 888.88 [get_ports clk]
create_clock -name clk_reg -period 5000   [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_reg}]

# Functional mode: scan_en and test_mode are held low outside test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Core interfaces (clk)
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ray inputs, west edge
set_input_delay  {*}$core -max 400 [get_ports {ray_in0_valid ray_in0_ray[*] ray_in0_inst[*] ray_in1_valid ray_in1_ray[*] ray_in1_inst[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ray_in0_valid ray_in0_ray[*] ray_in0_inst[*] ray_in1_valid ray_in1_ray[*] ray_in1_inst[*]}]
set_output_delay {*}$core -max 400 [get_ports {ray_in0_ready ray_in1_ready}]
set_output_delay {*}$core -min 0   [get_ports {ray_in0_ready ray_in1_ready}]

# Ray outputs, east edge
set_input_delay  {*}$core -max 355 [get_ports {ray_out0_ready ray_out1_ready}]
set_input_delay  {*}$core -min 0   [get_ports {ray_out0_ready ray_out1_ready}]
set_output_delay {*}$core -max 355 [get_ports {ray_out*_valid ray_out*_data[*] ray_out*_header ray_out*_last}]
set_output_delay {*}$core -min 0   [get_ports {ray_out*_valid ray_out*_data[*] ray_out*_header ray_out*_last}]

# L1 descriptor fetch, north edge
set_input_delay  {*}$core -max 480 [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data[*]}]
set_output_delay {*}$core -max 480 [get_ports {l1_req_valid l1_req_addr[*] l1_rsp_ready}]
set_output_delay {*}$core -min 0   [get_ports {l1_req_valid l1_req_addr[*] l1_rsp_ready}]

# Scan chains 0 to 38, which carry no data in this mode but stay timed at
# half the period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 444 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ---------------------------------------------------------------------------
# Register port (clk_reg)
# ---------------------------------------------------------------------------
set register [at_mean_arrival clk_reg]
set_input_delay  {*}$register -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$register -min 0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0    [get_ports {reg_ack reg_rdata[*]}]

# Scan chain 39
set_input_delay  {*}$register -max 2500 [get_ports {scan_in[39]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$register -max 2500 [get_ports {scan_out[39]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[39]}]

# ---------------------------------------------------------------------------
# Crossings and asynchronous resets
# ---------------------------------------------------------------------------
# Control sets and status snapshots cross by a request and acknowledge
# handshake with two-flop synchronizers, so only the skew between the bits
# of a transfer matters. One clk period bounds it in both directions.
set_max_delay 888.88 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks clk_reg]
set_max_delay 888.88 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]

# The handshake holds the data stable while it crosses, so no hold check.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Each reset enters asynchronously and only its synchronizer's first stage
# samples it. The bound keeps the wire short, the hold check is void.
set_max_delay 888.88 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
