# ============================================================================
# write_netlist.tcl - Verilog netlist from a flow database
# ============================================================================

if {![file isfile $::env(DATABASE)]} {
  puts "FAIL no database at $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
