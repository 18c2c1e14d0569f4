source [file join [file dirname [info script]] load.tcl]

# One corner per session, because with several corners loaded the model of the fast corner
# takes the slow corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
set library $::env(DESIGN_NAME)_$::env(HANDOFF_NAME)
foreach lib $::env(KIT_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) final.odb]

# PARASITICS
# Sign-off's extraction of the same layout, so that the model agrees with the sign-off timing.
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# Only the nets from a port to its bond pad may lack parasitics, because their only shapes are
# the pad's own pins.
set annotation [file join $::env(HANDOFF_DIR) $library.annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set missing {}
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne "" || [string match u_pad_*/pad $name]} {
    continue
  }
  lappend missing $name
}
close $stream
if {[llength $missing] > 0} {
  error "[llength $missing] drivers without parasitics, such as [lrange $missing 0 4]"
}

# MODEL
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) \
  [file join $::env(HANDOFF_DIR) $library.lib]
