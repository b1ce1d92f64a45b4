proc fail {message} {
  puts "b0_survey: FAIL $message"
  exit 1
}

# INPUTS
foreach name {SURVEY_DB SURVEY_SPEF SURVEY_SDC SURVEY_CORNER SURVEY_MODE SURVEY_OUT SURVEY_DONT_USE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SURVEY_CORNER)
set mode $::env(SURVEY_MODE)
if {$corner ni {SS FF}} {
  fail "SURVEY_CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  fail "SURVEY_MODE is $mode, not func or shift"
}
foreach name {SURVEY_DB SURVEY_SPEF SURVEY_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
}
set platform $::env(PLATFORM_DIR)
set out $::env(SURVEY_OUT)
file mkdir $out
set prefix [file join $out ${corner}_$mode]
file delete -force $prefix.txt $prefix.nets.tsv $prefix.hold.tsv

# The fast and typical RVT XOR cells list their arcs apart from the slow ones (STA-1111), and
# paths between the two asynchronous clocks find no common period (STA-1010).
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1010

# LIBRARIES
# One corner a session, because with several loaded the fast corner took slow delays.
# The GCLK arcs of the ICG cells carry the condition ENA + !ENA SE, under which OpenSTA passes no
# clock edge once scan_en is held at 1, so in shift every gated register would go untimed. The
# sequential views are read from run-time copies without that condition.
file mkdir $out/liberty
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    if {$group eq "SEQ"} {
      set copy $out/liberty/[regsub {\.gz$} [file tail $library] ""]
      set channel [open $library r]
      if {[string match *.gz $library]} {
        zlib push gunzip $channel
      }
      set text [read $channel]
      close $channel
      set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$removed == 0} {
        fail "no clock gate condition found in $library"
      }
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      set library $copy
    }
    read_liberty $library
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DATABASE AND PARASITICS
if {[catch {read_db $::env(SURVEY_DB)} message]} {
  fail "$::env(SURVEY_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(SURVEY_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Every driver must be annotated, and a net that the SPEF names but the design lacks only warns,
# so a warning fails the survey too.
proc read_parasitics {spef} {
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    fail "$spef: $message"
  }
  set warnings [regexp -all -line {^\[WARNING} $output]
  if {$warnings > 0} {
    puts -nonewline $output
    fail "$warnings warnings while reading $spef"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> missing partial]} {
    fail "no parasitic annotation report"
  }
  if {$missing > 0 || $partial > 0} {
    fail "$spef leaves $missing drivers unannotated and $partial partly annotated"
  }
}
read_parasitics $::env(SURVEY_SPEF)

# CONSTRAINTS
# The port delays count from the clock arrival that the timer gives while the SDC is read, and the
# timer then keeps each net's reduced model, so the parasitics are read again after it.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SURVEY_SDC)} message]
set output [sta::redirect_string_end]
if {$failed} {
  fail "$::env(SURVEY_SDC): $message"
}
if {[regexp -all -line {^\[WARNING} $output] > 0} {
  puts -nonewline $output
  fail "warnings while reading $::env(SURVEY_SDC)"
}
read_parasitics $::env(SURVEY_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The limits are read back from the timer, so the survey measures what the SDC set.
write_sdc -no_timestamp $prefix.sdc
set channel [open $prefix.sdc r]
set written [read $channel]
close $channel
file delete $prefix.sdc
set hold_uncertainty {}
foreach clock {clk ring_clk} {
  if {![regexp "set_clock_uncertainty -hold (\[0-9.\]+) $clock\n" $written -> value]} {
    fail "no hold uncertainty on $clock"
  }
  lappend hold_uncertainty $value
}
if {[llength [lsort -unique $hold_uncertainty]] != 1} {
  fail "hold uncertainty differs between the clocks: $hold_uncertainty"
}
set hold_uncertainty [lindex $hold_uncertainty 0]
if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $written -> slew_limit]} {
  fail "no design transition limit in the constraints"
}
set slew_limit [expr {double($slew_limit)}]

# TIMING
# Times are in ps, as the libraries give them.
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no timed path (worst slack $value)"
  }
}

# HOLD ENDPOINTS
# Endpoints within 10 ps of a miss are counted too, because every buffer and resize of the ECO
# moves hold on the nets around it.
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

set hold_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 10]
set hold_bands [dict create below_0 0 0_to_5 0 5_to_10 0]
set hold_misses {}
foreach end $hold_ends {
  set slack [get_property $end slack]
  if {$slack < 0} {
    dict incr hold_bands below_0
    lappend hold_misses [list $slack [get_property $end startpoint] [get_property $end endpoint]]
  } elseif {$slack < 5} {
    dict incr hold_bands 0_to_5
  } else {
    dict incr hold_bands 5_to_10
  }
}

# Hold buffers needed, from the delay of the hold buffer most used in the database, measured from
# its input to its output at this corner.
set hold_masters [dict create]
set hold_sample [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [[$inst getMaster] getName]
    dict incr hold_masters $master
    dict lappend hold_sample $master [$inst getName]
  }
}
set hold_buffer_delay 0.0
set hold_buffer_master none
if {[dict size $hold_masters] > 0} {
  set hold_buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0]
  set delays {}
  foreach name [lrange [dict get $hold_sample $hold_buffer_master] 0 199] {
    set rise [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    set fall [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
    if {abs($rise) < 1e6 && abs($fall) < 1e6} {
      lappend delays [expr {min($rise, $fall)}]
    }
  }
  if {[llength $delays] > 0} {
    set hold_buffer_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  }
}
set hold_buffers 0
set hold_by_unit [dict create]
set hold_by_group [dict create]
foreach miss $hold_misses {
  lassign $miss slack start end
  if {$hold_buffer_delay <= 0} {
    fail "no hold buffer delay measured for $hold_buffer_master, so the misses cannot be estimated"
  }
  incr hold_buffers [expr {int(ceil(-$slack / $hold_buffer_delay))}]
  dict incr hold_by_unit [unit $end]
  dict incr hold_by_group "[unit $start] -> [unit $end]"
}

# DATA-NET TRANSITION
# Each net takes the worst transition of its pins, the driver's and the loads'. A net is a clock
# net when its driver is in the clock network; those keep the clock-path limit and are left out.
proc net_pins {net} {
  set pins [get_pins -quiet -of_objects $net]
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port ne "NULL" && [get_property $port direction] ni {power ground}} {
      lappend pins [sta::get_port_pin_error pin $port]
    }
  }
  return $pins
}

set net_slews [dict create]
set over_limit_pins 0
set worst_data_slew 0.0
set worst_data_pin none
set data_nets 0
foreach net [get_nets *] {
  set pins [net_pins $net]
  if {[llength $pins] < 2} {
    continue
  }
  set driver ""
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr over_limit_pins
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    set direction [get_property $pin direction]
    set port [$pin is_top_level_port]
    if {($port && $direction eq "input") || (!$port && $direction eq "output")} {
      set driver $pin
    }
  }
  if {$driver eq "" || [sta::is_clock $driver]} {
    continue
  }
  incr data_nets
  if {$worst > $worst_data_slew} {
    set worst_data_slew $worst
    set worst_data_pin [get_full_name $worst_pin]
  }
  if {$worst > $slew_limit} {
    dict set net_slews [get_full_name $net] [list $net $driver $worst]
  }
}
if {$data_nets == 0} {
  fail "no data nets found"
}

# The timer's own count of pins over their limit must equal this one, or nets were missed.
set timer_count [sta::max_slew_violation_count]
if {$timer_count != $over_limit_pins} {
  fail "the timer counts $timer_count pins over their transition limit, the net survey $over_limit_pins"
}

# ROUTED LENGTH
# The sum of the routed segments of a net, vias left out.
set decoder [odb::dbWireDecoder]
proc routed_length {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder $::decoder
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    if {$opcode in {0 1 2 3}} {
      set previous {}
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$previous ne {}} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($length) / $::dbu}]
}

# DRIVERS
# Flops, macros, clock gates and ports stay as they are in the ECO: a flop or a gate that changes
# size changes the load on the fixed clock tree.
proc driver_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|DLL)} $name]} {
    return flop
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[string match TIE* $name]} {
    return tie
  }
  return logic
}

# A cell name gives its function, drive and threshold voltage (NAND2xp5_ASAP7_75t_R, BUFx12f_ASAP7_75t_SL).
proc cell_parts {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function size fast vt]} {
    return {}
  }
  set drive [expr {[string map {p .} [regsub {^p} $size 0p]] + 0.0}]
  return [list $function $drive $fast $vt]
}

proc dont_use {name} {
  foreach pattern $::env(SURVEY_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Larger sizes of a cell, same function and threshold voltage, smallest first. Flops are
# tried outside the don't-use list, which names every scan flop.
proc larger_sizes {name} {
  set parts [cell_parts $name]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts function drive fast vt
  set found {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set candidate [get_name $cell]
    set candidate_parts [cell_parts $candidate]
    if {$candidate_parts eq {} || [lindex $candidate_parts 0] ne $function} {
      continue
    }
    if {![regexp {^(SDF|DFF)} $candidate] && [dont_use $candidate]} {
      continue
    }
    set candidate_drive [lindex $candidate_parts 1]
    if {$candidate_drive > $drive || ($candidate_drive == $drive && $fast eq "" && [lindex $candidate_parts 2] eq "f")} {
      lappend found [list $candidate $candidate_drive [lindex $candidate_parts 2]]
    }
  }
  return [lmap entry [lsort -index 1 -real [lsort -index 2 $found]] { lindex $entry 0 }]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [net_pins $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The smallest larger size that brings the net within the limit without taking the nets at the
# driver's inputs over it, or "" when none does. The database is left as it was.
proc resize_fix {driver net} {
  set inst [get_cells -of_objects $driver]
  set original [get_property $inst ref_name]
  set input_nets {}
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set input_net [get_nets -quiet -of_objects $pin]
    if {$input_net ne ""} {
      lappend input_nets $input_net
    }
  }
  set fix ""
  foreach candidate [larger_sizes $original] {
    replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
    if {[get_property $inst ref_name] ne $candidate} {
      fail "[get_full_name $inst] could not be resized to $candidate"
    }
    set fits [expr {[net_worst_slew $net] <= $::slew_limit}]
    foreach input_net $input_nets {
      if {[net_worst_slew $input_net] > $::slew_limit} {
        set fits 0
      }
    }
    if {$fits} {
      set fix $candidate
      break
    }
  }
  replace_cell $inst [lindex [get_lib_cells */$original] 0]
  return $fix
}

# The unit of a net is that of its driver, else that of the net's own name, else, for logic that
# synthesis left without a hierarchical name, the unit that most of the registers, macros, gates
# and ports it first reaches belong to.
proc net_unit {net driver} {
  set driver_unit [unit $driver]
  if {$driver_unit ne "top"} {
    return $driver_unit
  }
  if {[regexp {^([^./]+)\.} [get_full_name $net] -> net_unit]} {
    return $net_unit
  }
  set units [dict create]
  set seen [dict create]
  set level [list $net]
  while {[llength $level] > 0 && [dict size $units] == 0 && [dict size $seen] < 2000} {
    set next {}
    foreach current $level {
      foreach pin [net_pins $current] {
        if {$pin eq $driver || [get_property $pin direction] ne "input" && ![$pin is_top_level_port]} {
          continue
        }
        set found [unit $pin]
        if {$found ne "top"} {
          dict incr units $found
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {[dict exists $seen [get_full_name $inst]]} {
          continue
        }
        dict set seen [get_full_name $inst] 1
        foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend next $output_net
          }
        }
      }
    }
    set level $next
  }
  if {[dict size $units] == 0} {
    return top
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $units]] 0]
}

# NETS OVER THE LIMIT
# Each net gets one class, tried in this order:
# - resize: a larger size of its logic driver brings the net within the limit;
# - long net: the wire's own share of the transition, sqrt(worst^2 - driver^2), is half the limit
#   or more, so a buffer must split the wire. That share grows with the square of the length, so
#   k segments cut it about k*k times, and ceil(sqrt(worst / limit)) - 1 buffers are counted;
# - high fanout: 16 loads or more, split into groups of 16, one buffer a group;
# - locked driver: a flop, macro, gate or port over the limit at its own pin, which gets one
#   buffer beside it to take the load;
# - largest size: a logic driver that no larger size of its own cell fixes, one buffer beside it.
set setup_critical 50.0
set fanout_group 16
set nets {}
foreach name [dict keys $net_slews] {
  lassign [dict get $net_slews $name] net driver worst
  set db_net [sta::sta_to_db_net $net]
  set kind [driver_kind $driver]
  set cell port
  if {$kind ne "port"} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  }
  set fanout [expr {[llength [net_pins $net]] - 1}]
  set box [$db_net getTermBBox]
  set box_length [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
  set length [routed_length $db_net]
  set slack [get_property $driver slack_max]
  set critical [expr {$slack < $setup_critical}]
  set driver_slew [get_property $driver slew_max]
  set fix ""
  if {$kind in {logic flop}} {
    set fix [resize_fix $driver $net]
  }
  set wire_share [expr {sqrt(max(0.0, $worst * $worst - $driver_slew * $driver_slew))}]
  if {$kind eq "logic" && $fix ne ""} {
    set class resize
    set touched 1
  } elseif {$wire_share >= $slew_limit / 2} {
    set class long_net
    set touched [expr {max(1, int(ceil(sqrt($worst / $slew_limit))) - 1)}]
  } elseif {$fanout >= $fanout_group} {
    set class high_fanout
    set touched [expr {int(ceil(double($fanout) / $fanout_group))}]
  } elseif {$kind ne "logic"} {
    set class locked_driver
    set touched 1
  } else {
    set class largest_size
    set touched 1
  }
  lappend nets [list $name [get_full_name $driver] $kind $cell $fanout $length $box_length [net_unit $net $driver] \
    $slack $critical $driver_slew $worst $class $touched $fix]
}
set nets [lsort -index 11 -real -decreasing $nets]
set channel [open $prefix.nets.tsv w]
puts $channel [join {net driver driver_kind driver_cell fanout routed_um box_um unit setup_slack_ps setup_critical \
  driver_slew_ps worst_slew_ps class instances larger_size_that_fits} \t]
foreach row $nets {
  puts $channel [join [lmap value $row { expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value} }] \t]
}
close $channel

set channel [open $prefix.hold.tsv w]
puts $channel [join {slack_ps startpoint endpoint start_unit end_unit} \t]
foreach miss [lsort -index 0 -real $hold_misses] {
  lassign $miss slack start end
  puts $channel [join [list [format %.1f $slack] [get_full_name $start] [get_full_name $end] [unit $start] [unit $end]] \t]
}
close $channel

# INSTANCES
# Every instance of the database falls in exactly one class. Buffers and inverters that drive the
# clock network are the tree's, whatever their names.
set classes [dict create]
foreach class {macro flop clock_gate clock_tree hold_buffer tie logic tap fill decap} {
  dict set classes $class 0
}
set cell_count 0
set slvt_count 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr classes macro
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    dict incr classes tap
    continue
  }
  if {$type eq "CORE_SPACER"} {
    if {[string match FILLER* $name]} {
      dict incr classes fill
    } elseif {[string match DECAP* $name]} {
      dict incr classes decap
    } else {
      fail "[$inst getName] ($name) is a spacer that is neither fill nor decap"
    }
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    fail "[$inst getName] ($name) has the unexpected class $type"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  if {[regexp {^(SDF|DFF|DLL)} $name]} {
    set class flop
  } elseif {[string match ICG* $name]} {
    set class clock_gate
  } elseif {[string match TIE* $name]} {
    set class tie
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* $name]} {
    set class hold_buffer
    set hold_area [expr {$hold_area + $area}]
  } elseif {[regexp {^(BUF|INV)} $name] && [sta::is_clock [get_pins [$inst getName]/Y]]} {
    set class clock_tree
  } else {
    set class logic
  }
  dict incr classes $class
}
set base 0
foreach class {macro flop clock_gate clock_tree hold_buffer tie logic} {
  incr base [dict get $classes $class]
}
set budget [expr {int(floor(0.04 * $base))}]
set slvt_room [expr {int(floor(0.35 * $cell_count)) - $slvt_count}]
set hold_room [expr {0.10 * $cell_area - $hold_area}]

# REPORT
proc ps {value} {
  format %.1f $value
}
proc table {title counts} {
  set lines [list $title]
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend lines [format "  %6d  %s" $count $key]
  }
  if {[dict size $counts] == 0} {
    lappend lines "  none"
  }
  return [join $lines \n]
}

set class_counts [dict create]
set class_instances [dict create]
set class_critical [dict create]
set net_units [dict create]
set flop_resizes 0
set class_lengths [dict create]
foreach class {resize long_net high_fanout locked_driver largest_size} {
  dict set class_counts $class 0
  dict set class_instances $class 0
  dict set class_critical $class 0
  dict set class_lengths $class {}
}
foreach row $nets {
  lassign $row name driver kind cell fanout length box_length net_unit slack critical driver_slew worst class touched fix
  dict incr class_counts $class
  dict incr class_instances $class $touched
  dict incr class_critical $class $critical
  dict lappend class_lengths $class $length
  dict incr net_units $net_unit
  if {$kind eq "flop" && $fix ne ""} {
    incr flop_resizes
  }
}
set touched_total [tcl::mathop::+ {*}[dict values $class_instances]]

set report [open $prefix.txt w]
puts $report "SUMMARY $corner $mode"
puts $report "constraints: [file tail $::env(SURVEY_SDC)], hold uncertainty [ps $hold_uncertainty] ps, data transition limit [ps $slew_limit] ps"
puts $report "setup: WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
puts $report "hold: WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps, [dict get $hold_bands below_0] endpoints below 0 ps,\
 [dict get $hold_bands 0_to_5] from 0 to 5 ps, [dict get $hold_bands 5_to_10] from 5 to 10 ps; about $hold_buffers hold buffers"
puts $report "transition: worst data net [ps $worst_data_slew] ps at $worst_data_pin; [llength $nets] data nets of $data_nets over [ps $slew_limit] ps"
puts $report [format "fixes: %d resized, %d buffers on %d long nets, %d on %d high-fanout nets, %d beside %d locked and %d beside %d largest drivers" \
  [dict get $class_instances resize] [dict get $class_instances long_net] [dict get $class_counts long_net] \
  [dict get $class_instances high_fanout] [dict get $class_counts high_fanout] [dict get $class_instances locked_driver] \
  [dict get $class_counts locked_driver] [dict get $class_instances largest_size] [dict get $class_counts largest_size]]
puts $report [format "instances: %d for transition and %d for hold, %d in all; %d of the nets setup-critical" $touched_total \
  $hold_buffers [expr {$touched_total + $hold_buffers}] [tcl::mathop::+ {*}[dict values $class_critical]]]
puts $report ""

puts $report "INPUTS"
puts $report "database: $::env(SURVEY_DB)"
puts $report "parasitics: $::env(SURVEY_SPEF)"
puts $report "constraints: $::env(SURVEY_SDC)"
puts $report "libraries: $corner, sequential views without the clock gate condition (see the script)"
puts $report ""

puts $report "NETS OVER THE LIMIT BY CLASS"
puts $report "Setup-critical: worst setup slack through the driver below [ps $setup_critical] ps. Length: routed wire, vias left out."
puts $report "Unit: the first name component of the driver, else of the net, else of most of the registers, macros, gates and ports it first reaches."
puts $report [format "  %-14s %5s %9s %14s  %s" class nets instances setup-critical "routed length (um)"]
foreach class {resize long_net high_fanout locked_driver largest_size} {
  set lengths [lsort -real [dict get $class_lengths $class]]
  set range -
  if {[llength $lengths] > 0} {
    set range [format "%.0f to %.0f" [lindex $lengths 0] [lindex $lengths end]]
  }
  puts $report [format "  %-14s %5d %9d %14d  %s" $class [dict get $class_counts $class] [dict get $class_instances $class] \
    [dict get $class_critical $class] $range]
}
puts $report "Flop-driven nets that a larger flop of the same kind would bring within the limit: $flop_resizes"
puts $report ""
puts $report [table "NETS OVER THE LIMIT BY UNIT" $net_units]
puts $report ""

puts $report "HOLD ENDPOINTS BELOW 0 PS"
puts $report "About $hold_buffers buffers of $hold_buffer_master ([ps $hold_buffer_delay] ps each, the median delay at this corner of the database's own hold buffers), one chain for each endpoint."
puts $report [table "By endpoint unit:" $hold_by_unit]
puts $report [table "By start and end group:" $hold_by_group]
puts $report ""

puts $report "INSTANCES OF THE DATABASE"
foreach class {logic flop clock_gate clock_tree hold_buffer tie macro tap fill decap} {
  puts $report [format "  %-12s %7d" $class [dict get $classes $class]]
}
puts $report "Budget base: standard cells and macros, $base instances (taps, fill and decap left out)."
puts $report "4% of the base: $budget instances."
puts $report [format "SLVT: %d of %d standard cells (%.2f%%), room for %d more under 35%%." $slvt_count $cell_count \
  [expr {100.0 * $slvt_count / $cell_count}] $slvt_room]
puts $report [format "Hold buffers: %.1f of %.1f um2 of cells (%.2f%%), room for %.1f um2 under 10%%." $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}] $hold_room]
puts $report ""

puts $report "NETS OVER THE LIMIT"
puts $report [format "%-7s %-7s %-14s %-24s %6s %8s %-22s %9s  %s" worst driver class "driver cell" fanout "routed" unit "setup" net]
foreach row $nets {
  lassign $row name driver kind cell fanout length box_length net_unit slack critical driver_slew worst class touched fix
  puts $report [format "%-7s %-7s %-14s %-24s %6d %8s %-22s %9s  %s" [ps $worst] [ps $driver_slew] $class $cell $fanout \
    [format %.1f $length] $net_unit [expr {$slack > 1e6 ? "none" : [ps $slack]}] $name]
}
close $report
puts "b0_survey: $corner $mode written to $prefix.txt"
