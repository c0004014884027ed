# ============================================================================
# pins.tcl - rbu_slice port sides and order
# ============================================================================

# Every port is on the bottom edge, which faces the spine in an upright copy.
# West to east they follow the data flow: rays in, closes and control, the
# clock at the middle, descriptors, then packets out towards the east end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

set groups {
  rays     {ray_valid ray_data[*] ray_inst[*] ray_credit}
  closes   {close_valid close_inst[*] close_cause[*] close_ack rst_n active age_limit[*]}
  test     {scan_en test_mode scan_in[*] scan_out[*]}
  descs    {desc_valid desc_data[*] desc_credit desc_ready}
  packets  {pkt_valid pkt_rays[*] out_credit out_valid out_data[*] out_header out_last}
}

# Each group gets a share of the edge in proportion to its ports, 1 um in
# from each corner
set total 0
dict for {name patterns} $groups {
  dict set ports $name [get_ports $patterns]
  incr total [llength [dict get $ports $name]]
}
set pitch [expr {($die_width - 2.0) / $total}]
set x 1.0
dict for {name patterns} $groups {
  set group [dict get $ports $name]
  set end [expr {$x + $pitch * [llength $group]}]
  set_io_pin_constraint -pin_names $group -region [format "bottom:%.3f-%.3f" $x $end]
  set x $end
}

# Clock at the middle of the edge
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports clk] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
