# ============================================================================
# scan.tcl - scan flop swap and clock gate test enable
# ============================================================================

# The flop whose D a net reaches, through buffers and inverters only
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} $master]} {
      set flop [next_flop [[$inst getFirstOutput] getNet]]
      if {$flop ne "NULL"} {
        return $flop
      }
    }
  }
  return "NULL"
}

# The two flops of the synchronizer behind an asynchronous reset port
proc reset_synchronizer {port} {
  set block [ord::get_db_block]
  set first [next_flop [[$block findBTerm $port] getNet]]
  if {$first eq "NULL"} {
    utl::error FLW 906 "No synchronizer behind $port."
  }
  set second [next_flop [[$first findITerm QN] getNet]]
  if {$second eq "NULL"} {
    utl::error FLW 907 "Synchronizer behind $port has no second stage."
  }
  return [list $first $second]
}

# Replace every DFFHQNxN by SDFHxN of the same Vt, keeping its name and nets.
# SE goes to scan_en. Until the chains are stitched, each flop's SI takes its
# own QN, which keeps the pin driven and gives shift mode a real hold path.
# The flops in skip stay as they are.
proc scan_swap_flops {{skip {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$inst in $skip || ![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]+)$} $name -> drive vt]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  utl::info FLW 901 "Swapped $count flops for scan flops."
  return $count
}

# Clock gates from synthesis have SE tied low. Join each to one
# scan_en | test_mode, so that shift clocks every gated flop.
proc join_gate_test_enable {or_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set test_enable [odb::dbNet_create $block flow_gate_test_enable]
  set gate [odb::dbInst_create $block [$db findMaster $or_cell] flow_gate_test_or]
  [$gate findITerm A] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm Y] connect $test_enable

  set ties {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $enable disconnect
    $enable connect $test_enable
    dict set ties [$driver getInst] $net
    incr count
  }

  # Ties that now drive nothing
  dict for {tie net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 902 "Joined $count clock gates to scan_en | test_mode."
  return $count
}
