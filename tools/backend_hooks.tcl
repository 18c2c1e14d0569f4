# CLOCK TREES
# The tree builder spends skew on timing unless -max_skew bounds it. Trees are built without
# looking at the data paths and without waiting for each other, so the SRAM lead that the flow
# sets afterwards is not undone.
proc build_clock_trees {nets cluster_size max_skew} {
  clock_tree_synthesis -clk_nets $nets \
    -sink_clustering_size $cluster_size \
    -max_skew $max_skew \
    -no_tree_balance \
    -no_timing
}

# EXTRACTION
# Parasitics of the routed wires go straight to the timer. The extractor takes the pin metal of
# a pad and its bond pad for wire, about 1.6 pF on each port net, where sign-off's extraction
# finds only the pins. Those nets have no wire of their own, so they are read back as lumped
# nets with only their pin loads.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES) -for_timing
  set spef [file join $::env(RESULTS_DIR) port_nets_[pid].spef]
  set count [write_port_nets_spef $spef]
  read_spef $spef
  file delete $spef
  puts "EXTRACTION $count port nets without wires lumped"
}

proc write_port_nets_spef {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel "*SPEF \"IEEE 1481-1998\""
  puts $channel "*DESIGN \"[$block getName]\""
  foreach key {DATE VENDOR PROGRAM VERSION DESIGN_FLOW} {
    puts $channel "*$key \"\""
  }
  puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || [$net getBTermCount] != 1} {
      continue
    }
    puts $channel "*D_NET [$net getName] 0\n*CONN"
    puts $channel "*P [$bterm getName] [expr {[$bterm getIoType] eq "OUTPUT" ? "O" : "I"}]"
    foreach iterm [$net getITerms] {
      puts $channel "*I [[$iterm getInst] getName]:[[$iterm getMTerm] getName] I"
    }
    puts $channel "*END\n"
    incr count
  }
  close $channel
  return $count
}

# ROUTED SETUP REPAIR
# Rounds of setup repair on extracted wires, each routed again and kept only if it gains.
# Design repair is skipped, because on the routed database it stopped with LPN-0009 (an index
# out of range in the buffer site search). The rounds extract on their own, so they see the port
# nets' pin metal as wire again: the ECO stage calls them only for a setup miss that remains
# once those nets are lumped.
proc repair_routed_setup {rounds route_options} {
  repair_routed_timing -rounds $rounds -skip_hold -skip_design \
    -extract_args [list -ext_model_file $::env(KIT_RCX_RULES)] \
    -route_args $route_options
}

# ROUTE CHECKS
# The router's checker on the wires as they stand, writing its markers to report.
proc check_routed_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Opens, dead ends and rings of wire; returns the fault count.
proc check_wiring_faults {} {
  return [check_wiring]
}
