source [file join [file dirname [info script]] backend.tcl]

load_corners 5_dpl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# The point of the core nearest to a pad, a few microns inside the core's edge.
proc core_point_near {pad} {
  lassign [instance_centre $pad] x y
  lassign $::core_box left bottom right top
  set inset 10.0
  set x [expr {min(max($x, $left + $inset), $right - $inset)}]
  set y [expr {min(max($y, $bottom + $inset), $top - $inset)}]
  return [list $x $y]
}

proc new_buffer {arguments} {
  set inst [insert_buffer {*}$arguments]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc move_input {inst net} {
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect $net
}

# PCLK TRUNK
# The root buffer stands at the core's west edge beside the pclk pad. The trunk runs along the
# front end's band to a buffer at the core's centre, and the register tree fans out from there.
set trunk_cell sg13g2_buf_16
set feed_cell sg13g2_buf_8
lassign $core_box left bottom right top
set centre [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]

set pclk_pad_net [pad_core_net pclk]
set root [new_buffer [list -net [$pclk_pad_net getName] -buffer_cell $trunk_cell \
  -location [core_point_near [pad_of_port pclk]] -buffer_name pclk_root -net_name pclk_trunk]]
set tree_driver [new_buffer [list -net [[output_net $root] getName] -buffer_cell $trunk_cell \
  -location $centre -buffer_name pclk_tree -net_name pclk_tree]]
set trunk [[$tree_driver findITerm A] getNet]
set tree [output_net $tree_driver]

# SRAM BRANCH
# The macros' clock pins hang on a tree of their own, fed from the trunk ahead of the register
# tree's levels, so they can be clocked early in the skew window.
set sram_pins {}
foreach pin [$tree getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend sram_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
}
set sram_driver [new_buffer [list -load_pins $sram_pins -buffer_cell $feed_cell \
  -location $centre -buffer_name pclk_sram -net_name pclk_sram]]
move_input $sram_driver $trunk
set sram_tree [output_net $sram_driver]
puts "CLOCK [llength $sram_pins] SRAM clock pins on [$sram_tree getName]"

# RESULT CLOCK
# rclk leaves from the trunk as well, so it reaches its pad well before the result registers'
# clock. Its buffer moves next to the rclk pad and is fed from the centre.
set rclk_pad_net [pad_core_net rclk]
set rclk_buffer ""
foreach pin [$rclk_pad_net getITerms] {
  if {[$pin isOutputSignal]} {
    set rclk_buffer [$pin getInst]
  }
}
if {$rclk_buffer eq "" || [[$rclk_buffer findITerm A] getNet] ne $tree} {
  error "rclk is not driven by a buffer on the pclk tree"
}
$rclk_buffer setLocation {*}[lmap value [core_point_near [pad_of_port rclk]] {expr {round($value * [$block getDbUnitsPerMicron])}}]
$rclk_buffer setPlacementStatus PLACED
set rclk_feed [new_buffer [list -load_pins [list "[$rclk_buffer getName]/A"] -buffer_cell $feed_cell \
  -location $centre -buffer_name rclk_feed -net_name rclk_feed]]
move_input $rclk_feed $trunk

# TREES
# The leaf clusters hold at most eight sinks, the kit's fanout limit. A net behind a clock gate
# gets a tree only when it is named, and the root's tree balances a gate against the registers
# only when the gate's own tree stands already, so the gated trees are built first.
set root_nets [list $tree $sram_tree [pad_core_net sclk] [pad_core_net tck]]
set gated_nets {}
foreach net $root_nets {
  foreach pin [$net getITerms] {
    set gated [[$pin getInst] findITerm GCLK]
    if {[$pin isInputSignal] && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend gated_nets [[$gated getNet] getName]
    }
  }
}
set root_nets [lmap net $root_nets {$net getName}]
puts "CLOCK gated trees on [join $gated_nets {, }]"
puts "CLOCK root trees on [join $root_nets {, }]"

# The register tree is held to 0.15 ns of skew because the SRAM lead below takes most of the
# 0.6 ns window.
if {[llength $gated_nets]} {
  build_clock_trees $gated_nets 8 0.15
}
build_clock_trees $root_nets 8 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file [stage_report 6_cts_tree.rpt]

# SRAM LEAD
# The macros' clock pins should arrive about 0.35 ns before the flip-flops, which lengthens the
# read paths and covers most of the macros' input hold while the spread of the register tree
# still fits the 0.6 ns skew window. A buffer ahead of the later of the two trees moves the lead
# toward that value, one step at a time.
set sram_lead 0.35
set lead_tolerance 0.08          ;# more than half of one delay buffer's step
set delay_cell sg13g2_buf_4

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set register_pins {}
foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set sram_clock_pins [get_pins $sram_pins]

set delay_cells {}
for {set step 0} {$step <= 20} {incr step} {
  set register_arrival [mean_arrival $register_pins]
  set sram_arrival [mean_arrival $sram_clock_pins]
  set lead [expr {$register_arrival - $sram_arrival}]
  puts [format "CLOCK registers %.3f ns, SRAMs %.3f ns, lead %.3f ns" $register_arrival $sram_arrival $lead]
  if {abs($lead - $sram_lead) <= $lead_tolerance} {
    break
  }
  if {$lead < $sram_lead} {
    set later $tree_driver
  } else {
    set later $sram_driver
  }
  lappend delay_cells [new_buffer [list -load_pins [list "[$later getName]/A"] -buffer_cell $delay_cell \
    -location $centre -buffer_name pclk_delay -net_name pclk_delay]]
  estimate_parasitics -placement
}
if {abs($lead - $sram_lead) > 2 * $lead_tolerance} {
  puts [format "WARNING CLOCK SRAM lead %.3f ns misses %.1f ns" $lead $sram_lead]
}

# RESULT CLOCK LAG
# The host answers rclk with res_ready, and the result registers capture it at the next pclk
# edge, so rclk leaves the trunk well ahead of the register and SRAM trees. The buffers below
# hold both trees back behind the rclk tap by RESULT_CLOCK_LAG, which the result outputs'
# setup and the insertion cap leave room for.
set root_net [output_net $root]
set rclk_tap "[$rclk_feed getName]/A"
set start_arrival [mean_arrival $register_pins]
set lag_cells {}
for {set step 0} {$step < 12} {incr step} {
  set lag [expr {[mean_arrival $register_pins] - $start_arrival}]
  puts [format "CLOCK registers held %.3f ns behind the rclk tap's start" $lag]
  if {$lag >= $RESULT_CLOCK_LAG - $lead_tolerance} {
    break
  }
  set held {}
  foreach pin [$root_net getITerms] {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[$pin isInputSignal] && $name ne $rclk_tap} {
      lappend held $name
    }
  }
  lappend lag_cells [new_buffer [list -load_pins $held -buffer_cell $delay_cell \
    -location $centre -buffer_name pclk_lag -net_name pclk_lag]]
  estimate_parasitics -placement
}
set lag [expr {[mean_arrival $register_pins] - $start_arrival}]
if {$lag < $RESULT_CLOCK_LAG - $lead_tolerance} {
  error [format "the register tree is only %.3f ns behind the rclk tap, not %.1f ns" $lag $RESULT_CLOCK_LAG]
}
puts [format "CLOCK registers %.3f ns, SRAMs %.3f ns after the lag" [mean_arrival $register_pins] [mean_arrival $sram_clock_pins]]

# RESULT REGISTERS
# The fenced result registers sit in a corner with leaves of their own, which the tree builder
# left early. Each of those leaves is held back by a buffer ahead of it until the registers'
# mean arrival comes within the tolerance of the whole tree's, as the port timing expects.
set fence_group [$block findGroup $RESULT_FENCE]
set fence_pins {}
foreach inst [$fence_group getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend fence_pins "[$inst getName]/CLK"
  }
}
set fence_pins [get_pins $fence_pins]
set fence_cells {}
for {set step 0} {$step < 6} {incr step} {
  set offset [expr {[mean_arrival $fence_pins] - [mean_arrival $register_pins]}]
  puts [format "CLOCK fenced result registers %+.3f ns from the mean" $offset]
  if {$offset >= -$lead_tolerance} {
    break
  }
  set leaves {}
  foreach pin [$fence_group getInsts] {
    set clock [$pin findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    foreach driver [[$clock getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf [$driver getInst]
        if {[lsearch -exact $leaves $leaf] < 0} {
          lappend leaves $leaf
        }
      }
    }
  }
  foreach leaf $leaves {
    lappend fence_cells [new_buffer [list -load_pins [list "[$leaf getName]/A"] -buffer_cell $delay_cell \
      -location [instance_centre $leaf] -buffer_name pclk_result -net_name pclk_result]]
  }
  estimate_parasitics -placement
}

# The trunk is drawn by hand, so the later repairs leave it as it stands.
foreach inst [concat [list $root $tree_driver $sram_driver $rclk_feed $rclk_buffer] $delay_cells $lag_cells $fence_cells] {
  set_dont_touch [get_cells [$inst getName]]
}

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired at both corners with 0.1 ns in hand, which the macros' inputs need. With
# both corners in one session the forwarded rclk gets mixed latencies, and this repair put up
# to 1.2 ns of delay cells on result outputs whose hold had 0.6 ns to spare at sign-off's fast
# corner. Their hold is left to the routed stages, which time each mode and corner as a scene
# of its own.
repair_design
repair_timing -setup
set_false_path -hold -to [get_ports {res_data[*] res_valid}]
repair_hold 0.1

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
report_stage_figures 6_cts
set report [open [stage_report 6_cts.rpt] a]
puts $report [format "pclk_register_arrival_mean_ns %.3f" [mean_arrival $register_pins]]
puts $report [format "pclk_sram_arrival_mean_ns %.3f" [mean_arrival $sram_clock_pins]]
puts $report [format "pclk_lag_behind_rclk_tap_ns %.3f (%d buffers)" $lag [llength $lag_cells]]
puts $report [format "pclk_result_registers_from_mean_ns %+.3f (%d buffers)" \
  [expr {[mean_arrival $fence_pins] - [mean_arrival $register_pins]}] [llength $fence_cells]]
close $report
report_clock_latency -clock pclk

save_stage 6_cts
