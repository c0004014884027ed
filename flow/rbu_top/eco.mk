# ============================================================================
# eco.mk - rbu_top settings of the ECO stage
# ============================================================================

# The hold ECO routes every net again from its guide: a route of the
# changed nets alone stopped on a pin without an access point (DRT-1231)
# in four of four tries on copies of routes 5 and 6 (flow/lib/eco_hold.tcl)
export FLOW_ECO_HOLD_REROUTE = all

# Nets over the slew limit are not buffered here. In top route 9 the
# buffering (1,083 repeaters) gave new nets through the crowded slice pin
# edges, which the router took on detours of up to 25 kOhm and 164 fF: setup
# went from -55.4 to -1,890.6 ps at SS (record rbu_top_route_9)
export FLOW_ECO_REPAIR_DESIGN = 0

# A second round repairs on the first round's extraction and routes only
# the nets it changes. A third does the same on the second's: in route 16
# the second round's route of the changed nets failed, the route of every
# net that followed moved the wires that the round had timed, and
# place30561/A read 322.4 ps of slew at SS against 320 ps, on a net of
# 193 um for 90 um between its pins (record rbu_top_route_16)
export FLOW_ECO_HOLD_ROUNDS = 3

# Where that route stops on a pin without an access point (DRT-1231) or
# ends with violations, every net is routed again from its guide. In
# route 10 such a route of every net ended with 183 violations in the
# congested spine, and the second round was abandoned ("keep"); since the
# placement density of route 12, each first round's route of every net
# ended with none (routes 12 to 14), while route 14's
# second round left 324 violations after a DRT-1231 retry
export FLOW_ECO_HOLD_FALLBACK = all

# Before that fallback, the net on the pin without an access point loses
# its wire and the changed nets are routed again, up to four times on new
# pins. In routes 9 to 11 the pin was on a net that the round had not
# touched (a port FIFO flop's data or scan input)
export FLOW_ECO_HOLD_ACCESS_RETRIES = 4

# Setup is repaired on the extracted parasitics by sizing alone, ahead of
# each round's hold repair. In a trial on route 9's first round it sized
# 10 cells on the 8 failing endpoints, from -74.7 ps to +0.5 ps on the
# estimate. The margin covers the route of the resized cells' nets, which
# the estimate does not see.
export FLOW_ECO_SETUP_MOVES = sizeup,vt_swap
export FLOW_ECO_SETUP_MARGIN = 5.0

# Hold is repaired to 2 ps: in route 9 the flow's figure at FF after the
# second round (-5.0 ps) was 1.1 ps above signoff's (-6.1 ps)
export FLOW_ECO_HOLD_MARGIN = 2.0

# Drivers of nets over the slew limit are sized up within their family and
# threshold voltage before the hold repair. On route 9's first ECO round
# this took the pins over the limit from 62 to 34 on the extraction, 13 of
# them on nets driven by a port
export FLOW_ECO_SLEW_SIZING = 1

# The nets on the top's ports are kept out of the hold repair: an undone
# move on a port net left it estimated at twice its extracted load, and the
# endpoint behind it read as repaired with no cell changed (route 12's
# second round, scan_in[37]; flow/lib/eco_hold.tcl)
export FLOW_ECO_HOLD_PORT_NETS = hold

# The shift mode's hold check on the resets joins the func constraints for
# the hold repair (route 13: rst_n into the synchronizer -5.1 ps at SS in
# shift mode; flow/rbu_top/eco_modes.tcl). The inputs' setup is repaired
# from the flat reference, 24.5 ps after the top's own on route 15's
# final database (flow/rbu_top/eco_flat.tcl)
export FLOW_ECO_HOLD_MODES = $(BLOCK_DIR)/eco_modes.tcl $(BLOCK_DIR)/eco_flat.tcl
export FLOW_ECO_FLAT_INPUT_OFFSET = 25

# Clock gates whose port registers sit more than 30 ps after the port
# registers' mean arrival on this repair's timing are driven flat
# (flow/lib/eco_clock.tcl). Signoff's bar is 44.4 ps; the repair's late
# arrival at SS put clone 241's registers 73.9 ps after the mean on route
# 13's route stage, where signoff read 65.5 ps on its final database, and
# the flat gate's net is timed on a stale estimate until the next round's
# extraction.
export FLOW_ECO_CLOCK_WINDOW = 30

# The gates of any register later than 545 ps on this repair's timing are
# driven flat as well. The flat skew runs from the slices' earliest sink,
# an SRAM of slice 4 at 458.2 ps on route 15, to the top's latest
# register, so the bar is 558.2 ps. Route 15 read 559.4 ps at
# u_fetch/column_desc[1781] below clone 171, which the repair had timed at
# 554.3 ps before its own changes loaded the leaf net above that gate.
export FLOW_ECO_CLOCK_LATEST = 545

# A flat gate drives at most 18 registers; one with more is split by place
# over copies of itself. Route 14's ICGx8DC on 35 registers (clone 396)
# read 64.7 ps of clock pin slew at TT against 60 ps, on 95.7 um of wire.
# Each gate is an ICGx5: on 17 or 18 registers (about 23 fF with half the
# wire) the kit's TT table gives it 35.6 ps at its pin, and its clock pin
# is 2.35 fF against the ICGx8DC's 6.39 fF, which had made the leaf net
# above clone 241 slower for the other gate on it (record rbu_top_route_15)
export FLOW_ECO_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export FLOW_ECO_CLOCK_GATE_FANOUT = 18

# The register groups of the tree stage are driven flat like gates, their
# root a BUFx12f in its own threshold voltage. In top route 18 the port
# FIFOs' control and header registers hung below groups 42 and 48, a BUFx4
# and two levels of BUFx12 each, up to 75.5 ps after the port registers'
# mean at signoff's SS, where the repair, which found no gate above them,
# had passed them by (flow/lib/eco_clock.tcl). On route 18's swap stage
# and its extraction the first round then takes 24 gates and group roots
# for the port registers (16 before) and 98 for the 545 ps bound, 9 of them
# group roots of 4 to 8 registers under three buffers. The change that
# this makes in the placement estimate, added to the extraction's figures,
# takes u_lanes/u_port_fifo_1/out_data[257] from 608.5 to 561.5 ps and
# u_lanes/u_port_fifo_0/write_pointer[2] from 580.8 to 540.5 ps, against
# a port register mean of 508.5 ps; these figures come before the round's
# hold repair and route.
export FLOW_ECO_CLOCK_GROUPS = flow_register_group_*
export FLOW_ECO_CLOCK_GROUP_CELL = BUFx12f_ASAP7_75t_SL

# Nets over the slew limit after sizing with more than 8 loads have their
# loads split by place into groups of at most 8, each behind a BUFx4f at
# its middle, and a net from an input port gets such a buffer at its pin.
# Route 14's 25 test-enable pins over the limit all hung on one net of 37
# clock gates, which the repeaters left whole (flow/lib/eco_hold.tcl). A
# group of 8 test enables with its wire is about 10 fF, which a BUFx4f
# drives well inside the limit. Nets with less than 100 ps of setup slack
# are left to the repeaters, except those from a port (route 13's swap
# stage: 18 pins over on port nets after sizing, such as l1_rsp_data's)
export FLOW_ECO_SLEW_CLUSTER_SIZE = 8
export FLOW_ECO_SLEW_CLUSTER_CELL = BUFx4f_ASAP7_75t_R
export FLOW_ECO_SLEW_CLUSTER_SLACK = 100

# Nets still over the slew limit after that get repeaters at most 60 um
# of wire apart, on those nets alone (route 13: 18 nets, 56 pins)
export FLOW_ECO_SLEW_BUFFER_LENGTH = 60

# The slew steps work 20 ps inside the library's limit, as the
# threshold-voltage pass does (flow/lib/eco.tcl)
export FLOW_ECO_SLEW_MARGIN = 20

# The slices' inputs, limited to 100 ps in the slices' views, are taken 10
# ps inside it. Route 15 put u_slice_7/desc_data[173] at 100.1 ps at SS
# behind 72 um of M3, and on its swap stage 22 slice inputs lay over 90 ps.
# The 2,000 worst slacks of the slew report reach past that margin.
export FLOW_ECO_SLEW_PIN_MARGIN = 10
export FLOW_ECO_SLEW_PIN_COUNT = 2000
