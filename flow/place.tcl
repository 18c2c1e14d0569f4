source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_common.tcl]

load_stage 2_pdn

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST PLACEMENT
# A quick wire-length placement gives the flip-flops the positions that order the chains.
# RESULT FENCE
# Every cell from the res_ready pad forward to the first flip-flops (the output registers, the
# output state and the FIFO read pointer) joins the fence that the floorplan drew beside that
# pad. The cone is traced here, after the scan swap has replaced the flip-flops.
proc ready_cone {pad limit} {
  set seen [dict create]
  set nets [list [[$pad findITerm p2c] getNet]]
  set cone {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || [dict exists $seen [$inst getName]] || ![[$inst getMaster] isCore]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cone $inst
      if {[llength $cone] > $limit} {
        error "the cone behind [$pad getName] passes $limit cells"
      }
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cone
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup $RESULT_FENCE]
if {$group eq "NULL"} {
  error "the floorplan has no fence $RESULT_FENCE"
}
set ready_pad ""
foreach pin [[[$block findBTerm res_ready] getNet] getITerms] {
  if {[[[$pin getInst] getMaster] isPad]} {
    set ready_pad [$pin getInst]
  }
}
if {$ready_pad eq ""} {
  error "no pad on res_ready"
}
set cone [ready_cone $ready_pad $RESULT_FENCE_CELLS]
set registers 0
set fenced_area 0.0
foreach inst $cone {
  $group addInst $inst
  set master [$inst getMaster]
  set fenced_area [expr {$fenced_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master findMTerm CLK] ne "NULL"} {
    incr registers
  }
}
set fence_area 0.0
foreach box [[$group getRegion] getBoundaries] {
  set fence_area [expr {$fence_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts [format "FENCE %s: %d cells (%d flip-flops), %.0f of %.0f um2" $RESULT_FENCE [llength $cone] $registers \
  $fenced_area $fence_area]
if {$registers == 0} {
  error "no flip-flop behind the res_ready pad"
}
if {$fenced_area > $RESULT_FENCE_FILL * $fence_area} {
  error "the fence $RESULT_FENCE holds too little room for its [llength $cone] cells"
}

global_placement -density $PLACE_DENSITY -pad_left 1 -pad_right 1

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIE CELLS
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# PLACEMENT
set placement_options [list -incremental -density $PLACE_DENSITY -pad_left 1 -pad_right 1]
if {$GPL_TIMING_DRIVEN} {
  lappend placement_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# ELECTRICAL REPAIR
# This also builds the buffer tree of the scan enable net.
estimate_parasitics -placement
repair_design

# New cells take their supplies from the rules of the grid stage.
global_connect

report_design_area
save_stage 4_gpl
write_def [file join $::env(RESULTS_DIR) 4_gpl.def]
