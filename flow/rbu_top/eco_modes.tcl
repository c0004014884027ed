# ============================================================================
# eco_modes.tcl - rbu_top: the shift mode's reset hold in the hold ECO
# ============================================================================
# Sourced by eco_hold.tcl after the func constraints (FLOW_ECO_HOLD_MODES).
# The flow times func alone, where the resets enter asynchronously and
# their hold check is void. In shift mode the tester drives them like any
# other input, from the mean clock arrival with no minimum delay, and
# test_mode hands them to the registers. Top route 13 missed that hold by
# 5.1 ps at SS, rst_n into u_reset_tree/u_sync/stage1/D, which the hold
# ECO had not timed. For the hold repair the func exception is taken back
# and the resets get the shift mode's minimum input delay; their setup
# keeps the func bound of one period.
#
# The func SDC holds test_mode at 0, which blocks the path that test_mode
# opens from rst_n past the synchronizer into the reset tree's registers
# (u_reset_tree/west_rst_n, centre_rst_n and east_rst_n). Under that case
# analysis the repair timed rst_n only into the synchronizer's first stage,
# so the shift-mode misses on those registers stood after every round
# (top routes 18 and 19). test_mode is therefore left free here, so that
# both of its values are timed, and the session stops if rst_n still
# reaches none of the three registers.
#
# For the repair the resets arrive 40 ps before their reference. On top
# route 19's final database, with test_mode free and both corners loaded,
# rst_n into u_reset_tree/east_rst_n read -47.7 ps at FF with that margin,
# from u_lanes/u_port_fifo_0/out_data[104] at 286.2 ps; signoff, one
# corner at a time, read -7.4 ps from u_fetch/port_data[380] at 286.5 ps.
# The resets have a period of setup room in both modes (the func bound of
# 888.88 ps without clock latency, and the tester's 4 ns in the 10 ns
# shift period), so the buffers cost no setup.
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {rst_n rst_reg_n}]
set_input_delay {*}[at_mean_arrival clk] -min -40 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_reg] -min -40 [get_ports rst_reg_n]
foreach register {west_rst_n centre_rst_n east_rst_n} {
  set pins [get_pins -quiet "u_reset_tree/${register}\$_DFF_P_/D"]
  if {![llength $pins] || ![llength [find_timing_paths -path_delay min -from [get_ports rst_n] -to $pins]]} {
    utl::error FLW 1073 "Hold ECO: rst_n has no timed path into u_reset_tree/$register, which test_mode opens in shift mode."
  }
}
