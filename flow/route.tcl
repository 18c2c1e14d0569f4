source [file join [file dirname [info script]] backend.tcl]

load_scenes 6_cts
set block [ord::get_db_block]

# GLOBAL ROUTE
# A route with overflow stops the flow here, because detailed routing would only spend hours
# on it. The congestion report shows where.
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [stage_report 7_grt_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  puts "ROUTE global route failed: $message"
  puts "ROUTE congestion report: $congestion_report"
  exit 1
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 0.05
# Setup repair strings buffers along nets that design repair has passed, such as the scan
# enable's, and the routed wires come out slower than the estimate: design repair runs once
# more with a margin.
repair_design -slew_margin $REPAIR_SLEW_MARGIN
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global routes with 30 % of the ratio in hand, since detailed routing
# lengthens some wires.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file [stage_report 7_grt_antenna.rpt]

estimate_parasitics -global_routing
report_stage_figures 7_grt
lassign [count_markers $congestion_report] edges tracks
set report [open [stage_report 7_grt.rpt] a]
puts $report "congested_edges $edges"
puts $report "tracks_over_adjusted_capacity $tracks"
close $report
save_stage 7_grt

# DETAILED ROUTE
set violations_report [stage_report 8_drt_violations.rpt]
detailed_route \
  -output_drc $violations_report \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER
set antennas [check_antennas -report_file [stage_report 8_drt_antenna.rpt]]

extract_for_timing
report_stage_figures 8_drt
set report [open [stage_report 8_drt.rpt] a]
puts $report "router_violations [lindex [count_markers $violations_report] 0]"
puts $report "antenna_violations $antennas"
close $report
save_stage 8_drt
