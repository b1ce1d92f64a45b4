source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/route.odb
set corners {slow fast}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# EXTRACTED TIMING
# Repair at global routing works from estimated wires. On long nets the extracted slew came out up
# to 63% above that estimate (199 ps at SS against 122 ps, run r4), so the last slew, setup and hold
# misses are repaired here, from the routed database and its extracted parasitics.
read_spef $::env(FLOW_DIR)/route.spef
report_corners eco_before
report_clock_tree eco_before
puts "eco_before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# PORT REGISTER TRIM
# The specification holds every port register within 30 ps of its clock's mean arrival at SS and
# FF. After routing, output registers of fq_data sat up to 30.7 ps early at SS (run r6), on short
# leaves of a gate whose branch the tree stage balances as a whole. A port register more than
# ECO_PORT_TRIM ps early at SS, from extracted parasitics, gets delay buffers of about DELAY_STEP
# ps each in front of its clock pin, placed beside it. Routing the block again moved the worst
# port register by 1 ps in run r7, well inside the 10 ps that the trim leaves.
# Registers can also sit late: in run r21, input registers of u_request on a register group's
# two-level subtree arrived 30.7 to 34.4 ps after the mean at SS, because the tree stage can delay
# an early branch but cannot advance a late one. A port register more than ECO_PORT_TRIM ps late
# at SS therefore has its clock pin moved from its leaf net to the leaf buffer's input net, which
# takes that buffer's delay (about 20 ps at SS) out of its clock path. Its clock driver must be a
# buffer. The nets whose pins change are kept in trim_nets, so that an incremental round routes
# them again.
set trim_nets {}
set trim_removed {}
proc trim_port_registers {} {
  global block
  set port_registers [port_registers]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
  set trimmed 0
  set buffers 0
  set advanced 0
  foreach {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set early [expr {($mean - [dict get $corners slow]) * 1e12}]
    set clock_pin [sta::sta_to_db_pin $pin]
    if {-$early > $::env(ECO_PORT_TRIM)} {
      set leaf [$clock_pin getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts [format "eco: port register %s %.1f ps late at SS, and its clock driver is not a buffer" \
          [get_full_name [$pin instance]] [expr {-$early}]]
        continue
      }
      set upstream [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upstream
      lappend ::trim_nets $leaf $upstream
      puts [format "eco: port register %s %.1f ps late at SS, clock pin moved from %s to %s" \
        [get_full_name [$pin instance]] [expr {-$early}] [$leaf getName] [$upstream getName]]
      incr advanced
      continue
    }
    if {$early <= $::env(ECO_PORT_TRIM)} {
      continue
    }
    set count [expr {int(ceil(($early - $::env(ECO_PORT_TRIM)) / $::env(DELAY_STEP)))}]
    lassign [[$clock_pin getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name "clk_trim$buffers"
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect [$clock_pin getNet]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    incr trimmed
  }
  # A leaf buffer whose loads have all moved up drives nothing, and its net has no wire to extract,
  # so the buffer and its net are removed (in run r21 both leaf buffers of clk_group22 were left so).
  set removed 0
  set kept {}
  set unique [dict create]
  foreach net $::trim_nets {
    dict set unique [$net getName] $net
  }
  foreach net [dict values $unique] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "" && [llength [$net getBTerms]] == 0} {
      puts "eco: leaf buffer [$driver getName] drives nothing after the trim, removed with [$net getName]"
      lappend ::trim_removed $driver
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend kept $net
    }
  }
  set ::trim_nets $kept
  puts "eco: $trimmed port registers more than $::env(ECO_PORT_TRIM) ps early at SS, $buffers delay buffers"
  puts "eco: $advanced port registers more than $::env(ECO_PORT_TRIM) ps late at SS, moved one buffer up, $removed leaf buffers removed"
}

# MISSES
# What the specification holds at sign-off: setup and hold at both corners, no slew or capacitance
# violation, and every port register within 30 ps of its clock's mean.
proc eco_misses {} {
  set misses {}
  foreach scene $::corners {
    foreach check {max min} {
      set slack [sta::worst_slack -scene $scene -$check]
      if {$slack < 0} {
        lappend misses [format "%s %s slack %.1f ps" $scene [dict get {max setup min hold} $check] $slack]
      }
    }
  }
  # Setup at SS under the goal of ECO_SETUP_GOAL ps is not a miss at sign-off, but it calls for a
  # further round, so that the margin does not rest on a few picoseconds.
  set slack [sta::worst_slack -scene slow -max]
  if {$slack >= 0 && $slack < $::env(ECO_SETUP_GOAL)} {
    lappend misses [format "slow setup slack %.1f ps, under the goal of %s ps" $slack $::env(ECO_SETUP_GOAL)]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  if {$slews > 0 || $caps > 0} {
    lappend misses "$slews slew and $caps capacitance violations"
  }
  dict for {clock scenes} [port_register_offsets] {
    dict for {scene worst} $scenes {
      if {[lindex $worst 0] > 30.0} {
        lappend misses [format "%s port register %.1f ps from the mean at %s" $clock [lindex $worst 0] $scene]
      }
    }
  }
  return $misses
}

# Clock nets over the goal of the clock net repair, as a miss of their own: the rounds repair them
# only once no other miss is left (section CLOCK NETS).
proc clock_misses {} {
  set misses {}
  set over [clock_nets_over $::clock_slew_goal]
  if {[llength $over] > 0} {
    set worst [tcl::mathfunc::max {*}[lmap entry $over {lindex $entry 1}]]
    lappend misses [format "%d clock nets over the goal of %.1f ps, worst %.1f ps (limit %.1f ps)" \
      [llength $over] $::clock_slew_goal $worst $::clock_slew_limit]
  }
  return $misses
}

# CLOCK NETS
# The tree stage sizes and places its buffers from estimated wires. After routing, clknet_3_3_0_clk
# reached 104.8 ps at SS from extracted parasitics, over the specification's 100 ps for clock nets
# (run r19): its BUFx12 sat at the west end of its loads, with 44 ps at its output and the leaf
# buffers 50 to 90 um east and south. A larger driver alone gave 99.2 ps (BUFx16f) and 96.6 ps
# (BUFx24) on the same wires, since the wire's resistance makes most of the transition. A clock net
# whose worst pin is over ECO_CLOCK_SLEW_MARGIN percent below the limit therefore first gets its
# driver moved to the centre of the box around its loads and its own input's driver, which shortens
# the longest wire while the input wire, driven by a tree buffer with one load, takes up the rest.
# A driver already within ECO_CLOCK_MOVE um of that centre gets the next size of the clock buffer
# ladder instead. This repair runs only in a round that follows one with no other miss. Done in
# round 1, the move changed that round's whole route, and the rounds then ended at -19.2, -12.7,
# -11.5 and -11.4 ps of setup at SS on the enables of the line state's set gates, where the same
# rounds without it had ended at +14.9 ps after round 4 (run r19). In a later round it changes only
# the clock net, its input net and the nets of the cells that legalization moves, which are routed
# incrementally, and its branch's arrivals move by a few ps, which the misses of that round judge.
# The constraints' -clock_path limit did not report that net, so clock nets are measured pin by pin,
# at both corners. clock_nets_over returns the nets whose worst pin is over the limit, in ps, as a
# list of {net worst} pairs.
proc clock_nets_over {limit} {
  set over {}
  foreach net [sta::find_all_clk_nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "clock net [$net getName] is unknown to the timer"
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      foreach vertex [$pin vertices] {
        foreach scene $::corners {
          foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3])}]
          }
        }
      }
    }
    if {$worst > $limit} {
      lappend over [list $net $worst]
    }
  }
  return $over
}
set clock_slew_limit 100.0
set clock_slew_goal [expr {$clock_slew_limit * (100.0 - $::env(ECO_CLOCK_SLEW_MARGIN)) / 100.0}]
set clock_buffer_ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# clock_net_action gives what the repair would do to one net: {move driver x y distance},
# {resize driver from to}, or {none reason}.
proc clock_net_action {net} {
  set dbu [$::block getDbUnitsPerMicron]
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set output $iterm
    } else {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set master ""
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
  }
  set step [lsearch -exact $::clock_buffer_ladder $master]
  if {$step < 0} {
    return [list none "has no buffer driver to move or resize"]
  }
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [lrange [$output getAvgXY] 1 2] output_x output_y
  set distance [expr {(abs($x - $output_x) + abs($y - $output_y)) / double($dbu)}]
  if {$distance > $::env(ECO_CLOCK_MOVE)} {
    return [list move $driver [expr {$x - $output_x}] [expr {$y - $output_y}] $distance $x $y]
  }
  if {$step < [llength $::clock_buffer_ladder] - 1} {
    return [list resize $driver $master [lindex $::clock_buffer_ladder [expr {$step + 1}]]]
  }
  return [list none "driver [$driver getName] ($master) has no larger size"]
}

# Nets over the goal that the repair can still change. A clock round is run only when there is one,
# since a round that changes nothing gives the same misses again.
proc clock_nets_repairable {} {
  set count 0
  foreach entry [clock_nets_over $::clock_slew_goal] {
    if {[lindex [clock_net_action [lindex $entry 0]] 0] ne "none"} {
      incr count
    }
  }
  return $count
}

proc repair_clock_nets {} {
  set dbu [$::block getDbUnitsPerMicron]
  set repaired 0
  foreach entry [clock_nets_over $::clock_slew_goal] {
    lassign $entry net worst
    set action [clock_net_action $net]
    switch [lindex $action 0] {
      move {
        lassign $action kind driver dx dy distance x y
        lassign [$driver getLocation] origin_x origin_y
        $driver setPlacementStatus PLACED
        $driver setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
        puts [format "eco: clock net %s at %.1f ps, driver %s moved %.1f um to (%.1f, %.1f)" [$net getName] \
          $worst [$driver getName] $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      resize {
        lassign $action kind driver master larger
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$larger] 0]
        puts [format "eco: clock net %s at %.1f ps, driver %s from %s to %s" [$net getName] $worst \
          [$driver getName] $master $larger]
      }
      default {
        puts [format "eco: clock net %s at %.1f ps %s" [$net getName] $worst [lindex $action 1]]
        continue
      }
    }
    incr repaired
  }
  puts "eco: $repaired clock drivers moved or resized for a goal of [format %.1f $::clock_slew_goal] ps"
}

# ROUNDS
# Each round repairs from extracted parasitics and legalizes the new and resized cells. The first
# routes the whole block again. Setup is repaired to ECO_SETUP_MARGIN above 0 and slew to
# ECO_SLEW_MARGIN percent below its limit, because routing the block again moved setup by up to
# 8 ps and two repaired nets from 144 ps to 165 ps (run r7). Rounds go on until setup at SS is at
# least ECO_SETUP_GOAL ps: in run r12 the rounds repaired setup to +10.6, +11.3 and +12.3 ps by
# their estimates, and routing left -38.6, -25.6 and +3.5 ps, so a round that ends just above 0 is
# followed by another. Where a miss is left, a further round
# routes only the nets of its changed cells, incrementally: a second whole route took the set-gate
# enables of u_line_state from +10 ps to -8.9 ps again (run r8's ECO on run r7's routed database).
remove_fillers
set stage eco
set clock_round 0
for {set round 1} {1} {incr round} {
  set eco_route_mode [expr {$round == 1 ? "full" : "incremental"}]
  # Every placed cell is locked, so that legalization moves only new and resized cells.
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if {$clock_round} {
    # A clock round moves or resizes clock drivers only. With the repairs after the move in the same
    # round, repair_design stopped on a signal net beside the driver's old place whose global route
    # no longer reached its pins (RSZ-0074, run r20). The previous round left no other miss, and
    # what the move changes is judged when the round ends.
    repair_clock_nets
  } else {
    if {$round == 1} {
      trim_port_registers
      # Removed buffers were locked with the rest at the start of the round.
      foreach inst $trim_removed {
        set locked [lsearch -all -inline -not -exact $locked $inst]
      }
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
    # Buffer removal crashed in its slew estimate (Resizer::stitchTrees, signal 11) in round 4 of
    # run r19, and had removed no buffer in the rounds before, so it is left out as in the B0 stage.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  }
  # A resized cell keeps its origin and can then overlap a neighbour (hold33986 on run r7's routed
  # database), so resized cells are legalized with the new ones.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The padding spaces new cells where there is room, but a resized cell may end beside a locked one
  # (4 such cells in run r5), which is legal. The check after fill then judges abutment by the rows
  # alone.
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose

  # CHANGED NETS
  # A net that reaches a new, resized or moved cell gets new guides from global routing.
  set changed_cells 0
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net $trim_nets {
    dict set changed_nets [$net getName] $net
  }
  set trim_nets {}
  if {$eco_route_mode eq "incremental"} {
    foreach net [dict values $changed_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  puts "eco: round $round, $changed_cells new, resized or moved cells, [dict size $changed_nets] nets changed"

  # The incremental route of run r6's 358 changed nets stopped at 81 violations (shorts and spacing
  # around new buffers) through 60 passes, while the whole route of the same block had converged to
  # none. The first round therefore routes the whole block again from its guides, and later rounds
  # route the nets of the routing markers again between attempts.
  source [file dirname [info script]]/eco_route.tcl
  source [file dirname [info script]]/fill_extract.tcl

  set misses [eco_misses]
  set clock_round [expr {[llength $misses] == 0}]
  lappend misses {*}[clock_misses]
  set clock_round [expr {$clock_round && [llength $misses] > 0}]
  if {[llength $misses] == 0} {
    puts "eco: no miss after round $round"
    break
  }
  puts "eco: after round $round: [join $misses {; }]"
  if {$clock_round && [clock_nets_repairable] == 0} {
    # In run r21 ring_clk_input_net stayed at 95.7 ps, under the limit, behind the input buffer
    # that sits beside the ring_clk pin, which the ladder does not hold; three clock rounds changed
    # nothing.
    foreach entry [clock_nets_over $::clock_slew_goal] {
      puts [format "eco: clock net %s at %.1f ps %s" [[lindex $entry 0] getName] [lindex $entry 1] \
        [lindex [clock_net_action [lindex $entry 0]] 1]]
    }
    puts "eco: only clock nets that the repair cannot change are left after round $round"
    break
  }
  if {$round >= $::env(ECO_ROUNDS)} {
    puts "eco: misses left after the last round, $round"
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 \
      > $reports/eco_setup_left.txt
    break
  }
  remove_fillers
}
