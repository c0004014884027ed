# ============================================================================
# pins.tcl - rbu_top port sides
# ============================================================================

# Ray inputs enter at the spine's west end and outputs leave at its east
# end, on the horizontal layers. L1 pins sit on the north edge over the
# middle channel and the register port, test, clocks and resets on the south
# edge, all on M7, which is the only layer that crosses a slice.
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

# North over the middle channel, south at the middle
set middle [expr {$width / 2.0}]
set_io_pin_constraint -pin_names [get_ports {l1_*}] \
  -region [format "top:%.3f-%.3f" [expr {$middle - 60.0}] [expr {$middle + 60.0}]]
set_io_pin_constraint -pin_names [get_ports {reg_* scan_* test_mode clk* rst*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 30.0}] [expr {$middle + 30.0}]]
