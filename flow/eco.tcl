source [file join [file dirname [info script]] backend.tcl]

load_scenes 8_drt
set block [ord::get_db_block]
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_options [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]

# SETUP
# Slew and load are repaired in the earlier stages only.
extract_for_timing
set setup_slack [tcl::mathfunc::min {*}[lmap scene $timing_scenes {worst_slack -max -scene [lindex $scene 2]}]]
puts [format "SETUP worst slack %.3f ns on extracted wires" $setup_slack]
if {$setup_slack < 0} {
  repair_routed_setup 3 $route_options
}

# HOLD
# Hold is repaired apart from setup so that its cells are marked. The round routes only the
# nets that its cells touch.
extract_for_timing
global_route -start_incremental
set inserted [repair_hold 0.05]
detailed_placement
global_route -end_incremental
set violations_report [stage_report 9_eco_violations.rpt]
if {$inserted > 0} {
  detailed_route {*}$route_options -output_drc $violations_report
} else {
  check_routed_rules $violations_report
}
check_placement -verbose
set antennas [check_antennas -report_file [stage_report 9_eco_antenna.rpt]]

extract_for_timing
report_stage_figures 9_eco
set report [open [stage_report 9_eco.rpt] a]
puts $report "router_violations [lindex [count_markers $violations_report] 0]"
puts $report "antenna_violations $antennas"
close $report
save_stage 9_eco
