# ============================================================================
# rbu_slice.func.sdc - slice constraints, functional mode
# ============================================================================
# Times in ps, capacitance in fF.

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 888.88 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode: scan_en and test_mode are held low outside test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# The clock keeps its driver except while the abstract's timing views are
# written, because write_timing_model would add it to every arc.
if {[info exists ::env(FLOW_VIEWS)]} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Spine interfaces (clk)
# ---------------------------------------------------------------------------
# Every slice input comes from a top flop, through at most one 2:1 select,
# and every output goes straight to a top flop. The top clocks those flops at
# the slices' mean register arrival (240 ps to the slice pin plus 350 ps
# inside), so both sides count from that mean and only the data path is
# split. The top side gets 250 ps for its clock to output, the select and
# the spine wire, or for the wire and its flop's setup. The slice keeps the
# rest of the period less the uncertainty, 614 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_budget 250

# Rays from the crossbar
set_input_delay  {*}$outside -max $spine_budget [get_ports {ray_valid ray_data[*] ray_inst[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {ray_valid ray_data[*] ray_inst[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports ray_credit]
set_output_delay {*}$outside -min 0             [get_ports ray_credit]

# Closes to the fetch arbiter
set_input_delay  {*}$outside -max $spine_budget [get_ports close_ack]
set_input_delay  {*}$outside -min 0             [get_ports close_ack]
set_output_delay {*}$outside -max $spine_budget [get_ports {close_valid close_inst[*] close_cause[*]}]
set_output_delay {*}$outside -min 0             [get_ports {close_valid close_inst[*] close_cause[*]}]

# Descriptors from the L1 unit
set_input_delay  {*}$outside -max $spine_budget [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {desc_credit desc_ready}]
set_output_delay {*}$outside -min 0             [get_ports {desc_credit desc_ready}]

# Packets to the output lanes
set_input_delay  {*}$outside -max $spine_budget [get_ports out_credit]
set_input_delay  {*}$outside -min 0             [get_ports out_credit]
set_output_delay {*}$outside -max $spine_budget [get_ports {pkt_valid pkt_rays[*] out_valid out_data[*] out_header out_last}]
set_output_delay {*}$outside -min 0             [get_ports {pkt_valid pkt_rays[*] out_valid out_data[*] out_header out_last}]

# Reset copy, age limit and clock request
set_input_delay  {*}$outside -max $spine_budget [get_ports {rst_n age_limit[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {rst_n age_limit[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports active]
set_output_delay {*}$outside -min 0             [get_ports active]

# Scan chains, which shift data only in the shift mode but stay timed
set_input_delay  {*}$outside -max $spine_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0             [get_ports {scan_out[*]}]
