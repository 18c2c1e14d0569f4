# Signal layers on the routed database.
#
# The requirement: signals route on Metal1 to Metal5; TopMetal1 and TopMetal2 carry power. The
# check decodes every wire and special wire of every net that is not a supply and fails on any
# path, rectangle or via above the top signal layer. A top-level port pin above that layer
# passes only where it lies on a bond pad of its own net, which is where the pad ring puts the
# chip's ports; every other port pin above it fails. It fails too when it decodes no wire at all.

# LIMIT
set top_signal_layer Metal5

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set units [$block getDbUnitsPerMicron]
set limit_layer [$tech findLayer $top_signal_layer]
if {$limit_layer eq "NULL"} {
  puts "SIGNAL LAYERS FAIL: the technology has no layer $top_signal_layer"
  exit 1
}
set limit_level [$limit_layer getRoutingLevel]

# A layer is above the limit when it is a routing layer of a higher level, or a cut layer
# between two such layers or between the limit and the next one up.
proc above_limit {layer} {
  global limit_level
  set level [$layer getRoutingLevel]
  if {$level > 0} {
    return [expr {$level > $limit_level}]
  }
  set upper [$layer getUpperLayer]
  if {$upper ne "NULL" && [$upper getRoutingLevel] > $limit_level} {
    return 1
  }
  return 0
}

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# NETS
set nets_checked 0
set wired_nets 0
set decoded 0
set shapes_by_layer [dict create]
set violations {}
set port_pins_on_pads 0

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  incr nets_checked
  set name [$net getName]

  # ROUTED WIRES
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set layer NULL
      set what ""
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set what path
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set layer [$decoder getLayer]
        set what rectangle
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
        set what "via [[$decoder getVia] getName]"
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
        set what "via [[$decoder getTechVia] getName]"
      }
      if {$layer eq "NULL"} {
        continue
      }
      incr decoded
      dict incr shapes_by_layer [$layer getName]
      if {[above_limit $layer]} {
        lappend violations "wire $name: $what on [$layer getName]"
      }
    }
    odb::delete_dbWireDecoder $decoder
  }

  # SPECIAL WIRES
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      incr decoded
      dict incr shapes_by_layer [$layer getName]
      if {[above_limit $layer]} {
        lappend violations "special wire $name on [$layer getName] at ([microns [$box xMin]], [microns [$box yMin]]) um"
      }
    }
  }

  # PORT PINS
  # A pin above the limit must lie inside a bond pad (a cover cell) on the same net.
  set pads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isCover]} {
      lappend pads $inst
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {![above_limit $layer]} {
          continue
        }
        set on_pad ""
        foreach inst $pads {
          set bbox [$inst getBBox]
          if {[$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax]
              && [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax]} {
            set on_pad [$inst getName]
          }
        }
        if {$on_pad ne ""} {
          incr port_pins_on_pads
        } else {
          lappend violations "port pin [$bterm getName] on [$layer getName] at ([microns [$box xMin]], [microns [$box yMin]]) um, on no bond pad of its net"
        }
      }
    }
  }
}

# REPORT
set ok [expr {[llength $violations] == 0 && $decoded > 0 && $wired_nets > 0}]
set report [open [file join $::env(CHECK_REPORTS) signal_layers.rpt] w]
foreach channel [list stdout $report] {
  puts $channel "database $::env(CHECK_ODB)"
  puts $channel "top signal layer $top_signal_layer"
  puts $channel [format "signal nets %d, with routed wires %d, shapes and vias decoded %d (vias under their upper layer)" \
    $nets_checked $wired_nets $decoded]
  foreach layer [lsort [dict keys $shapes_by_layer]] {
    puts $channel [format "  %-10s %d" $layer [dict get $shapes_by_layer $layer]]
  }
  puts $channel "port pins above $top_signal_layer on bond pads of their own nets: $port_pins_on_pads"
  foreach line [lrange $violations 0 49] {
    puts $channel "ABOVE $line"
  }
  if {[llength $violations] > 50} {
    puts $channel "... [expr {[llength $violations] - 50}] more"
  }
  if {$decoded == 0 || $wired_nets == 0} {
    puts $channel "SIGNAL LAYERS FAIL: no routed signal wire was decoded"
  } elseif {!$ok} {
    puts $channel "SIGNAL LAYERS FAIL: [llength $violations] shapes above $top_signal_layer"
  } else {
    puts $channel "SIGNAL LAYERS PASS: no signal wire or via above $top_signal_layer"
  }
}
close $report
if {!$ok} {
  exit 1
}
