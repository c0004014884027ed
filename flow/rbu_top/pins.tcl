# ============================================================================
# pins.tcl - rbu_top port sides
# ============================================================================

# Ray inputs enter at the spine's west end and outputs leave at its east
# end, on the horizontal layers. L1 pins sit on the north edge and the
# register port, test, clocks and resets on the south edge, all on M7,
# which is the only layer that crosses a slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

# Spine: between the rows of slices
set spine_bottom 0.0
set spine_top [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rbu_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
  }
}
set spine [format "%.3f-%.3f" [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]

# West and east ends
set_io_pin_constraint -pin_names [get_ports {ray_in*}] -region left:$spine
set_io_pin_constraint -pin_names [get_ports {ray_out*}] -region right:$spine

# L1 pins spread at an even pitch over the whole north edge, each on an M7
# track of its own (edge_pins.tcl), and the register port and test pins
# along the whole south edge, with the clocks and resets at its middle.
# Each of these wires crosses a slice on M7 only, which has no room to turn
# sideways there: packed over the middle channel, the L1 pins overflowed
# global routing (record rbu_top_route_1), and packed by the pin placer
# towards their loads they still did (record rbu_top_route_3). The data
# bits run in order from west to east with the request and handshake pins
# in the middle.
source $::env(PROJECT)/flow/rbu_top/edge_pins.tcl
set middle [expr {$width / 2.0}]
set edge [format "%.3f-%.3f" 10.0 [expr {$width - 10.0}]]
set l1 {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend l1 "l1_rsp_data\[$bit\]"
}
lappend l1 l1_req_valid l1_req_ready
for {set bit 0} {$bit < [llength [get_ports {l1_req_addr[*]}]]} {incr bit} {
  lappend l1 "l1_req_addr\[$bit\]"
}
lappend l1 l1_rsp_valid l1_rsp_ready
for {set bit 256} {$bit < 512} {incr bit} {
  lappend l1 "l1_rsp_data\[$bit\]"
}
if {[llength $l1] != [llength [get_ports {l1_*}]]} {
  utl::error FLW 925 "[llength $l1] of [llength [get_ports {l1_*}]] L1 ports listed for the north edge."
}
edge_pins_spread $l1 north 12.0 [expr {$width - 12.0}]
set_io_pin_constraint -pin_names [get_ports {clk* rst*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]
set_io_pin_constraint -pin_names [get_ports {reg_* scan_* test_mode}] -region bottom:$edge
