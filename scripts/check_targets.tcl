set failures 0
set rows {}
proc fail {message} {
  puts "FAIL targets: $message"
  puts "check_targets: cannot run"
  exit 1
}
proc verdict {name passed measured limit detail} {
  lappend ::rows [list $name $measured $limit [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

set database ""
if {[info exists ::env(TARGETS_DB)]} {
  set database $::env(TARGETS_DB)
}
if {$database eq ""} {
  fail "TARGETS_DB is not set"
}
if {![file readable $database]} {
  fail "$database cannot be read"
}
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELLS
# Counted: every row cell but taps, fill and decap (LEF classes WELLTAP, SPACER and ENDCAP).
# Macros are left out.
set cells {}
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "no threshold flavour in the cell name [$master getName] of [$inst getName]"
  }
  dict incr flavours $flavour
  lappend cells $inst
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_count [llength $cells]
if {$cell_count == 0} {
  fail "no standard cells in $database"
}

# SLVT SHARE
set slvt [dict get $flavours SL]
set share [expr {100.0 * $slvt / $cell_count}]
verdict slvt_share [expr {$share <= 35.0}] [format "%.2f%%" $share] "<= 35%" \
  [format "%d SLVT, %d RVT, %d LVT of %d standard cells" $slvt [dict get $flavours R] [dict get $flavours L] $cell_count]

# HOLD BUFFERS
# repair_timing -hold names each buffer that it inserts hold<N>. Delay cells (HB*) serve no other
# purpose, so they count under any name.
set hold_count 0
set hold_area 0.0
set delay_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  set named [regexp {^hold[0-9]+$} [$inst getName]]
  set delay [string match HB* [$master getName]]
  if {$named || $delay} {
    incr hold_count
    incr delay_cells $delay
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {$hold_count == 0} {
  set detail [format "no hold repair has run (no instance hold<N>, no delay cell), %.1f um2 of cells" $cell_area]
} else {
  set detail [format "%d hold buffers (%d delay cells), %.1f of %.1f um2 of cells" $hold_count $delay_cells $hold_area $cell_area]
}
verdict hold_buffer_area [expr {$hold_share < 10.0}] [format "%.2f%%" $hold_share] "< 10%" $detail

# CLOCK GATING
# A flop is gated when its clock pin reaches an ICG output back through buffers and inverters.
# Each clock net is resolved once.
set net_roots [dict create]
proc clock_source {net} {
  set start $net
  set path {}
  while {1} {
    if {[dict exists $::net_roots $net]} {
      set root [dict get $::net_roots $net]
      break
    }
    lappend path $net
    if {[llength $path] > 100} {
      fail "clock net [$start getName] does not reach a source within 100 stages"
    }
    if {[llength [$net getBTerms]] > 0} {
      set root [list port [[lindex [$net getBTerms] 0] getName]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      fail "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [list gate [$inst getName]]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      fail "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "clock buffer [$inst getName] has no input net"
    }
    set net [$input getNet]
  }
  foreach visited $path {
    dict set ::net_roots $visited $root
  }
  return $root
}

set flops 0
set gated 0
set gates [dict create]
set ungated_groups [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    fail "flop [$inst getName] has no clock net"
  }
  incr flops
  lassign [clock_source [$clock getNet]] kind source
  if {$kind eq "gate"} {
    incr gated
    dict incr gates $source
  } else {
    regexp {^[^.]+} [$inst getName] unit
    dict incr ungated_groups "$unit on $source"
  }
}
if {$flops == 0} {
  fail "no flops found"
}
set gate_count 0
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
set gated_share [expr {100.0 * $gated / $flops}]
set idle_gates [expr {$gate_count - [dict size $gates]}]
verdict clock_gated_flops [expr {$gated > 0 && $idle_gates == 0}] [format "%.2f%%" $gated_share] "every gate drives flops" \
  [format "%d of %d flops behind %d of %d clock gates" $gated $flops [dict size $gates] $gate_count]

# TIMING AT BOTH CORNERS
# Slow and fast scenes as the flow defines them, each with its own cell libraries and the
# typical-only SRAM views. The fast and typical RVT XOR cells list their arcs apart from the slow
# ones, which only warns (STA-1111). Paths between clk and ring_clk find no common period, which is
# expected of the two asynchronous clocks (STA-1010).
set timing_error ""
set platform ""
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set spef ""
if {[info exists ::env(TARGETS_SPEF)]} {
  set spef $::env(TARGETS_SPEF)
}
if {$platform eq "" || ![file isdirectory $platform]} {
  set timing_error "PLATFORM_DIR is not set or not a folder"
} elseif {$spef ne "" && ![file readable $spef]} {
  set timing_error "$spef cannot be read"
} elseif {[catch {
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1010
  foreach process {SS FF} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach vt {LVT RVT SLVT} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
      }
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach {scene process} {slow SS fast FF} {
    set libraries {}
    foreach library [get_libs *] {
      set name [get_property $library name]
      if {![regexp {_(SS|FF|TT)_} $name -> found] || $found eq $process} {
        lappend libraries $name
      }
    }
    define_scene $scene -mode default -liberty $libraries
  }
} message]} {
  set timing_error "libraries: $message"
}

# Clocks are propagated once the tree is built, and the port delays then take the register
# nearest the mean arrival as their reference. A constraint that matches nothing only warns, so
# any warning counts as a failure here.
if {$timing_error eq ""} {
  set ::clock_tree_built 1
  set sdc [file normalize [file dirname [info script]]/../constraints/kielce_ic.func.sdc]
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -line {^\[WARNING} $output]
  if {$failed} {
    set timing_error "constraints: $message"
  } elseif {$warnings > 0} {
    puts -nonewline $output
    set timing_error "constraints: $warnings warnings while reading $sdc"
  } elseif {[info commands ::clock_arrival::measure] eq ""} {
    set timing_error "constraints: the sign-off clock arrival procedures were not loaded"
  }
}

# PARASITICS
# Without a SPEF the clock wires are estimated on M5, as in the clock tree stage, because the
# tree is routed on M4 to M7 and mostly on M5.
set parasitics "placement estimate"
if {$timing_error eq "" && [catch {
  if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> missing partial]} {
      error "no annotation report"
    }
    if {$missing > 0 || $partial > 0} {
      error "$spef leaves $missing drivers unannotated and $partial partly annotated"
    }
    set parasitics "SPEF [file tail $spef]"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
} message]} {
  set timing_error "parasitics: $message"
}

# CLOCK TREE PRESENT
# Without a tree every clock arrives at once and the targets below would pass for no reason.
# A built tree leaves only buffers and inverters on the net of a clock port.
foreach clock {clk ring_clk} {
  if {$timing_error ne ""} {
    break
  }
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    set timing_error "no net on the clock port $clock"
    break
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    set timing_error "no clock tree, the port $clock drives $direct clock pins of registers, gates or macros directly"
  }
}

# CLOCK ARRIVAL
# Latency of each register clock pin and their mean at each corner, taken by the sign-off
# procedures that the constraints load, so the mean is the one the port budgets count from.
# Macros and clock gates are outside that population, while the scan lockup latch is in it.
set arrivals [dict create]
foreach clock {clk ring_clk} {
  if {$timing_error ne ""} {
    break
  }
  if {[catch {::clock_arrival::measure $clock} measured]} {
    set timing_error "clock arrival of $clock: $measured"
    break
  }
  lassign $measured name pins means
  if {[dict size $pins] == 0} {
    set timing_error "$clock is not propagated or reaches no register"
    break
  }
  if {[lsort [dict keys $means]] ne {fast slow}} {
    set timing_error "$clock arrival measured at [dict keys $means], not at slow and fast"
    break
  }
  dict set arrivals $clock [dict create pins $pins means $means]
}

# PORT REGISTERS
# A port register is a flop that ends a timed path from an input or starts one to an output in
# the functional mode. Case analysis and false paths leave the scan ports out, and the lockup
# latch is no flop. The first stages of the reset synchronizers count, because their paths from
# the reset pins are timed.
set port_registers [dict create]
if {$timing_error eq "" && [catch {
  set flops [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
  }

  # Each search frees the paths of the one before.
  set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach path $ends {
    set inst [get_full_name [[get_property $path endpoint] instance]]
    if {[dict exists $flops $inst]} {
      dict set port_registers $inst 1
    }
  }

  set starts [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint]
  foreach path $starts {
    set inst [get_full_name [[get_property $path startpoint] instance]]
    if {[dict exists $flops $inst]} {
      dict set port_registers $inst 1
    }
  }
} message]} {
  set timing_error "port registers: $message"
}

# Offset of each port register from its clock's mean, worst at each corner.
set offsets [dict create]
set unassigned [dict size $port_registers]
foreach clock [dict keys $arrivals] {
  set pins [dict get $arrivals $clock pins]
  set means [dict get $arrivals $clock means]
  set count 0
  foreach scene {slow fast} {
    dict set offsets $clock $scene [list 0.0 none]
  }
  foreach {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $port_registers $inst]} {
      continue
    }
    incr count
    foreach scene {slow fast} {
      set offset [expr {abs([dict get $corners $scene] - [dict get $means $scene]) * 1e12}]
      if {$offset > [lindex [dict get $offsets $clock $scene] 0]} {
        dict set offsets $clock $scene [list $offset [get_full_name $pin]]
      }
    }
  }
  dict set offsets $clock count $count
  incr unassigned -$count
}

# PORT REGISTER SKEW
# The 30 ps rule holds for ring_clk too, because the specification gives it for every port
# register and the ring budgets also count from the mean of their clock.
foreach clock {clk ring_clk} {
  set target ${clock}_port_skew
  if {$timing_error ne ""} {
    verdict $target 0 "-" "<= 30 ps at SS and FF" "not measured, $timing_error"
    continue
  }
  set count [dict get $offsets $clock count]
  lassign [dict get $offsets $clock slow] slow_offset slow_pin
  lassign [dict get $offsets $clock fast] fast_offset fast_pin
  set worst [expr {max($slow_offset, $fast_offset)}]
  set detail [format "%d port registers, SS %.1f ps (%s), FF %.1f ps (%s), %s" \
    $count $slow_offset $slow_pin $fast_offset $fast_pin $parasitics]
  set passed [expr {$worst <= 30.0 && $count > 0 && $unassigned == 0}]
  if {$count == 0} {
    append detail ", no port register found"
  }
  if {$unassigned > 0} {
    append detail ", $unassigned port registers on neither clock"
  }
  verdict $target $passed [format "%.1f ps" $worst] "<= 30 ps at SS and FF" $detail
}

# INSERTION DELAY
if {$timing_error ne ""} {
  verdict clk_insertion_delay 0 "-" "<= 500 ps at SS" "not measured, $timing_error"
} else {
  set means [dict get $arrivals clk means]
  set slow_mean [expr {[dict get $means slow] * 1e12}]
  set fast_mean [expr {[dict get $means fast] * 1e12}]
  set ring_means [dict get $arrivals ring_clk means]
  verdict clk_insertion_delay [expr {$slow_mean <= 500.0}] [format "%.1f ps" $slow_mean] "<= 500 ps at SS" \
    [format "mean of %d register clock pins, FF %.1f ps, ring_clk SS %.1f ps and FF %.1f ps, %s" \
      [dict size [dict get $arrivals clk pins]] $fast_mean [expr {[dict get $ring_means slow] * 1e12}] \
      [expr {[dict get $ring_means fast] * 1e12}] $parasitics]
}

# CLOCK NET TRANSITION
# Every pin of every clock net, from the clock ports to the clock pins of registers, gates and
# macros, at both corners. The constraints hold clock paths to 100 ps with -clock_path, but the
# timer judges the net from a clock port to the first buffer by the data limit alone.
if {$timing_error ne ""} {
  verdict clock_net_slew 0 "-" "<= 100 ps at SS and FF" "not measured, $timing_error"
} else {
  set worst 0.0
  set worst_pin none
  set worst_scene none
  set clock_pins 0
  foreach net [sta::find_all_clk_nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      fail "clock net [$net getName] is unknown to the timer"
    }
    set pins [get_pins -quiet -of_objects $sta_net]
    foreach port [get_ports -quiet -of_objects $sta_net] {
      lappend pins [sta::get_port_pin_error pin $port]
    }
    foreach pin $pins {
      incr clock_pins
      foreach vertex [$pin vertices] {
        foreach scene {slow fast} {
          foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
            if {$slew > $worst} {
              set worst $slew
              set worst_pin [get_full_name $pin]
              set worst_scene [dict get {slow SS fast FF} $scene]
            }
          }
        }
      }
    }
  }
  verdict clock_net_slew [expr {$clock_pins > 0 && $worst <= 100.0}] [format "%.1f ps" $worst] "<= 100 ps at SS and FF" \
    [format "%d pins on %d clock nets, worst at %s (%s), %s" $clock_pins [llength [sta::find_all_clk_nets]] \
      $worst_pin $worst_scene $parasitics]
}

# TABLE
puts ""
puts [format "%-20s %-10s %-24s %-7s %s" target measured limit verdict detail]
foreach row $rows {
  puts [format "%-20s %-10s %-24s %-7s %s" {*}$row]
}
puts ""
puts "flops without a clock gate, by unit and clock:"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_groups] {
  puts [format "  %6d  %s" $count $group]
}
puts ""
foreach row $rows {
  lassign $row name measured limit result detail
  puts "$result $name: $measured (limit $limit), $detail"
}
if {$failures > 0} {
  puts "check_targets: $failures of [llength $rows] targets missed on $database"
  exit 1
}
puts "check_targets: all [llength $rows] targets met on $database"
exit 0
