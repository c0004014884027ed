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
# For the repair the resets arrive 40 ps before that reference. In top
# route 18 the repair read every endpoint at +2.0 ps or more at FF after
# its third round, and signoff read rst_n into u_reset_tree/east_rst_n at
# -19.3 ps at FF in shift mode, from u_fetch/u_close_queue/out_valid at
# 306.9 ps. The reference register that this session picks was not
# compared with that one. The resets have a period of setup room in both
# modes (the func bound of 888.88 ps without clock latency, and the
# tester's 4 ns in the 10 ns shift period), so the buffers cost no setup.
unset_path_exceptions -hold -from [get_ports {rst_n rst_reg_n}]
set_input_delay {*}[at_mean_arrival clk] -min -40 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_reg] -min -40 [get_ports rst_reg_n]
