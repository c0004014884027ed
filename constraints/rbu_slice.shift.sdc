# ============================================================================
# rbu_slice.shift.sdc - slice constraints, scan shift mode
# ============================================================================
# Times in ps, capacitance in fF.

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode: the tester holds scan_en and test_mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------
if {[info exists ::env(FLOW_VIEWS)]} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Ports in shift (clk)
# ---------------------------------------------------------------------------
# Chains cross the spine like the functional ports, so they get the same
# budget. The other ports carry no test data but stay timed against the
# shift clock at that budget too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_budget 250

# Scan chains
set_input_delay  {*}$outside -max $spine_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0             [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {rst_n age_limit[*] ray_valid ray_data[*] ray_inst[*] close_ack desc_valid desc_data[*] out_credit}]
set functional_outputs [get_ports {ray_credit close_valid close_inst[*] close_cause[*] desc_credit desc_ready
  pkt_valid pkt_rays[*] out_valid out_data[*] out_header out_last active}]
set_input_delay  {*}$outside -max $spine_budget $functional_inputs
set_input_delay  {*}$outside -min 0             $functional_inputs
set_output_delay {*}$outside -max $spine_budget $functional_outputs
set_output_delay {*}$outside -min 0             $functional_outputs
