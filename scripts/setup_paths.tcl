proc fail {message} {
  puts "FAIL setup_paths: $message"
  exit 1
}

# INPUTS
foreach name {SETUP_DB SETUP_SPEF SETUP_SDC SETUP_DIR PLATFORM_DIR FLOW_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {SETUP_DB SETUP_SPEF SETUP_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
}
file mkdir $::env(SETUP_DIR)
set mode [lindex [split [file rootname [file tail $::env(SETUP_SDC)]] .] end]
set path_report [file join $::env(SETUP_DIR) setup_paths_$mode.rpt]
set table_report [file join $::env(SETUP_DIR) setup_paths_$mode.txt]
set path_count 20

# DESIGN AND PARASITICS
source [file join [file dirname [info script]] .. flow scripts open.tcl]
if {[catch {read_db $::env(SETUP_DB)} message]} {
  fail "$::env(SETUP_DB): $message"
}
if {[ord::get_db_block] eq "NULL"} {
  fail "$::env(SETUP_DB) holds no block"
}

# A SPEF whose names do not match the netlist only warns, so every warning counts as a load failure,
# and so does any net left without parasitics.
sta::redirect_string_begin
set failed [catch {read_spef $::env(SETUP_SPEF)} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  fail "$::env(SETUP_SPEF) does not load: $message"
}
set warnings [regexp -all -line {^\[WARNING} $output]
if {$warnings > 0} {
  fail "$::env(SETUP_SPEF): $warnings warnings while reading it"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in report_parasitic_annotation"
}
if {$unannotated > 0} {
  fail "$::env(SETUP_SPEF): $unannotated drivers have no parasitics"
}

# CONSTRAINTS
# The SDC measures its port budgets from the mean clock arrival, so it is read after the SPEF.
set ::clock_tree_built 1
if {[catch {read_constraints $::env(SETUP_SDC)} message]} {
  fail $message
}

# WORST PATHS
# The ends are read out before the first report_checks, which frees them.
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  fail "no setup paths in mode $mode"
}
set rows {}
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
  set start_pin [get_property $end startpoint]
  set points [get_property $end points]
  set depth 0
  set buffers 0
  set cell_delay 0.0
  set net_delay 0.0
  set previous [sta::time_sta_ui [[lindex $points 0] arrival]]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {![$pin is_driver]} {
      set net_delay [expr {$net_delay + $delay}]
      continue
    }
    set cell_delay [expr {$cell_delay + $delay}]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[[$pin instance] cell] name]]} {
      incr buffers
    } else {
      incr depth
    }
  }
  lappend rows [list $start_pin [$end pin] [sta::time_sta_ui [$end slack]] $depth $buffers $cell_delay $net_delay]
}

# Centre of a pin's instance, or of a port's pin shape, in microns.
proc location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# FULL PATHS
# Each path is reported again from its startpoint to its endpoint, which gives the tool's own path
# group and clock network delays.
set file [open $path_report w]
set table {}
set rank 0
foreach row $rows {
  lassign $row start_pin end_pin slack depth buffers cell_delay net_delay
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  lassign [location $start_pin] start_x start_y
  lassign [location $end_pin] end_x end_y
  set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  incr rank
  sta::redirect_string_begin
  report_checks -path_delay max -from $start_pin -to $end_pin -fields {slew cap fanout input_pin} -digits 1
  set text [sta::redirect_string_end]
  set blocks {}
  foreach block [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $block -> block_slack]} {
      lappend blocks [list $block_slack $block]
    }
  }
  if {[llength $blocks] == 0} {
    fail "no path from $start_name to $end_name in report_checks"
  }
  lassign [lindex [lsort -real -index 0 $blocks] 0] block_slack block
  if {abs($block_slack - $slack) > 0.1} {
    fail "report_checks gives $block_slack ps from $start_name to $end_name, the path search $slack ps"
  }
  if {![regexp -line {^Path Group: (.*)$} $block -> group]} {
    fail "no path group for $end_name"
  }
  set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $block]
  if {[llength $latencies] == 4} {
    set skew [format %.1f [expr {[lindex $latencies 3] - [lindex $latencies 1]}]]
  } else {
    set skew -
  }

  # The search starts the path at the register output, so the clock-to-output delay comes from the
  # report line of that pin. A driver's line holds fanout, capacitance, slew, delay and time.
  set launch -
  set fanout 0
  foreach line [split $block \n] {
    set words [regexp -all -inline {\S+} $line]
    set edge [lsearch -regexp $words {^[\^v]$}]
    if {$edge == 5} {
      set fanout [expr {max($fanout, [lindex $words 0])}]
      if {[lindex $words 6] eq $start_name && ![$start_pin is_top_level_port]} {
        set launch [lindex $words 3]
        set cell_delay [expr {$cell_delay + $launch}]
      }
    }
  }
  if {$launch eq "-" && ![$start_pin is_top_level_port]} {
    fail "no clock-to-output delay of $start_name in its report"
  }

  puts $file "Rank $rank\n"
  puts $file $block
  puts $file ""
  set data_delay [expr {$cell_delay + $net_delay}]
  lappend table [list $rank [format %.1f $slack] $group $depth $buffers $fanout $launch \
    [format %.0f [expr {100.0 * $cell_delay / $data_delay}]] [format %.0f [expr {100.0 * $net_delay / $data_delay}]] \
    $skew [format %.0f $span] $start_name $end_name]
}
close $file

# TABLE
set file [open $table_report w]
puts $file [format "setup paths, mode %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $worst $total]
puts $file "database $::env(SETUP_DB)"
puts $file "parasitics $::env(SETUP_SPEF)"
puts $file "constraints $::env(SETUP_SDC)"
puts $file ""
puts $file "Depth counts the logic cells of the data path, buffers its buffers and inverters, and fanout is"
puts $file "its largest. Launch is the startpoint's clock-to-output delay. Cell% and net% split the data path"
puts $file "delay from the launch clock pin. Skew is the capture minus the launch clock network delay, and span"
puts $file "the Manhattan distance from start to end cell in um. Times are in ps."
puts $file ""
set format "%4s %7s  %-10s %5s %7s %6s %6s %5s %4s %6s %4s  %s -> %s"
puts $file [format $format rank slack group depth buffers fanout launch cell% net% skew span startpoint endpoint]
foreach line $table {
  puts $file [format $format {*}$line]
}
close $file

set file [open $table_report r]
puts -nonewline [read $file]
close $file
puts "setup_paths: [llength $table] paths in $table_report, full paths in $path_report"
