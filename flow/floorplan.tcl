source [file join [file dirname [info script]] load.tcl]

# NETLIST
read_kit_lefs
read_kit_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# OUTLINE
# The core holds the macros and the netlist's cells at the utilization target, and the die adds
# the core ring space, the pad depth, the bond pad and the seal ring offset on every side:
#   core side = sqrt((macro area + cell area) / CORE_UTILIZATION)
#   die side  = core side + 2 * (CORE_RING_SPACE + IO_LENGTH + IO_BONDPAD_SIZE + IO_SEALRING_OFFSET)
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set core_side [expr {sqrt(($macro_area + $cell_area) / $CORE_UTILIZATION)}]
set core_width [snap_up $core_side $site_width]
set core_height [snap_up $core_side $row_height]
set pad_ring [expr {$CORE_RING_SPACE + $IO_LENGTH + $IO_BONDPAD_SIZE + $IO_SEALRING_OFFSET}]
set die_side [snap_up [expr {max($core_width, $core_height) + 2 * $pad_ring}] 1.0]
set core_x [snap_down [expr {($die_side - $core_width) / 2}] $site_width]
set core_y [snap_down [expr {($die_side - $core_height) / 2}] $row_height]

puts [format "OUTLINE macro area %.0f um2, cell area %.0f um2, utilization %.2f" \
  $macro_area $cell_area $CORE_UTILIZATION]
puts [format "OUTLINE core side sqrt((%.0f + %.0f) / %.2f) = %.1f um, core %.2f x %.2f um, die %.0f x %.0f um" \
  $macro_area $cell_area $CORE_UTILIZATION $core_side $core_width $core_height $die_side $die_side]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $PLACE_SITE

# TRACKS
# The cells' pins sit on a 0.48 um by 0.42 um grid, which the kit's default tracks miss.
foreach layer $TRACK_LAYERS {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1
make_tracks TopMetal2

# PAD LOOKUP
# A signal pad is known by the port on its pad pin, a supply pad by its master.
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pad_of_port [dict create]
set supply_pads [dict create VDD {} VSS {} IOVDD {} IOVSS {}]
set pad_count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isPad]} {
    continue
  }
  set master_name [$master getName]
  if {[dict exists $supply_masters $master_name]} {
    dict lappend supply_pads [dict get $supply_masters $master_name] [$inst getName]
    incr pad_count
    continue
  }
  set pad_pin [$inst findITerm pad]
  if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
    continue
  }
  foreach port [[$pad_pin getNet] getBTerms] {
    dict set pad_of_port [$port getName] [$inst getName]
  }
  incr pad_count
}
puts "PADS $pad_count pads, [dict size $pad_of_port] signal ports"

# PAD RING
# The pads' supply pins join the core and I/O nets before the ring is joined by abutment, so
# the ring carries the chip's own supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The pad sites are made here, because not every view of the I/O library defines a corner site.
make_fake_io_site -name pad_site -width 1 -height $IO_LENGTH
make_fake_io_site -name pad_corner_site -width $IO_LENGTH -height $IO_LENGTH
make_io_sites \
  -horizontal_site pad_site \
  -vertical_site pad_site \
  -corner_site pad_corner_site \
  -offset [expr {$IO_SEALRING_OFFSET + $IO_BONDPAD_SIZE}]

# Pads stand at an even pitch along each side, centred in their slots and on whole microns,
# so the I/O fillers close every gap. pclk takes the slot above the west side's middle.
set side_start [expr {$IO_SEALRING_OFFSET + $IO_BONDPAD_SIZE + $IO_LENGTH}]
set side_length [expr {$die_side - 2 * $side_start}]

# A supply pad whose name ends in its side's letter (u_pad_vdd_w0) is taken for that side first.
set placed_pads {}
foreach {row side pins} [list IO_WEST w $IO_WEST_PINS IO_SOUTH s $IO_SOUTH_PINS IO_EAST e $IO_EAST_PINS IO_NORTH n $IO_NORTH_PINS] {
  set pitch [expr {$side_length / [llength $pins]}]
  set slot 0
  foreach pin $pins {
    if {[dict exists $supply_pads $pin]} {
      set names [dict get $supply_pads $pin]
      if {[llength $names] == 0} {
        error "no $pin supply pad left for $row"
      }
      set index [lsearch -regexp $names "_$side\\d+\$"]
      if {$index < 0} {
        set index 0
      }
      set pad [lindex $names $index]
      dict set supply_pads $pin [lreplace $names $index $index]
    } elseif {[dict exists $pad_of_port $pin]} {
      set pad [dict get $pad_of_port $pin]
    } else {
      error "no pad drives port $pin"
    }
    set location [expr {round($side_start + ($slot + 0.5) * $pitch - $IO_WIDTH / 2)}]
    place_pad -row $row -location $location $pad
    lappend placed_pads $pad
    incr slot
  }
}
dict for {kind names} $supply_pads {
  if {[llength $names] > 0} {
    error "$kind supply pads without a side: $names"
  }
}
if {[llength $placed_pads] != $pad_count} {
  error "placed [llength $placed_pads] of $pad_count pads"
}

place_corners $IO_CORNER_CELL
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$IO_FILLER_CELLS
}
global_connect
connect_by_abutment

# BOND PADS
place_bondpad -bond $IO_BONDPAD_NAME -offset [list [expr {($IO_WIDTH - $IO_BONDPAD_SIZE) / 2}] [expr {-$IO_BONDPAD_SIZE}]] $placed_pads
remove_io_rows

# MACRO LOOKUP
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match RM_IHPSG13_2P_1024x32* $master] && [regexp {rowbuf(\d)} $name -> index]} {
    dict set macros rowbuf$index $inst
  } elseif {[string match RM_IHPSG13_2P_256x16* $master] && [string match *parent* $name]} {
    dict set macros parent $inst
  } elseif {[string match RM_IHPSG13_1P_256x64* $master] && [regexp {tile\D*(\d+)} $name -> index]} {
    dict set macros tile$index $inst
  } elseif {[string match RM_IHPSG13_1P_256x64* $master] && [string match *desc* $name]} {
    dict set macros descriptor $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
set tiles [llength [dict keys $macros tile*]]
foreach key [list rowbuf0 rowbuf1 parent descriptor] {
  if {![dict exists $macros $key]} {
    error "macro $key not found"
  }
}
for {set index 0} {$index < $tiles} {incr index} {
  if {![dict exists $macros tile$index]} {
    error "record tile $index not found"
  }
}

proc place_at {inst x y orientation} {
  set x [snap_down $x $::TRACK_PITCH_X]
  set y [snap_down $y $::TRACK_PITCH_Y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-60s %-3s x %8.2f y %8.2f" [$inst getName] $orientation $x $y]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set core_middle [expr {$core_y + $core_height / 2}]

# WEST COLUMN
# The row buffers face each other across the front end's logic band, level with the pixel pads.
# The parent table hangs below the lower one with its pins up, so its wires turn east to the
# linker along the channel between them.
set rowbuf0 [dict get $macros rowbuf0]
set rowbuf1 [dict get $macros rowbuf1]
set parent [dict get $macros parent]
place_at $rowbuf0 $core_x [expr {$core_middle + $FRONT_BAND_HEIGHT / 2}] R0
set rowbuf1_y [expr {$core_middle - $FRONT_BAND_HEIGHT / 2 - [macro_height $rowbuf1]}]
place_at $rowbuf1 $core_x $rowbuf1_y MX
set parent_x [expr {$core_x + [macro_width $rowbuf1] - [macro_width $parent]}]
place_at $parent $parent_x [expr {$rowbuf1_y - $PARENT_CHANNEL - [macro_height $parent]}] MX

# RECORD COLUMN
# Tile 0 is at the bottom and the descriptor at the top, next to the finalizer and the
# north-east result pads. Each macro has its lane strip below its pin edge, and the strips
# share out the height that the macros leave.
set descriptor [dict get $macros descriptor]
set record_width [macro_width $descriptor]
set record_height [macro_height $descriptor]
set record_x [expr {$core_right - $RESULT_CHANNEL - $record_width}]
set slot_height [expr {$core_height / ($tiles + 1)}]
for {set index 0} {$index <= $tiles} {incr index} {
  if {$index == $tiles} {
    set inst $descriptor
  } else {
    set inst [dict get $macros tile$index]
  }
  set slot_top [expr {$core_y + ($index + 1) * $slot_height}]
  place_at $inst $record_x [expr {$slot_top - $record_height}] R0
}
puts [format "RECORD strip %.1f um below each record macro" [expr {$slot_height - $record_height}]]

# KEEP-OUTS
cut_rows -halo_width_x [lindex $MACRO_PLACE_HALO 0] -halo_width_y [lindex $MACRO_PLACE_HALO 1]

# RESULT FENCE
# The host's res_ready comes from its rclk edge and reaches the result registers less than
# half a nanosecond before they capture, so the cells between the res_ready pad and the first
# flip-flops are fenced in the top of the channel east of the record column, beside that pad.
# Placement fills the fence, once the flip-flops have their scan versions.
set channel_x [expr {$record_x + $record_width + [lindex $MACRO_PLACE_HALO 0]}]
set ready_pad [$block findInst [dict get $pad_of_port res_ready]]
set pad_box [$ready_pad getBBox]
set pad_y [microns [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
set fence_x0 [snap_up $channel_x $site_width]
set fence_x1 $core_right
set fence_y1 [expr {min($core_top, $core_y + [snap_up [expr {$pad_y + $RESULT_FENCE_HEIGHT / 2 - $core_y}] $row_height])}]
set fence_y0 [expr {$fence_y1 - [snap_up $RESULT_FENCE_HEIGHT $row_height]}]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block $RESULT_FENCE]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
  [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
odb::dbGroup_create $region $RESULT_FENCE
puts [format "FENCE %s %.2f %.2f %.2f %.2f um" $RESULT_FENCE $fence_x0 $fence_y0 $fence_x1 $fence_y1]

# The result wires run down the channel east of the record column, so below the fence it takes
# only repeaters.
create_blockage -region [list $channel_x $core_y $core_right $fence_y0] -max_density $RESULT_CHANNEL_DENSITY

# REPORT
set report [open [stage_report 1_floorplan.rpt] w]
puts $report [format "die_side_um %.2f" $die_side]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_x $core_y [expr {$core_x + $core_width}] $core_top]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "result_fence_um %.2f %.2f %.2f %.2f" $fence_x0 $fence_y0 $fence_x1 $fence_y1]
puts $report [format "utilization_pct %.1f" [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
foreach inst [lsort [dict values $macros]] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

save_stage 1_floorplan
write_def [file join $::env(RESULTS_DIR) 1_floorplan.def]
