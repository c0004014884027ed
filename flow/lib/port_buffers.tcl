# ============================================================================
# port_buffers.tcl - port buffers next to their pins
# ============================================================================

# The placer pulls each port buffer towards its cells, which leaves a long
# wire between pin and buffer. In a hardened block that wire lands in the
# abstract as pin capacitance (14 fF on some slice inputs) and loads the
# top's drivers. Each buffer goes to the core edge opposite its pin, and
# legalization then finds it a row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 909 "Moved $moved port buffers to their pins."

source $::env(PROJECT)/flow/lib/supplies.tcl
