source [file dirname [info script]]/open.tcl
read_db $::env(B0_START_DB)
set corners {slow fast}
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# A0 PARASITICS AND B0 CONSTRAINTS
# The port budgets count from the clock arrival that the timer gives while the SDC is read, so the
# extracted parasitics come first. They are read again after the SDC, because the timer keeps the
# nets as it reduced them for that first arrival. A warning of the reader or a driver left without
# parasitics, in whole or in part, stops the stage.
proc read_parasitics {spef} {
  sta::redirect_string_begin
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set output [sta::redirect_string_end]
  if {[regexp -line {^\[WARNING.*$} $output line]} {
    stage_error "$spef: $line"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> missing partial]} {
    stage_error "no parasitic annotation report for $spef"
  }
  if {$missing > 0 || $partial > 0} {
    stage_error "$spef leaves $missing drivers unannotated and $partial partly annotated"
  }
}

# The resizer stops (EST-0104) on nets that were changed outside its own commands, as the resizing
# loop below changes them. Every net is therefore estimated, which the resizer takes as up to date,
# and then read from the SPEF over the estimates. Nets that the resizer changes later get its
# placement estimate; with estimates from global routing it stopped on a resized cell's net
# (RSZ-0074).
proc load_parasitics {spef} {
  estimate_parasitics -placement
  read_parasitics $spef
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_parasitics $::env(B0_START_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
load_parasitics $::env(B0_START_SPEF)

# The limits are read back from the timer, so the stage works to what the constraints set.
write_sdc -no_timestamp $reports/eco_b0_constraints.sdc
set channel [open $reports/eco_b0_constraints.sdc]
set written [read $channel]
close $channel
if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $written -> slew_limit]} {
  stage_error "no data transition limit in $::env(FLOW_SDC)"
}
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) clk\n} $written -> hold_uncertainty]} {
  stage_error "no hold uncertainty on clk in $::env(FLOW_SDC)"
}
puts [format "eco_b0: data transition limit %.1f ps, hold uncertainty %.1f ps" $slew_limit $hold_uncertainty]

# DATA-NET TRANSITION
# A data net is one whose driver is outside the clock network. Each net takes the worst transition
# of its pins, the driver's and the loads', at either corner.
proc net_pins {net} {
  set pins [get_pins -quiet -of_objects $net]
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port ne "NULL" && [get_property $port direction] ni {power ground}} {
      lappend pins [sta::get_port_pin_error pin $port]
    }
  }
  return $pins
}

proc net_driver {pins} {
  foreach pin $pins {
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"} {
      return $pin
    }
  }
  return ""
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [net_pins $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The data nets over the limit, each as {net driver worst}, and the worst pin at each corner.
proc data_slews {stage} {
  set over {}
  foreach scene $::corners {
    set worst($scene) 0.0
    set where($scene) none
    set scenes($scene) [list [sta::find_scene $scene]]
  }
  foreach net [get_nets *] {
    set pins [net_pins $net]
    set driver [net_driver $pins]
    if {[llength $pins] < 2 || $driver eq "" || [sta::is_clock $driver]} {
      continue
    }
    set net_worst 0.0
    foreach pin $pins {
      foreach vertex [$pin vertices] {
        foreach scene $::corners {
          foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes($scene) max 0 3]
            if {$slew > $worst($scene)} {
              set worst($scene) $slew
              set where($scene) [get_full_name $pin]
            }
            set net_worst [expr {max($net_worst, $slew)}]
          }
        }
      }
    }
    if {$net_worst > $::slew_limit} {
      lappend over [list $net $driver $net_worst]
    }
  }
  foreach scene $::corners {
    puts [format "%s: %s worst data-net transition %.1f ps at %s" $stage $scene $worst($scene) $where($scene)]
  }
  puts [format "%s: %d data nets over %.1f ps" $stage [llength $over] $::slew_limit]
  return $over
}

# A0 UNDER B0 CONSTRAINTS
# report_scan_enable stops the stage if scan_en is held constant, which would leave the shift
# paths out of repair.
report_corners eco_b0_before
report_scan_enable eco_b0_before
set over [data_slews eco_b0_before]

# CLOCK NETWORK
# Traced from the source ports of the clocks: every load of a clock net is a cell of the tree or
# one of its sinks, and a load whose output the timer counts as clock drives the next level. Tree
# buffers, inverters and clock gates are found by what they do, not by their names.
set clock_nets [dict create]
set clock_cells [dict create]
set level {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend level [sta::find_net [[[$block findBTerm [get_full_name $source]] getNet] getName]]
  }
}
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $clock_nets [$db_net getName]]} {
      continue
    }
    dict set clock_nets [$db_net getName] $db_net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      set name [[sta::sta_to_db_inst $inst] getName]
      if {![dict exists $clock_cells $name]} {
        dict set clock_cells $name sink
      }
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock $output]} {
          dict set clock_cells $name tree
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend next $output_net
          }
        }
      }
    }
  }
  set level $next
}

# The timer's own list of clock nets must be covered by the trace.
foreach net [sta::find_all_clk_nets] {
  if {![dict exists $clock_nets [$net getName]]} {
    stage_error "clock net [$net getName] was not reached from the clock ports"
  }
}

# LOCKED OBJECTS
# Macros, flops, latches and clock gates join the clock network's cells. Every one of them is
# LOCKED for the legalizer. The clock nets and the tree's buffers and inverters are dont-touch.
# Registers, clock gates and macros are not, because the resizer then refuses a buffer in front of
# their data pins and stops (RSZ-3006 in repair_design), and hold repair needs exactly those
# buffers. Their masters are barred instead, so that the resizer has nothing to swap them for.
set locked [dict create]
set dont_touch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [dict exists $clock_cells [$inst getName]]} {
    dict set locked [$inst getName] $inst
    if {![$master isBlock] && ![$master isSequential]} {
      lappend dont_touch [sta::find_instance [$inst getName]]
    }
  }
}
foreach name [dict keys $clock_nets] {
  lappend dont_touch [sta::find_net $name]
}
set_dont_touch $dont_touch
set sequential_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      lappend sequential_cells {*}[get_lib_cells -quiet */[$master getName]]
    }
  }
}
set_dont_use $sequential_cells
set kinds [dict create tree 0 register 0 macro 0 other 0]
dict for {name inst} $locked {
  if {[[$inst getMaster] isBlock]} {
    dict incr kinds macro
  } elseif {[dict exists $clock_cells $name] && [dict get $clock_cells $name] eq "tree"} {
    dict incr kinds tree
  } elseif {[[$inst getMaster] isSequential]} {
    dict incr kinds register
  } else {
    dict incr kinds other
  }
}
puts "eco_b0: locked [dict size $clock_nets] clock nets and [dict size $locked] cells: [dict get $kinds tree] buffers,\
 inverters and gates of the clock trees, [dict get $kinds register] registers and latches, [dict get $kinds macro] macros,\
 [dict get $kinds other] other loads of clock nets"

# A0'S CLOCK WIRING
# The clock nets keep A0's wiring: they are held as special nets through every route of the stage,
# and get A0's wires back after it (flow/scripts/clock_freeze.tcl). A0's database is read into a
# database of its own for that.
source [file dirname [info script]]/clock_freeze.tcl
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(B0_START_DB)
set a0_block [[$a0_db getChip] getBlock]

set pin_boxes [dict create]
set pin_status [dict create]
set pin_locked [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    dict lappend pin_boxes [$bterm getName] [[$bpin getBBox] ll] [[$bpin getBBox] ur]
    dict lappend pin_status [$bterm getName] [$bpin getPlacementStatus]
    dict lappend pin_locked [$bterm getName] LOCKED
    $bpin setPlacementStatus LOCKED
  }
}
proc set_pin_status {statuses} {
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] status [dict get $statuses [$bterm getName]] {
      $bpin setPlacementStatus $status
    }
  }
}

# A0 CELLS
# The change budget counts against A0's standard cells and macros. Taps, decaps and fill have no
# function and are left out, and fill and decaps are placed again after routing anyway.
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base [dict size $before]
set budget [expr {int(floor($::env(B0_CHANGE_PERCENT) / 100.0 * $base))}]
proc thousands {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}
puts "eco_b0: budget [thousands $budget] changed instances, $::env(B0_CHANGE_PERCENT)% of [thousands $base]\
 standard cells and macros of A0 (taps, decaps and fill left out)"

# Changes against A0, with the SLVT share and the hold-buffer area. The stage stops at any cap
# before it writes a database.
proc check_changes {stage} {
  global block before base budget
  set added 0
  set resized 0
  set moved 0
  set changed 0
  set present 0
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set name [$inst getName]
    if {![$master isBlock]} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
      if {[string match hold* $name]} {
        set hold_area [expr {$hold_area + $area}]
      }
    }
    if {![dict exists $before $name]} {
      incr added
      incr changed
      continue
    }
    incr present
    lassign [dict get $before $name] old_master x y orient
    if {[$master getName] ne $old_master} {
      incr resized
      incr changed
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      incr moved
      incr changed
    }
  }
  set removed [expr {$base - $present}]
  incr changed $removed
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set share [lmap count [list $added $resized $moved $changed] {expr {100.0 * $count / $base}}]
  puts [format "%s: %d added (%.2f%%), %d resized (%.2f%%), %d moved without resizing (%.2f%%), %d removed;\
 %s changed instances, %.2f%% of %s" $stage $added [lindex $share 0] $resized [lindex $share 1] $moved \
    [lindex $share 2] $removed [thousands $changed] [lindex $share 3] [thousands $base]]
  puts [format "%s: SLVT %d of %d cells (%.2f%%), hold buffers %.1f of %.1f um2 (%.2f%%)" $stage $slvt $cells \
    $slvt_share $hold_area $cell_area $hold_share]
  if {$changed > $budget} {
    stage_error "eco_b0: FAIL [thousands $changed] instances changed, budget [thousands $budget]\
 ($::env(B0_CHANGE_PERCENT)% of [thousands $base])"
  }
  if {$removed > 0} {
    stage_error "eco_b0: FAIL $removed instances of A0 removed"
  }
  if {$slvt_share > $::env(B0_SLVT_PERCENT)} {
    stage_error [format "eco_b0: FAIL SLVT share %.2f%%, cap %s%%" $slvt_share $::env(B0_SLVT_PERCENT)]
  }
  if {$hold_share >= $::env(B0_HOLD_AREA_PERCENT)} {
    stage_error [format "eco_b0: FAIL hold buffers %.2f%% of cell area, cap %s%%" $hold_share $::env(B0_HOLD_AREA_PERCENT)]
  }
  return $changed
}

# TRANSITION BY RESIZING
# The driver of a net over the limit takes the cheapest larger size of its own function and
# threshold voltage that brings the net within the limit, less a margin for rerouting, without
# taking a net at its inputs over it.
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A cell name gives its function, size and threshold voltage (NAND2xp5_ASAP7_75t_R, BUFx12f_ASAP7_75t_SL).
proc cell_kind {cell} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $cell -> function size vt]} {
    return {}
  }
  return [list $function $vt]
}

proc pin_names {cell} {
  lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
}

proc larger_cells {cell} {
  set kind [cell_kind $cell]
  if {$kind eq {}} {
    return {}
  }
  set library_cell [lindex [get_lib_cells */$cell] 0]
  set area [get_property $library_cell area]
  set found [dict create]
  foreach candidate [get_lib_cells */[lindex $kind 0]x*_ASAP7_75t_[lindex $kind 1]] {
    set name [get_name $candidate]
    if {[cell_kind $name] eq $kind && ![dont_use $name] && [get_property $candidate area] > $area
      && [pin_names $candidate] eq [pin_names $library_cell]} {
      dict set found $name [get_property $candidate area]
    }
  }
  return [dict keys [lsort -real -index 1 -stride 2 $found]]
}

set slew_target [expr {$slew_limit * (100.0 - $::env(B0_SLEW_MARGIN)) / 100.0}]
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set buffer [lindex [get_lib_cells */$::env(B0_BUFFER)] 0]

# ROUNDS
# Each round repairs from extracted parasitics, legalizes what it changed and routes the nets of
# the changed cells again. The nets that a round's repair creates are timed from placement
# estimates, and routed they took setup at SS from +10.8 ps to -40.2 ps on run r7's database, so a
# further round repairs what the one before leaves, from the new extraction.
set spef $::env(B0_START_SPEF)
for {set round 1} {1} {incr round} {
  remove_fillers
  if {$round > 1} {
    # The data nets' wires as the last route left them, before extraction ordered them again
    # (flow/scripts/eco_b0_route.tcl); the clock nets get A0's at every route.
    set taken [b0_import_wires $b0_drt_dir/routed.odb $clock_nets]
    puts "eco_b0: round $round starts from the wires of $taken data nets as routed in round [expr {$round - 1}]"
    set_dont_touch $dont_touch
    load_parasitics $spef
    set over [data_slews eco_b0_round$round]
  }

  # Every placed cell is locked, so that legalization moves only what this round changes.
  set round_cells [dict create]
  set round_locked {}
  foreach inst [$block getInsts] {
    dict set round_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend round_locked $inst
    }
  }
  global_route -start_incremental

  # TRANSITION BY RESIZING
  set resized_nets 0
  foreach entry [lsort -real -decreasing -index 2 $over] {
    lassign $entry net driver worst
    if {[$driver is_top_level_port]} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[dict exists $locked [[sta::sta_to_db_inst $inst] getName]]} {
      continue
    }
    set original [get_property $inst ref_name]
    set input_nets {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      set input_net [get_nets -quiet -of_objects $pin]
      if {$input_net ne ""} {
        lappend input_nets [list $input_net [expr {max($slew_target, [net_slew $input_net])}]]
      }
    }
    set fixed 0
    foreach candidate [larger_cells $original] {
      replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
      set fixed [expr {[net_slew $net] <= $slew_target}]
      foreach input $input_nets {
        if {[net_slew [lindex $input 0]] > [lindex $input 1]} {
          set fixed 0
        }
      }
      if {$fixed} {
        break
      }
    }
    if {$fixed} {
      incr resized_nets
    } else {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
    }
  }
  puts "eco_b0: $resized_nets of [llength $over] nets within [format %.1f $slew_target] ps by resizing their drivers"
  load_parasitics $spef

  # TRANSITION BY BUFFERING
  # What remains is driven by a locked cell or a port, or is too long for any size of its driver.
  # SLVT is kept for setup repair.
  set_dont_use $slvt_cells
  repair_design -slew_margin $::env(B0_SLEW_MARGIN) -cap_margin $::env(B0_SLEW_MARGIN)

  # repair_design does not take up every net over the limit (on A0's database it left two nets of
  # about 30 um from OAI21x1 drivers, the largest size allowed). Each such net gets one buffer
  # halfway between its driver and its loads. insert_buffer crashes without a name for it.
  foreach entry [data_slews eco_b0_repaired] {
    set box [[sta::sta_to_db_net [lindex $entry 0]] getTermBBox]
    insert_buffer -net [lindex $entry 0] -buffer_cell $buffer -buffer_name eco_b0_buffer -net_name eco_b0_net \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach entry [data_slews eco_b0_buffered] {
    lassign $entry net driver worst
    set cell port
    if {![$driver is_top_level_port]} {
      set cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    puts [format "eco_b0_buffered: %.1f ps on %s, driven by %s (%s), %d pins" $worst [get_full_name $net] \
      [get_full_name $driver] $cell [llength [net_pins $net]]]
  }
  set changed [check_changes eco_b0_buffered]

  # HOLD
  # The hold buffers may take what is left of the change budget. Their area cap binds far later, and
  # is checked with the budget.
  set hold_room [expr {$budget - $changed}]
  puts "eco_b0: up to $hold_room hold buffers"
  set instances [llength [$block getInsts]]
  if {[catch {repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) \
    -max_buffer_percent [expr {100.0 * $hold_room / $instances}]} message]} {
    stage_error "eco_b0: FAIL hold repair stopped ($message): more buffers needed than the $hold_room the budget leaves"
  }
  report_corners eco_b0_hold
  check_changes eco_b0_hold

  # SETUP
  # SLVT is allowed here only. The don't-use lists are set again, because they bar cells of every
  # threshold voltage. Buffers of A0 are kept, because a removed cell counts as a change too, and no
  # gate is cloned, so that no register can be.
  unset_dont_use $slvt_cells
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use $sequential_cells
  repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -skip_gate_cloning -skip_last_gasp
  report_corners eco_b0_setup
  set changed [check_changes eco_b0_setup]

  # Setup repair can take hold from paths that had just enough. They are repaired again, without SLVT.
  if {[sta::worst_slack -min] < 0} {
    set_dont_use $slvt_cells
    set instances [llength [$block getInsts]]
    if {[catch {repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) \
      -max_buffer_percent [expr {100.0 * ($budget - $changed) / $instances}]} message]} {
      stage_error "eco_b0: FAIL hold repair after setup stopped ($message)"
    }
    report_corners eco_b0_hold_again
    check_changes eco_b0_hold_again
  }

  # LEGALIZATION
  # Only the cells that this round added or resized are placed. Every other cell stays LOCKED and
  # gets its status back afterwards, A0's cells that of A0.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name] && [lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
  detailed_placement
  foreach inst $round_locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  set_placement_padding -global -left 0 -right 0
  check_changes eco_b0_placed

  # CHANGED NETS
  # A net that reaches a cell that this round added, resized or moved loses its wires and gets new
  # guides from global routing. None of them may be a clock net.
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} || ([dict exists $round_cells $name]
      && [dict get $round_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {[dict exists $clock_nets [$net getName]]} {
          stage_error "clock net [$net getName] reaches a changed cell"
        }
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -end_incremental -congestion_report_file $reports/eco_b0_congestion.rpt
  puts "eco_b0: round $round, [dict size $changed_nets] nets reach changed cells"

  # DETAILED ROUTE
  # Incremental, with the nets of the routing markers and of the cells beside them routed again
  # between attempts, and a whole route of the data nets as the last resort. The clock nets are never
  # among them.
  set stage eco_b0
  set eco_route_keep $clock_nets
  set frozen [freeze_clock_nets $clock_nets $a0_block]
  puts "eco_b0: $frozen clock nets held as special nets with A0's shapes through the route"
  source [file dirname [info script]]/eco_b0_route.tcl
  set rerouted [thaw_clock_nets $clock_nets $a0_block]
  if {$violations > 0} {
    stage_error "eco_b0: $violations routing violations left in round $round"
  }

  # LOCKED OBJECTS AFTER ROUTING
  foreach inst [dict values $locked] {
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      stage_error "locked cell [$inst getName] changed"
    }
  }
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes [[$bpin getBBox] ll] [[$bpin getBBox] ur]
    }
    if {$boxes ne [dict get $pin_boxes [$bterm getName]]} {
      stage_error "pin [$bterm getName] changed"
    }
  }
  puts "eco_b0: [dict size $locked] locked cells and [llength [$block getBTerms]] pins unchanged;\
 $rerouted of [dict size $clock_nets] clock nets differ from A0's wiring"
  unset_dont_touch $dont_touch

  # FILL AND EXTRACTION
  # fill_extract.tcl writes the database after fill and before extraction, because OpenRCX orders
  # every net's wire again as it extracts, and the reordered wires lost the router's patches: a
  # database written after extraction failed sign-off's routing check with 26,392 minimum-area and
  # 4,978 corner-spacing violations and lvs on 3 wires (run r12's first B0). The block pins get
  # A0's placement status back for that write, and are locked again for a further round. The
  # last round's write is B0's database, and its DEF is written from it by flow/scripts/b0_def.tcl.
  set_pin_status $pin_status
  set stage final
  source [file dirname [info script]]/fill_extract.tcl
  set spef $::env(FLOW_DIR)/final.spef
  set_pin_status $pin_locked

  # MISSES
  set misses {}
  foreach scene $::corners {
    foreach check {max min} {
      set slack [sta::worst_slack -scene $scene -$check]
      if {$slack < 0} {
        lappend misses [format "%s %s slack %.1f ps" $scene [dict get {max setup min hold} $check] $slack]
      }
    }
  }
  # Setup at SS under B0_SETUP_GOAL ps is not a miss at sign-off, but it calls for a further round.
  set slack [sta::worst_slack -scene slow -max]
  if {$slack >= 0 && $slack < $::env(B0_SETUP_GOAL)} {
    lappend misses [format "slow setup slack %.1f ps, under the goal of %s ps" $slack $::env(B0_SETUP_GOAL)]
  }
  set over [data_slews eco_b0_round${round}_routed]
  if {[llength $over] > 0} {
    lappend misses "[llength $over] data nets over [format %.1f $slew_limit] ps"
  }
  if {[llength $misses] == 0} {
    puts "eco_b0: no miss after round $round"
    break
  }
  puts "eco_b0: after round $round: [join $misses {; }]"
  if {$round >= $::env(B0_ROUNDS)} {
    puts "eco_b0: misses left after the last round, $round"
    break
  }
}

# NETLIST
# The database is the one that fill_extract.tcl wrote in the last round, before extraction; this
# session's wires have been reordered by it since, so neither the database nor the DEF is written
# here. The netlist does not depend on the wires.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLOW_DIR)/final.v

# B0 FIGURES
data_slews eco_b0_after
check_changes eco_b0_after
