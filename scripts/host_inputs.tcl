# LIMITS
# The SPI and JTAG hosts launch these inputs after the falling edge of their clock.
set host_inputs {spi_cs_n sclk spi_mosi sclk jtag_tms tck jtag_tdi tck}

source [file join [file dirname [info script]] .. tools backend_hooks.tcl]

# DESIGN
foreach lib $::env(KIT_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_for_timing

# PATHS
# The launch edge is read from the path report, where the input delay's clock edge opens the
# data path.
proc path_text {port delay} {
  set file [file join $::env(CHECK_REPORTS) host_inputs_[pid].txt]
  report_checks -from [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 3 > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

set report [open [file join $::env(CHECK_REPORTS) host_inputs.rpt] w]
set failures 0
foreach {port clock} $host_inputs {
  set lines {}
  foreach delay {max min} {
    set text [path_text $port $delay]
    if {![regexp -line "clock $clock \\((rise|fall) edge\\)" $text -> edge]} {
      set edge none
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
      set slack none
    }
    lappend lines [list $delay $edge $slack]
    if {$edge ne "fall" || $slack eq "none" || $slack < 0} {
      incr failures
    }
  }
  foreach channel [list stdout $report] {
    foreach line $lines {
      lassign $line delay edge slack
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $channel [format "%-9s launched at %s %s edge, %s slack %s ns" $port $clock $edge $check $slack]
    }
  }
}

foreach channel [list stdout $report] {
  puts $channel "constraints $::env(FLOW_SDC), database $::env(CHECK_ODB), slow corner"
  if {$failures > 0} {
    puts $channel "HOST INPUTS FAIL: $failures of 8 paths not launched at the falling edge or with negative slack"
  } else {
    puts $channel "HOST INPUTS PASS: every SPI and JTAG input timed from the falling edge, slack not negative"
  }
}
close $report
if {$failures > 0} {
  exit 1
}
