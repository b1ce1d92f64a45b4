source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A register belongs to the clock port that its clock pin reaches back to, through clock gates and
# buffers. Roots are kept per net, since every register of a gate shares one.
set clock_roots [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  set first [$net getName]
  if {[dict exists $::clock_roots $first]} {
    return [dict get $::clock_roots $first]
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      stage_error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      stage_error "clock net [$net getName] is driven by $master"
    }
  }
  set root [[lindex [$net getBTerms] 0] getName]
  dict set ::clock_roots $first $root
  return $root
}

# A synchronizer's first stage takes its data from another clock domain or from a reset pin.
proc first_stage {inst} {
  set domain [clock_root [$inst findITerm CLK]]
  foreach start [get_fanin -to [get_pins "[$inst getName]/D"] -startpoints_only -flat] {
    if {[get_full_name $start] in {rst_n ring_rst_n}} {
      return 1
    }
    if {[get_property $start is_port]} {
      continue
    }
    if {[clock_root [sta::sta_to_db_pin $start]] ne $domain} {
      return 1
    }
  }
  return 0
}

# SCAN TWINS
# SDFH keeps the flop's function from D to QN, and only QN, so the chains invert.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC* $master]} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      stage_error "[$inst getName] is a $master, which has no scan twin"
    }
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_${vt}]
  }
}

set scan_flops {}
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  lappend scan_flops $scan
}
puts "scan: [llength $scan_flops] flops replaced by their scan twins"

# CHAINS
# The core flops are cut into eight stripes of equal count from north to south. Each chain runs
# west along the upper half of its stripe and back east along the lower half, since its ports are
# on the east edge. The ring-clock flops end the chain of the stripe nearest to them, behind a
# lockup latch, and that chain takes fewer core flops to stay balanced.
set core_flops {}
set ring_flops {}
foreach inst $scan_flops {
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {stage_error "[$inst getName] is clocked from $root"}
  }
}

proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}
proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
proc by_y {a b} {
  return [expr {[y_of $b] - [y_of $a]}]
}
proc by_x {a b} {
  return [expr {[x_of $a] - [x_of $b]}]
}

set chains $::env(SCAN_CHAINS)
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set core_flops [lsort -command by_y $core_flops]

set ring_y 0
foreach inst $ring_flops {
  set ring_y [expr {$ring_y + [y_of $inst]}]
}
set ring_y [expr {$ring_y / max(1, [llength $ring_flops])}]
set ring_chain [expr {[llength $ring_flops] > 0 ? $chains - 1 : -1}]
for {set i 0} {$i < $chains && $ring_chain >= 0} {incr i} {
  set last [lindex $core_flops [expr {($i + 1) * [llength $core_flops] / $chains - 1}]]
  if {[y_of $last] <= $ring_y} {
    set ring_chain $i
    break
  }
}

set next 0
set chain_members {}
for {set i 0} {$i < $chains} {incr i} {
  set length [expr {$total / $chains + ($i < $total % $chains ? 1 : 0)}]
  if {$i == $ring_chain} {
    set length [expr {$length - [llength $ring_flops]}]
  }
  set stripe [lrange $core_flops $next [expr {$next + $length - 1}]]
  incr next $length
  set half [expr {[llength $stripe] / 2}]
  set upper [lsort -decreasing -command by_x [lrange $stripe 0 [expr {$half - 1}]]]
  set lower [lsort -command by_x [lrange $stripe $half end]]
  lappend chain_members [concat $upper $lower]
}

# No chain may end on a synchronizer's first stage, so such a flop trades places with the last
# flop before it that is not one.
proc settle_end {members first} {
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i >= $first} {incr i -1} {
    set inst [lindex $members $i]
    if {![first_stage $inst]} {
      return [lreplace [lreplace $members $i $i [lindex $members $last]] $last $last $inst]
    }
  }
  stage_error "every candidate for a chain end is a synchronizer's first stage"
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# The RTL ties every scan output low. Once a port is taken off its tie, the buffers and tie cells
# left without loads are removed.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
for {set i 0} {$i < $chains} {incr i} {
  set members [lindex $chain_members $i]
  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  set order {}
  set latch ""
  if {$i == $ring_chain} {
    set last_core [lindex $members end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    $latch setLocation {*}[$last_core getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net $last_core]
    [$latch findITerm Q] connect [odb::dbNet_create $block scan_lockup_q]
    set members [concat $members [list $latch] [lsort -command by_x $ring_flops]]
    set members [settle_end $members [expr {[lsearch $members $latch] + 1}]]
  } else {
    set members [settle_end $members 0]
  }
  foreach inst $members {
    if {$inst eq $latch} {
      lappend order [$inst getName]
      set previous [[$inst findITerm Q] getNet]
      continue
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst]
    lappend order [$inst getName]
  }
  set port [$block findBTerm "scan_out\[$i\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_drivers $tied

  set flop_count [expr {[llength $order] - ($i == $ring_chain ? 1 : 0)}]
  puts "scan: chain $i has $flop_count flops, from scan_in\[$i\] to scan_out\[$i\]"
  puts $report "chain $i $flop_count"
  foreach name $order {
    puts $report "  $name"
  }
}
close $report
puts "scan: [llength $ring_flops] ring-clock flops end chain $ring_chain behind scan_lockup"

# SCAN ENABLE TREE
# Repair strung the enable's 6,700 loads on one chain of buffers, whose far end was 1.8 ns from the
# port (run r5). The loads are instead halved by position until each part holds at most
# SCAN_ENABLE_LEAF of them, and every third level of halving gets a buffer, so that a buffer drives
# one part or up to eight buffers. The synthesis buffers in front of the clock gates are taken out
# first, so that every load hangs on the one tree.
set enable_loads {}
set enable_buffers {}
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      set box [$inst getBBox]
      lappend enable_loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
}
foreach inst $enable_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set enable_depth [expr {int(ceil(log(double([llength $enable_loads]) / $::env(SCAN_ENABLE_LEAF)) / log(2)))}]
set enable_masters [lreverse $::env(SCAN_ENABLE_BUFFERS)]
set enable_count 0

proc enable_buffer {points sinks level} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set nearest [lindex $points 0]
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  set masters $::enable_masters
  set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
  set name scan_enable_tree_$::enable_count
  incr ::enable_count
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $buffer setLocation {*}[[[lindex $nearest 2] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  # The net must not share the buffer's name, or the SPEF reader takes its inner nodes for pins of
  # the buffer and drops them (STA-1652, run r6).
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm Y] connect $output
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  return [$buffer findITerm A]
}

proc enable_subtree {points depth} {
  set level [expr {($::enable_depth - $depth) / 3}]
  if {$depth == $::enable_depth} {
    set sinks {}
    foreach point $points {
      lappend sinks [lindex $point 2]
    }
    return [list [enable_buffer $points $sinks 0]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set sinks [concat [enable_subtree [lrange $points 0 [expr {$half - 1}]] [expr {$depth + 1}]] \
    [enable_subtree [lrange $points $half end] [expr {$depth + 1}]]]
  if {$depth > 0 && ($::enable_depth - $depth) % 3 == 0} {
    return [list [enable_buffer $points $sinks $level]]
  }
  return $sinks
}

foreach sink [enable_subtree $enable_loads 0] {
  $sink connect $scan_enable
}
puts "scan: scan_en drives [llength $enable_loads] pins through $enable_count buffers in [expr {$enable_depth / 3 + 1}] levels, [llength $enable_buffers] synthesis buffers removed"

global_connect
check_supply_pins

write_db $::env(FLOW_DIR)/scan.odb
