# ============================================================================
# chains.tcl - rbu_top port buffers and scan chains
# ============================================================================

source $::env(PROJECT)/flow/lib/port_buffers.tcl
source $::env(PROJECT)/flow/lib/scan.tcl

# The slices' chains pass through their own ports. The top's flops get
# seven chains on clk, in stripes along the spine, and one on clk_reg.
stitch_chains clk \
  {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38]} \
  {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38]}
stitch_chains clk_reg {scan_in[39]} {scan_out[39]}

# The pin placer put these ports on the south edge before the chains
# existed, up to 530 um from their chain's ends (scan_out[38] missed setup
# by 543 ps in functional mode, record rbu_top_clock_1). Each now sits
# below its chain's first or last flop, and the output buffer beside the
# last flop; the wire to the pin crosses a lower slice on M7.
source $::env(PROJECT)/flow/rbu_top/edge_pins.tcl
proc chain_pins_to_ends {inputs outputs} {
  set block [ord::get_db_block]
  foreach input $inputs output $outputs {
    set first ""
    foreach iterm [[[$block findBTerm $input] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
      }
    }
    set label [string map {[ _ ] {}} $output]
    set buffer [$block findInst flow_${label}_buffer]
    set last ""
    if {$buffer ne "NULL"} {
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set last [$iterm getInst]
        }
      }
    }
    if {$first eq "" || $last eq ""} {
      utl::error FLW 926 "Chain $input to $output has no first flop or no output buffer."
    }
    edge_pin_near $input south [inst_x $first]
    edge_pin_near $output south [inst_x $last]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
}
chain_pins_to_ends \
  {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39]} \
  {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39]}

source $::env(PROJECT)/flow/lib/supplies.tcl
