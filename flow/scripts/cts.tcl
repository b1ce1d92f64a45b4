source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/place.odb
set corners {slow fast}
source [file dirname [info script]]/corners.tcl
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)

# The platform estimates clock wires at the resistance of the thin layers. The tree is routed on
# M4 to M7, and M5 is the layer that it mostly takes.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder puts every macro clock pin on a tree of its own and clocks it far from the
# registers. Each SRAM's clock pins are therefore taken off the clock before the tree and given a
# buffer of its own beside them, which joins the register tree as one more branch and is balanced
# with the others. A clock pin of 25 fF would also slow a shared leaf net.
set root_net [$block findNet clk]
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name "clk_group_[string map {. _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  [$buffer findITerm A] connect $root_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      $iterm disconnect
      $iterm connect $net
    }
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}

# CLOCK GATE SPLITS
# A gate whose registers spread over a band or a whole channel gives a subtree with long leaf wires
# and uneven depth. Such a gate is split into copies, each driving one compact group of its
# registers, found by halving the group at its median along its longer side until the group is both
# small enough and no wider or taller than the span. Counting alone left groups of sparse registers
# across half the die, whose single-register leaves then reached 70 um (run r2).
proc split_group {loads max_count max_span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $max_count && max($width, $height) <= $max_span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set sorted {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_span] \
    [split_group [lrange $sorted $cut end] $max_count $max_span]]
}

# The loads move to the net, and the driver goes to their centre.
proc attach_loads {driver net loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    $iterm disconnect
    $iterm connect $net
  }
  $driver setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $driver setPlacementStatus PLACED
}

# A copy of a clock gate or buffer takes the same inputs and drives the given loads.
proc copy_driver {driver name loads} {
  global block
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  attach_loads $copy $net $loads
  return $copy
}

set group_size $::env(GATE_GROUP_SIZE)
set group_span [expr {round($::env(GROUP_SPAN) * [$block getDbUnitsPerMicron])}]
set splits 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_group $loads $group_size $group_span]
  set parts [llength $groups]
  if {$parts < 2} {
    continue
  }
  for {set part 1} {$part < $parts} {incr part} {
    copy_driver $gate "[$gate getName]_split$part" [lindex $groups $part]
    incr splits
  }
  attach_loads $gate [[$gate findITerm GCLK] getNet] [lindex $groups 0]
}

# The registers on the bare clock spread over the whole die, sparsely. Each small group of them
# gets a buffer of its own, so that the tree builder balances the groups as it does the gated
# branches.
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend loads $iterm
  }
}
set groups [split_group $loads $::env(REGISTER_GROUP_SIZE) $group_span]
set parts [llength $groups]
set group_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(GROUP_BUFFER)] clk_group0]
[$group_buffer findITerm A] connect $root_net
set net [odb::dbNet_create $block clk_group0_net]
$net setSigType CLOCK
[$group_buffer findITerm Y] connect $net
attach_loads $group_buffer $net [lindex $groups 0]
for {set part 1} {$part < $parts} {incr part} {
  copy_driver $group_buffer clk_group$part [lindex $groups $part]
}
puts "cts: $splits clock gate copies and $parts register group buffers added"

# The enables of the split gates now run to every copy.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# CLOCK TREES
# No non-default rule: with the builder's default, 1,485 of 6,704 clock nets had double spacing, and
# the first pass of detailed routing left about 1,900 of its 20,125 violations on clock nets (run r3).
# The clock-pin slew was 42 ps at SS after routing, against the limit of 100 ps.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load -repair_clock_nets \
  -apply_ndr none

# CLOCK INPUT BUFFERS
# The constraints drive every input, clk and ring_clk too, from a BUFx2. With that driver the wire
# from the clk pin to the root buffer reached 125 ps at SS (run r7), over the 100 ps that clock nets
# are allowed. Each clock pin therefore gets a buffer of its own beside it, which drives the wire to
# the tree.
set input_buffer [[ord::get_db] findMaster $::env(CLOCK_INPUT_BUFFER)]
foreach clock_port {clk ring_clk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set name "${clock_port}_input"
  set buffer [odb::dbInst_create $block $input_buffer $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# LEAF SPLITS
# Some leaf nets still reach across a band or a channel, with clock-pin slews near 100 ps. The
# driver of such a net gets a copy that takes the half of its loads further away, placed halfway
# to them, so the depth of the tree stays the same. A net left with one far load gets a repeater
# halfway instead.
set repeater_master [[ord::get_db] findMaster $::env(GROUP_BUFFER)]
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set slow_corner [list [sta::find_scene slow]]
  set slow_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      if {[$vertex slew_scenes_string $edge $slow_corner max 0 3] > $::env(CLOCK_SLEW_LIMIT)} {
        dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] 1
      }
    }
  }
  foreach net [dict keys $slow_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    lassign [$driver getLocation] driver_x driver_y
    if {[llength $loads] == 1} {
      set repeater [odb::dbInst_create $block $repeater_master "[$driver getName]_repeat$pass"]
      [$repeater findITerm A] connect $net
      set repeated [odb::dbNet_create $block "[$driver getName]_repeat${pass}_net"]
      $repeated setSigType CLOCK
      [$repeater findITerm Y] connect $repeated
      attach_loads $repeater $repeated $loads
      set copy $repeater
    } else {
      set halves [split_group $loads [expr {([llength $loads] + 1) / 2}] 1000000000]
      set copy [copy_driver $driver "[$driver getName]_leaf$pass" [lindex $halves end]]
    }
    lassign [$copy getLocation] copy_x copy_y
    $copy setLocation [expr {($driver_x + $copy_x) / 2}] [expr {($driver_y + $copy_y) / 2}]
  }
  puts "cts: [dict size $slow_nets] leaf nets split or repeated in pass $pass"
  detailed_placement
}

# BRANCH BALANCE
# The tree builder balances the branches behind the clock gates, group buffers and SRAM buffers
# coarsely, about 140 ps apart at the slow corner, which the port budgets and hold repair cannot
# absorb. A branch whose registers or SRAM arrive early gets delay buffers in front of its gate or
# buffer, each worth about one step, and a second pass corrects what the first one missed.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set delay_buffer [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
set delay_count 0
proc balance_branches {} {
  global block delay_buffer delay_count
  estimate_parasitics -placement
  set pins [dict get [::clock_arrival::latencies] clk]
  set branch_latencies [dict create]
  foreach {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || [string match clk_group* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne ""} {
      dict lappend branch_latencies [$driver getName] [dict get $corners slow]
    }
  }
  set branch_means {}
  dict for {branch latencies} $branch_latencies {
    lappend branch_means [list $branch [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] * 1e12}]]
  }
  set branch_means [lsort -real -index 1 $branch_means]
  set target [lindex $branch_means [expr {int([llength $branch_means] * $::env(BALANCE_PERCENTILE) / 100.0)}] 1]
  set step $::env(DELAY_STEP)
  foreach entry $branch_means {
    lassign $entry branch mean
    set buffers [expr {int(($target - $mean) / $step + 0.5)}]
    set inst [$block findInst $branch]
    set clock_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $buffers} {incr i} {
      set name "clk_delay$delay_count"
      set buffer [odb::dbInst_create $block $delay_buffer $name]
      [$buffer findITerm A] connect [$clock_pin getNet]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr delay_count
    }
  }
  puts [format "cts: branches from %.1f to %.1f ps at SS, target %.1f ps, %d delay buffers so far" \
    [lindex $branch_means 0 1] [lindex $branch_means end 1] $target $delay_count]
  detailed_placement
}
balance_branches
balance_branches

# TIMING REPAIR AT BOTH CORNERS
# The port budgets count from the mean clock arrival at the registers, so the constraints are read
# again once the tree is balanced.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_corners cts_tree
report_clock_tree cts_tree

repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement

# The tree's database is written here, and flow/scripts/cts_mirror.tcl mirrors cells on it in a
# session of its own, which writes the stage's database.
write_db $::env(FLOW_DIR)/cts_tree.odb
