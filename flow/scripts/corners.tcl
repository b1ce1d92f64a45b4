# CORNERS
# open.tcl has read the slow libraries. Those of the other corners that the stage names in corners
# are read beside them, and each corner becomes a scene of the one mode. The SRAMs have a typical
# view only, so every scene takes it. The scenes must exist before any layer resistance is set, or
# the parasitics estimator fails. The fast and typical RVT XOR cells list their arcs apart from the
# slow ones, which only warns (STA-1111).
suppress_message STA 1111
set corner_process [dict create slow SS fast FF typical TT]
foreach corner $corners {
  if {$corner eq "slow"} {
    continue
  }
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set pattern asap7sc7p5t_${group}_${vt}_[dict get $corner_process $corner]_nldm_*
      read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/$pattern]] 0]
    }
  }
}

foreach corner $corners {
  set libraries {}
  foreach library [get_libs *] {
    set name [get_property $library name]
    if {![regexp {_(SS|FF|TT)_} $name -> process] || $process eq [dict get $corner_process $corner]} {
      lappend libraries $name
    }
  }
  define_scene $corner -mode default -liberty $libraries
}

# STAGE REPORTS
proc report_corners {stage} {
  foreach scene $::corners {
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
}

# The registers on port paths: those that end a path from an input or start one to an output, the
# scan ports aside. The port budgets count from the mean clock arrival at the registers.
proc port_registers {} {
  set port_registers [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $port_registers
}

# The port register furthest from its clock's mean arrival, per clock and corner, as a dict of
# clock, corner and {offset in ps, pin}.
proc port_register_offsets {} {
  set port_registers [port_registers]
  set offsets [dict create]
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach scene $::corners {
      set mean [dict get $means $scene]
      set worst 0.0
      set worst_pin ""
      foreach {pin corners} $pins {
        set offset [expr {abs([dict get $corners $scene] - $mean) * 1e12}]
        if {[dict exists $port_registers [get_full_name [$pin instance]]] && $offset > $worst} {
          set worst $offset
          set worst_pin [get_full_name $pin]
        }
      }
      dict set offsets $clock $scene [list $worst $worst_pin]
    }
  }
  return $offsets
}

# Clock latency, skew and clock-pin slew per clock and corner, and the registers on port paths
# against the mean arrival.
proc report_clock_tree {stage} {
  set offsets [port_register_offsets]
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach scene $::corners {
      set mean [dict get $means $scene]
      set latencies {}
      foreach {pin corners} $pins {
        lappend latencies [dict get $corners $scene]
      }
      lassign [dict get $offsets $clock $scene] worst worst_pin
      set slews {}
      foreach pin [dict keys $pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          lappend slews [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
        }
      }
      puts [format "%s: %s %s latency mean %.1f ps, %.1f to %.1f ps, skew %.1f ps; port registers within %.1f ps of the mean (%s); clock-pin slew up to %.1f ps" \
        $stage $clock $scene [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$latencies] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$latencies] * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]) * 1e12}] \
        $worst $worst_pin [tcl::mathfunc::max {*}$slews]]
    }
  }
}

# Hold buffers against the area of every cell but taps and fill.
proc report_hold_buffers {stage} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells" $stage $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}
