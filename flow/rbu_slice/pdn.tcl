# ============================================================================
# pdn.tcl - rbu_slice power grid
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1/M2 rails, M5/M6 straps, pins on M6
# The top lands its via stacks on the M6 straps, so their 5.4 um pitch and
# offset are part of the slice's abstract.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAMs: their M4 rails meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
