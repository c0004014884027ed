# ============================================================================
# legalized.tcl - net and setup repair after legalization
# ============================================================================

# Cells pulled towards pins across a slice are legalized into the spine, up
# to a slice height from where the placer left them, after the stage's
# repair. Their nets are repaired again, with a margin because the placed
# wires are estimated, and the new buffers legalized.
source $::env(PROJECT)/flow/lib/test_free.tcl
repair_design -slew_margin 10 -cap_margin 10

# Setup repair
# The L1 response and request-ready inputs have about 380 ps left after
# their 480 ps budget and the uncertainty, for a 150 um crossing and 8 to
# 10 gates, and miss by up to 25 ps. Sizing and Vt swaps on those gates clear them without moving
# the placement.
estimate_parasitics -placement
repair_timing -setup

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
global_connect
