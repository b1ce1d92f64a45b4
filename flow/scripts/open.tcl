set_thread_count $::env(FLOW_THREADS)

# SLOW-CORNER LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# A constraint that names nothing only warns in OpenSTA, so every warning from the SDC stops the stage.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "constraints: $message"
  }
  set warnings [regexp -all -line {^\[WARNING} $output]
  if {$warnings > 0} {
    error "constraints: $warnings warnings while reading $sdc"
  }
}

# Every endpoint must be constrained and every register clocked.
proc check_constraints {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [sta::redirect_string_end]
  set file [open $report w]
  puts -nonewline $file $output
  close $file
  if {[string trim $output] ne ""} {
    puts -nonewline $output
    stage_error "check_setup found unconstrained endpoints, unclocked registers, loops or clock faults"
  }
}

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    stage_error "$unconnected supply pins are not connected"
  }
}

# SCAN ENABLE SETTLING
# The flow constraints hold scan_en to its settle budget. The last scan flop or clock gate to see a
# change gives the settle time.
proc report_scan_enable {stage} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    stage_error "no timed path from scan_en"
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "%s: scan_en settles in %.1f ps at %s, slack %.1f ps against its budget" $stage $arrival \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
