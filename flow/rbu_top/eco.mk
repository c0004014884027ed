# ============================================================================
# eco.mk - rbu_top settings of the ECO stage
# ============================================================================

# The hold ECO routes every net again from its guide: a route of the
# changed nets alone stopped on a pin without an access point (DRT-1231)
# in four of four tries on copies of routes 5 and 6 (flow/lib/eco_hold.tcl)
export FLOW_ECO_HOLD_REROUTE = all

# Nets over the slew limit whose drivers are already SLVT are buffered in
# the same round: the release run's top ended with 135 such pins, 66 of
# them on one BUFx6f that drives 100 register-block flops
export FLOW_ECO_REPAIR_DESIGN = 1

# A second round repairs on the first round's extraction and routes only
# the nets it changes
export FLOW_ECO_HOLD_ROUNDS = 2
