set failures 0
set rows {}
proc fail {message} {
  puts "FAIL b0: $message"
  puts "check_b0: cannot run"
  exit 1
}
proc verdict {name passed measured limit detail} {
  lappend ::rows [list $name $measured $limit [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# The first few names of a list, and how many more there are.
proc some {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text " and [expr {[llength $names] - 5}] more"
  }
  return $text
}

# INPUTS
foreach name {B0_BASE_DB B0_DB B0_BASE_TARGETS_LOG B0_TARGETS_LOG B0_TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {B0_BASE_DB B0_DB B0_BASE_TARGETS_LOG B0_TARGETS_LOG} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
}
set tolerance $::env(B0_TOLERANCE_PS)
if {![string is double -strict $tolerance] || $tolerance < 0} {
  fail "B0_TOLERANCE_PS is $tolerance, not a time in ps"
}

# DATABASES
# A0 goes into a database of its own, so that both blocks stay open in one session.
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $::env(B0_BASE_DB)} message]} {
  fail "$::env(B0_BASE_DB): $message"
}
set base [[$base_db getChip] getBlock]
if {[catch {read_db $::env(B0_DB)} message]} {
  fail "$::env(B0_DB): $message"
}
set eco [ord::get_db_block]
if {$base eq "NULL" || $eco eq "NULL"} {
  fail "a database holds no block"
}
set dbu [$base getDbUnitsPerMicron]
if {[$eco getDbUnitsPerMicron] != $dbu} {
  fail "the two databases have different units"
}

# INSTANCE CLASSES
# Taps, decaps and fill are recognised by their LEF class (WELLTAP, SPACER, ENDCAP) and left out
# of every count. Flops and latches are recognised by name, and any other sequential cell that
# is neither a macro nor a clock gate stops the check.
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set register_masters {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}

proc instances {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] in $::physical_types} {
      set kind physical
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[regexp $::register_masters $master_name]} {
      set kind register
    } elseif {[$master isSequential] && ![string match ICG* $master_name]} {
      fail "[$inst getName] ($master_name) is a sequential cell of no known kind"
    } else {
      set kind cell
    }
    lassign [$inst getLocation] x y
    dict set table [$inst getName] [list $kind $master_name $x $y [$inst getOrient]]
  }
  return $table
}
set before [instances $base]
set after [instances $eco]

# Offset of a moved instance in um.
proc offset {old new} {
  lassign $old kind master x y
  lassign $new kind master new_x new_y
  return [format "(%.3f, %.3f) um" [expr {double($new_x - $x) / $::dbu}] [expr {double($new_y - $y) / $::dbu}]]
}

# ADDED, RESIZED AND MOVED INSTANCES
# The base is A0's standard cells and macros. A cell both resized and moved counts once, and a
# removed cell counts as a change too.
set base_count 0
set added {}
set removed {}
set resized {}
set moved {}
dict for {name record} $before {
  lassign $record kind master x y orient
  if {$kind eq "physical"} {
    continue
  }
  incr base_count
  if {![dict exists $after $name]} {
    lappend removed $name
    continue
  }
  lassign [dict get $after $name] new_kind new_master new_x new_y new_orient
  if {$new_master ne $master} {
    lappend resized $name
  } elseif {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    lappend moved $name
  }
}
dict for {name record} $after {
  if {[lindex $record 0] ne "physical" && ![dict exists $before $name]} {
    lappend added $name
  }
}
if {$base_count == 0} {
  fail "no standard cells or macros in $::env(B0_BASE_DB)"
}
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set share [expr {100.0 * $changed / $base_count}]
verdict changed_instances [expr {$share <= 4.0}] [format "%.2f%%" $share] "<= 4%" \
  [format "%d of %d A0 standard cells and macros: %d added, %d resized, %d moved, %d removed" \
    $changed $base_count [llength $added] [llength $resized] [llength $moved] [llength $removed]]

# MACROS, FLOPS AND LATCHES
# Each must keep its master, place and orientation, and none may be added.
foreach {kind target label} {macro fixed_macros macros register fixed_registers "flops and latches"} {
  set count 0
  set faults {}
  dict for {name record} $before {
    if {[lindex $record 0] ne $kind} {
      continue
    }
    incr count
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
      continue
    }
    set new [dict get $after $name]
    if {[lindex $new 1] ne [lindex $record 1]} {
      lappend faults "$name resized from [lindex $record 1] to [lindex $new 1]"
    } elseif {[lrange $new 2 4] ne [lrange $record 2 4]} {
      lappend faults "$name moved by [offset $record $new], orientation [lindex $new 4]"
    }
  }
  dict for {name record} $after {
    if {[lindex $record 0] eq $kind && ![dict exists $before $name]} {
      lappend faults "$name ([lindex $record 1]) added"
    }
  }
  if {[llength $faults] == 0} {
    set detail "$count $label of A0 in place"
  } else {
    set detail "[llength $faults] changes: [some $faults]"
  }
  verdict $target [expr {$count > 0 && [llength $faults] == 0}] [llength $faults] "0 changes" $detail
}

# CLOCK TREE
# Traced forward from the clock ports through buffers, inverters, delay cells and the clock input
# of each clock gate. It ends at register and macro pins, which are its sinks. Each tree cell and
# each sink is recorded with the cell or port that drives it.
proc clock_tree {block} {
  set cells [dict create]
  set sinks [dict create]
  set nets [dict create]
  set queue {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on the clock port $port"
    }
    lappend queue [list [$bterm getNet] $port]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    dict set nets [$net getName] $driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [regexp $::register_masters $master]} {
        dict set sinks $name/$pin $driver
        continue
      }
      if {![regexp {^(BUF|INV|HB)} $master] && !([string match ICG* $master] && $pin eq "CLK")} {
        fail "clock net [$net getName] reaches $name/$pin ($master), which is neither a tree cell nor a sink"
      }
      if {[dict exists $cells $name]} {
        fail "clock net [$net getName] reaches the tree cell $name twice"
      }
      lassign [$inst getLocation] x y
      dict set cells $name [list $driver $master $x $y [$inst getOrient]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $name]
        }
      }
    }
  }
  return [list $cells $sinks $nets]
}
lassign [clock_tree $base] base_cells base_sinks base_nets
lassign [clock_tree $eco] eco_cells eco_sinks eco_nets

set faults {}
dict for {name record} $base_cells {
  lassign $record driver master x y orient
  if {![dict exists $eco_cells $name]} {
    lappend faults "$name removed"
    continue
  }
  lassign [dict get $eco_cells $name] new_driver new_master new_x new_y new_orient
  if {$new_master ne $master} {
    lappend faults "$name resized from $master to $new_master"
  }
  if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    lappend faults "$name moved by [offset [list - - $x $y] [list - - $new_x $new_y]], orientation $new_orient"
  }
  if {$new_driver ne $driver} {
    lappend faults "$name driven by $new_driver, not $driver"
  }
}
dict for {name record} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend faults "$name ([lindex $record 1]) added"
  }
}
dict for {pin driver} $base_sinks {
  if {![dict exists $eco_sinks $pin]} {
    lappend faults "sink $pin lost"
  } elseif {[dict get $eco_sinks $pin] ne $driver} {
    lappend faults "sink $pin driven by [dict get $eco_sinks $pin], not $driver"
  }
}
dict for {pin driver} $eco_sinks {
  if {![dict exists $base_sinks $pin]} {
    lappend faults "sink $pin added"
  }
}
set gates 0
dict for {name record} $base_cells {
  if {[string match ICG* [lindex $record 1]]} {
    incr gates
  }
}
if {[llength $faults] == 0} {
  set detail [format "%d cells (%d clock gates) and %d sinks of clk and ring_clk as in A0" \
    [dict size $base_cells] $gates [dict size $base_sinks]]
} else {
  set detail "[llength $faults] changes: [some $faults]"
}
verdict clock_tree [expr {[dict size $base_cells] > 0 && [llength $faults] == 0}] [llength $faults] "0 changes" $detail

# CLOCK WIRING
# Every net of A0's clock trees must keep its wiring in B0: the same points on the same layers, the
# same vias and the same patches, in any order. The wire is read code by code with the decoder. A
# patch is a rectangle relative to the last point; the decoder does not give its offsets in Tcl,
# so they are read from the wire's codes (code 14 with its value and the next three), and both
# must count the same patches.
proc wiring {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return "no net"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set offset {}
      for {set next $index} {$next < $index + 4} {incr next} {
        lappend offset [$wire getData $next]
      }
      lappend offsets $offset
    }
  }
  set entries {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  set patches 0
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        lappend entries "path $layer [$decoder getWireType]"
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        lappend entries "point $layer $point"
      } \
      $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
        set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend entries "via [$via getName] [lrange $point 0 1]"
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] \
          : [[$via getBottomLayer] getName]}]
      } \
      $::odb::dbWireDecoder_RECT {
        if {$patches >= [llength $offsets]} {
          fail "net $name has more patches in its decoder than in its codes"
        }
        lappend entries "patch $layer [lrange $point 0 1] [lindex $offsets $patches]"
        incr patches
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend entries "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend entries "port [[$decoder getBTerm] getName]"
      }
  }
  if {$patches != [llength $offsets]} {
    fail "net $name has [llength $offsets] patches in its codes and $patches in its decoder"
  }
  return [lsort $entries]
}
set changed {}
set unwired 0
dict for {name driver} $base_nets {
  set base_wiring [wiring $base $name]
  if {[llength $base_wiring] == 0} {
    incr unwired
  }
  if {[wiring $eco $name] ne $base_wiring} {
    lappend changed $name
  }
}
if {[llength $changed] == 0} {
  set detail "[dict size $base_nets] nets of clk and ring_clk with A0's wires and vias, $unwired without wires in A0"
} else {
  set detail "[llength $changed] of [dict size $base_nets] nets changed: [some $changed]"
}
verdict clock_wiring [expr {[dict size $base_nets] > $unwired && [llength $changed] == 0}] [llength $changed] \
  "0 nets" $detail

# TARGETS OF BOTH REVISIONS
# SLVT share, hold-buffer area and clock arrival come from check_targets.tcl, run on each database
# with its own parasitics. A log that lacks a line or a figure stops this check.
proc read_targets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp -line {^FAIL targets: (.*)$} $text -> message]} {
    fail "check_targets did not run on [file tail $path]: $message"
  }
  if {[regexp -line {^check_targets: all (\d+) targets met on} $text -> count]} {
    set missed 0
  } elseif {![regexp -line {^check_targets: (\d+) of (\d+) targets missed on} $text -> missed count]} {
    fail "no final line of check_targets in $path"
  }
  set targets [dict create]
  foreach {line result name measured limit detail} \
    [regexp -all -inline -line {^(PASS|FAIL) ([a-z_]+): (\S+(?: ps)?) \(limit ([^)]*)\), (.*)$} $text] {
    dict set targets $name [list $result $measured $limit $detail]
  }
  if {[dict size $targets] != $count} {
    fail "$path gives $count targets but [dict size $targets] verdict lines"
  }
  foreach name {slvt_share hold_buffer_area clk_port_skew ring_clk_port_skew clk_insertion_delay} {
    if {![dict exists $targets $name]} {
      fail "no $name line in $path"
    }
  }
  return [list $targets $missed]
}
lassign [read_targets $::env(B0_BASE_TARGETS_LOG)] base_targets base_missed
lassign [read_targets $::env(B0_TARGETS_LOG)] eco_targets eco_missed

# SLVT AND HOLD-BUFFER CAPS
foreach name {slvt_share hold_buffer_area} {
  lassign [dict get $eco_targets $name] result measured limit detail
  verdict $name [expr {$result eq "PASS"}] $measured $limit $detail
}
set missed {}
dict for {name record} $eco_targets {
  if {$name ni {slvt_share hold_buffer_area} && [lindex $record 0] ne "PASS"} {
    lappend missed "$name [lindex $record 1]"
  }
}
if {[llength $missed] == 0} {
  set detail "[expr {[dict size $eco_targets] - 2}] more targets of check_targets met"
} else {
  set detail "missed: [join $missed {, }]"
}
verdict other_targets [expr {[llength $missed] == 0}] [llength $missed] "0 missed" $detail

# CLOCK ARRIVAL AGAINST A0
# Both figures must come from the same kind of parasitics. Each figure may move by the tolerance,
# since rerouted neighbours change the coupling on clock wires that keep their cells and sinks.
proc figures {targets name pattern} {
  lassign [dict get $targets $name] result measured limit detail
  set values [regexp -inline $pattern "$measured, $detail"]
  if {[llength $values] == 0} {
    fail "$name is not measured or not read: $measured, $detail"
  }
  return [lrange $values 1 end]
}
set skew_pattern {^[0-9.]+ ps, (\d+) port registers, SS ([0-9.]+) ps \([^)]*\), FF ([0-9.]+) ps \([^)]*\), (SPEF|placement estimate)}
set insertion_pattern {^([0-9.]+) ps, mean of (\d+) register clock pins, FF ([0-9.]+) ps, ring_clk SS ([0-9.]+) ps and FF ([0-9.]+) ps, (SPEF|placement estimate)}

foreach clock {clk ring_clk} {
  lassign [figures $base_targets ${clock}_port_skew $skew_pattern] count slow fast parasitics
  lassign [figures $eco_targets ${clock}_port_skew $skew_pattern] new_count new_slow new_fast new_parasitics
  if {$parasitics ne $new_parasitics} {
    fail "$clock port skew of A0 rests on $parasitics, that of B0 on $new_parasitics"
  }
  set change [expr {max(abs($new_slow - $slow), abs($new_fast - $fast))}]
  verdict ${clock}_port_skew_change [expr {$change <= $tolerance && $count == $new_count}] [format "%.1f ps" $change] \
    "<= $tolerance ps" [format "%d and %d port registers, SS %.1f to %.1f ps, FF %.1f to %.1f ps from the mean arrival" \
      $count $new_count $slow $new_slow $fast $new_fast]
}

lassign [figures $base_targets clk_insertion_delay $insertion_pattern] slow count fast ring_slow ring_fast parasitics
lassign [figures $eco_targets clk_insertion_delay $insertion_pattern] new_slow new_count new_fast new_ring_slow new_ring_fast new_parasitics
if {$parasitics ne $new_parasitics} {
  fail "insertion delay of A0 rests on $parasitics, that of B0 on $new_parasitics"
}
set change [expr {max(abs($new_slow - $slow), abs($new_fast - $fast))}]
verdict clk_insertion_change [expr {$change <= $tolerance && $count == $new_count}] [format "%.1f ps" $change] \
  "<= $tolerance ps" [format "mean of %d and %d register clock pins, SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
    $count $new_count $slow $new_slow $fast $new_fast]
set change [expr {max(abs($new_ring_slow - $ring_slow), abs($new_ring_fast - $ring_fast))}]
verdict ring_clk_insertion_change [expr {$change <= $tolerance}] [format "%.1f ps" $change] "<= $tolerance ps" \
  [format "mean register clock arrival, SS %.1f to %.1f ps, FF %.1f to %.1f ps" $ring_slow $new_ring_slow $ring_fast $new_ring_fast]

# TABLE
puts ""
puts "A0 $::env(B0_BASE_DB)"
puts "B0 $::env(B0_DB)"
puts ""
puts [format "%-26s %-10s %-10s %-7s %s" check measured limit verdict detail]
foreach row $rows {
  puts [format "%-26s %-10s %-10s %-7s %s" {*}$row]
}
puts ""
foreach row $rows {
  lassign $row name measured limit result detail
  puts "$result $name: $measured (limit $limit), $detail"
}
if {$failures > 0} {
  puts "check_b0: $failures of [llength $rows] checks failed on $::env(B0_DB)"
  exit 1
}
puts "check_b0: all [llength $rows] checks passed on $::env(B0_DB)"
exit 0
