read_db $::env(B0_GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(B0_FAULT)
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc swap {inst name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  if {![$inst swapMaster $master]} {
    error "[$inst getName] cannot take $name"
  }
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Standard cells as check_targets.tcl counts them, and the logic gates among them, which are
# neither in the clock tree nor registers, buffers, inverters, delay cells or ties.
set cells {}
set gates {}
set macros 0
set slvt 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {![regexp {^(BUF|INV|HB|ICG|DFF|SDF|DLL|DHL|TIE)} [$master getName]]} {
    lappend gates $inst
  }
}

# Output register of fq_valid, a port register. Output buffers are passed back to the flop.
proc port_register {} {
  set net [[$::block findBTerm fq_valid] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "fq_valid has no driving cell"
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

switch $fault {
  moved_register {
    set register [port_register]
    lassign [$register getLocation] x y
    $register setLocation [expr {$x + 3 * $site}] $y
    puts "b0 fault moved_register: [$register getName] moved by 3 sites east"
  }
  moved_macro {
    set macro [$block findInst u_tag_way0.u_macro]
    lassign [$macro getLocation] x y
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$x + 4 * $site}] $y
    $macro setPlacementStatus $status
    puts "b0 fault moved_macro: [$macro getName] moved by 4 sites east"
  }
  resized_cells {
    # Five in a hundred of A0's standard cells and macros go up one drive strength.
    set base [expr {[llength $cells] + $macros}]
    set wanted [expr {int(ceil(0.05 * $base))}]
    set count 0
    foreach inst $gates {
      if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> prefix size suffix]} {
        continue
      }
      set larger $prefix[expr {$size * 2}]$suffix
      if {[$db findMaster $larger] eq "NULL"} {
        continue
      }
      swap $inst $larger
      incr count
      if {$count == $wanted} {
        break
      }
    }
    if {$count < $wanted} {
      error "only $count of $wanted cells could be resized"
    }
    puts "b0 fault resized_cells: $count of $base standard cells and macros resized to twice their drive"
  }
  resized_clock_buffer {
    # The clock buffer nearest to the port register, past its clock gate if it has one, becomes a
    # delay cell. That delays the register past every other port register, so the worst one changes.
    set net [[[port_register] findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
      }
      set name [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV)} $name]} {
        break
      }
      if {![string match ICG* $name]} {
        error "clock net [$net getName] is driven by [$driver getName] ($name)"
      }
      set net [[$driver findITerm CLK] getNet]
    }
    swap $driver HB4xp67_ASAP7_75t_R
    puts "b0 fault resized_clock_buffer: [$driver getName] resized from $name to HB4xp67_ASAP7_75t_R"
  }
  resized_clock_root {
    set root ""
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
      }
    }
    set name [[$root getMaster] getName]
    if {![string match BUF* $name]} {
      error "the clock port drives [$root getName] ($name), not a buffer"
    }
    swap $root BUFx2_ASAP7_75t_R
    puts "b0 fault resized_clock_root: [$root getName] resized from $name to BUFx2_ASAP7_75t_R"
  }
  slvt_cells {
    # Logic gates take their SLVT twin until SLVT reaches 40% of the standard cells.
    set wanted [expr {int(ceil(0.40 * [llength $cells])) - $slvt}]
    set count 0
    foreach inst $gates {
      if {$count >= $wanted || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> prefix]} {
        continue
      }
      swap $inst ${prefix}SL
      incr count
    }
    if {$count < $wanted} {
      error "only $count of $wanted gates could take SLVT"
    }
    puts "b0 fault slvt_cells: $count gates swapped to SLVT, [expr {$slvt + $count}] of [llength $cells] standard cells"
  }
  hold_buffers {
    # Hold buffers grow to BUFx12f until they take 11% of the cell area.
    set cell_area 0.0
    set hold_area 0.0
    set holds {}
    foreach inst $cells {
      set cell_area [expr {$cell_area + [area $inst]}]
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $inst]}]
        lappend holds $inst
      }
    }
    set count 0
    foreach inst $holds {
      if {$hold_area >= 0.11 * $cell_area} {
        break
      }
      if {![regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        continue
      }
      set growth [expr {-[area $inst]}]
      swap $inst BUFx12f_ASAP7_75t_$flavour
      set growth [expr {$growth + [area $inst]}]
      set hold_area [expr {$hold_area + $growth}]
      set cell_area [expr {$cell_area + $growth}]
      incr count
    }
    if {$hold_area < 0.11 * $cell_area} {
      error "hold buffers reach only [format %.1f [expr {100 * $hold_area / $cell_area}]]% of the cell area"
    }
    puts [format "b0 fault hold_buffers: %d hold buffers resized to BUFx12f, %.2f%% of the cell area" $count \
      [expr {100 * $hold_area / $cell_area}]]
  }
  clock_wiring {
    # The clock net of a port register gets one more wire, 2 um of M5 from its driver's output pin;
    # every cell, pin and other wire stays as it is.
    set net [[[port_register] findITerm CLK] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "[$net getName] has no wire"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found x y
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [[$db getTech] findLayer M5] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 2 * $dbu}]
    $encoder end
    puts "b0 fault clock_wiring: [$net getName] given 2 um more of M5 at its driver [[$driver getInst] getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(B0_BAD_DB)
