# ============================================================================
# clock.mk - rbu_top clock tree settings
# ============================================================================
# The register branch is split off before the tree and delayed after it, so
# timing is repaired only once the balance is set.
export FLOW_SDC               = $(SDC_FILE)
# SLVT tree buffers: the register tree reached the clock gates at about
# 640 ps at the slow corner in 5 levels of the LVT buffer and a leaf
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/lib/clock_repair.tcl
export FLOW_CLOCK_BALANCE     = $(BLOCK_DIR)/clock_balance.tcl
# Hold is repaired here 10 ps inside the limit, as on the slice: global
# routing's estimate read hold 123 ps worse than the tree stage's (record
# rbu_top_clock_2), and its own hold repair is left out
export FLOW_TREE_HOLD_MARGIN  = 10
# The ray inputs' hold, at zero minimum delay against the mean arrival,
# took 8,832 buffers and stopped at the repair's limit of 20% of the cells
export FLOW_TREE_BUFFER_PERCENT = 60
# Longest net of the built trees, in um (clock_balance.tcl)
export FLOW_CLOCK_MAX_WIRE    = 70
# The trunk's wire, resistance in kohm/um and capacitance in fF/um, as
# extracted on route 12's route stage (clock_balance.tcl)
export FLOW_CLOCK_TRUNK_RC    = 0.0201 0.127
