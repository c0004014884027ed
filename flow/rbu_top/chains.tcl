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

# A chain must not end on a synchronizer's first stage, whose output would
# then reach the scan output beside the second stage: the stitch by
# location ended the clk_reg chain on u_reg_block.u_snap_ack_sync.stage1
# (record rbu_top_route_4). Such a flop trades places with the one before
# it, which leaves the first stage inside the chain.
proc chain_end_off_synchronizer {output} {
  set block [ord::get_db_block]
  set label [string map {[ _ ] {}} $output]
  set buffer [$block findInst flow_${label}_buffer]
  if {$buffer eq "NULL"} {
    utl::error FLW 931 "No output buffer for $output."
  }
  set last_net [[$buffer findITerm A] getNet]
  set last [[$last_net getFirstOutput] getInst]
  if {![regexp {sync[./]stage1} [$last getName]]} {
    return
  }
  set before_net [[$last findITerm SI] getNet]
  set driver [$before_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 932 "Chain to $output holds only the synchronizer stage [$last getName]."
  }
  set before [$driver getInst]
  set start_net [[$before findITerm SI] getNet]
  [$last findITerm SI] disconnect
  [$before findITerm SI] disconnect
  [$buffer findITerm A] disconnect
  [$last findITerm SI] connect $start_net
  [$before findITerm SI] connect $last_net
  [$buffer findITerm A] connect $before_net
  utl::info FLW 933 "Chain to $output ends on [$before getName], not on [$last getName]."
}
foreach output {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39]} {
  chain_end_off_synchronizer $output
}

# A chain input that reaches its first flop with no buffer between breaks
# the rule that every port meets a buffer (signoff found scan_in[39] so,
# record rbu_top_route_4). Each such input gets a buffer beside its flop.
proc chain_input_buffer {input} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $input] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getMTerm] getName] ne "SI"} {
    return
  }
  set flop [[lindex $iterms 0] getInst]
  set label [string map {[ _ ] {}} $input]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] flow_${label}_buffer]
  set inner [odb::dbNet_create $block flow_${label}_flop]
  [lindex $iterms 0] disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  [$flop findITerm SI] connect $inner
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 934 "Buffer flow_${label}_buffer between $input and [$flop getName]."
}
foreach input {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39]} {
  chain_input_buffer $input
}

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
    set net [[$block findBTerm $input] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "A" && [string match flow_*_buffer [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach iterm [$net getITerms] {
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
