# DETAILED ROUTE OF A B0 ROUND
# B0's own copy of the ECO route (eco_route.tcl, which A0's ECO keeps using), with four changes
# after runs r11 and r13:
# - Every attempt is a session of the router of its own (flow/scripts/eco_b0_drt.tcl) on the
#   database that this stage writes for it, and this stage reads the routed wires back. The router
#   reads the design at its first call in a session and does not see wires destroyed in the
#   database later, so attempts in one session repeated the same markers (run r13's B0: 404 markers
#   in attempts 2 and 3, after the wires of 17,225 nets around them had been destroyed; a new
#   session of the router on the database they wrote found none).
# - An attempt that stops on DRT-1231 (a pin without an access point on an untouched net) destroys
#   the wires of the nets that the message names and runs again, but it does not count among the
#   attempts that end with markers; at most six such stops.
# - After an attempt that ends with markers, the next one routes again not only the nets that the
#   markers name, but every net of a cell within B0_RIP_REACH um of a marker, because a marker
#   against a cell or an obstruction names only one net. Clock nets are never among them.
# - Where three such attempts leave markers, the wires of every signal net that is not a clock net are
#   destroyed, and the block is routed from the guides that global routing keeps, as a whole route
#   is. The clock nets keep their wires. The log says so, and the run record must list it, because
#   it routes again nets that no change reached.
# Each attempt's marker report and router log are kept, with the markers' count by violation type.
set b0_rip_reach [expr {[info exists ::env(B0_RIP_REACH)] ? $::env(B0_RIP_REACH) : 2.0}]
set dbu [$block getDbUnitsPerMicron]

proc b0_destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

proc b0_signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# Runs one attempt of the router in a session of its own and returns its exit code: 0 when it wrote
# the routed database, 2 when the route stopped.
proc b0_drt_session {in out report options log} {
  set ::env(B0_DRT_IN) $in
  set ::env(B0_DRT_OUT) $out
  set ::env(B0_DRT_REPORT) $report
  set ::env(B0_DRT_OPTIONS) $options
  file delete -force $out $report
  set code 0
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) $::b0_drt_script \
    >& $log} message options_dict]} {
    set status [dict get $options_dict -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} {
      stage_error "the router's session did not run: $message"
    }
    set code [lindex $status 2]
  }
  return $code
}

# Replaces the wire of every signal net that is neither special nor in keep (the clock nets, which
# are special through the route) with its namesake's in the routed database, and returns how many
# nets it took. Wires carry vias by their index, so the two blocks must hold the same vias in the
# same order.
proc b0_import_wires {path keep} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set source [[$db getChip] getBlock]
  set own_vias [lmap via [$::block getVias] {$via getName}]
  set routed_vias [lmap via [$source getVias] {$via getName}]
  if {$own_vias ne $routed_vias} {
    stage_error "the routed database has other vias ([llength $routed_vias]) than the stage's ([llength $own_vias])"
  }
  set taken 0
  foreach net [$::block getNets] {
    if {![b0_signal_net $net] || [dict exists $keep [$net getName]]} {
      continue
    }
    set routed [$source findNet [$net getName]]
    if {$routed eq "NULL"} {
      stage_error "net [$net getName] is not in the routed database"
    }
    b0_destroy_wire $net
    if {[$routed getWire] ne "NULL"} {
      [odb::dbWire_create $net] append [$routed getWire]
    }
    incr taken
  }
  odb::dbDatabase_destroy $db
  return $taken
}

# Cells by 10 um bins, for the nets near a marker.
proc b0_cell_bins {} {
  set bins [dict create]
  set bin [expr {10 * $::dbu}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  return $bins
}

proc b0_marker_summary {markers attempt} {
  set types [dict create]
  foreach {match type} [regexp -all -inline -line {^\s*violation type:\s*(.*\S)\s*$} $markers] {
    dict incr types $type
  }
  set parts {}
  dict for {type count} $types {
    lappend parts "$type $count"
  }
  puts "$::stage: attempt $attempt markers by type: [join $parts {, }]"
}

set b0_drt_dir $::env(FLOW_DIR)/drt
set b0_drt_script [file dirname [info script]]/eco_b0_drt.tcl
file mkdir $b0_drt_dir
set route_attempts 0
set access_stops 0
set marker_attempts 0
set full_route 0
while {1} {
  incr route_attempts
  set route_options {-droute_end_iter 20}
  if {$full_route} {
    set route_options {}
  }
  set attempt_name round${round}_attempt$route_attempts
  set drt_log $::env(FLOW_DIR)/logs/${stage}_drt_$attempt_name.log
  write_db $b0_drt_dir/in.odb
  set route_code [b0_drt_session $b0_drt_dir/in.odb $b0_drt_dir/out.odb $reports/${stage}_drc.rpt $route_options \
    $drt_log]
  set channel [open $drt_log]
  set route_log [read $channel]
  close $channel
  foreach line [regexp -all -inline -line {^(?:eco_b0_drt:|\[ERROR).*$} $route_log] {
    puts "$stage: router: $line"
  }
  if {$route_code != 0} {
    set blocked [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    incr access_stops
    if {$route_code != 2 || [llength $blocked] == 0 || $access_stops > 6} {
      stage_error "$stage: detailed route failed in attempt $route_attempts (exit $route_code, log $drt_log)"
    }
    foreach {line pin} $blocked {
      # The message gives the name as the database holds it, brackets escaped.
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
        error "$stage: no pin $pin of DRT-1231 in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net eq "NULL"} {
        error "$stage: pin $pin of DRT-1231 is on no net"
      }
      b0_destroy_wire $net
      puts "$stage: pin $pin without access point in attempt $route_attempts, net [$net getName] routed again"
    }
    continue
  }

  set taken [b0_import_wires $b0_drt_dir/out.odb $eco_route_keep]
  puts "$stage: attempt $route_attempts routed in a session of its own, wires of $taken nets read back"

  # MARKERS
  set channel [open $reports/${stage}_drc.rpt]
  set markers [read $channel]
  close $channel
  file copy -force $reports/${stage}_drc.rpt $reports/${stage}_drc_attempt${route_attempts}.rpt
  set violations [regexp -all -line {^\s*violation type} $markers]
  puts "$stage: $violations routing violations after attempt $route_attempts"
  if {$violations == 0} {
    break
  }
  b0_marker_summary $markers $route_attempts
  if {$full_route} {
    break
  }
  incr marker_attempts
  set ripped [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      puts "$stage: no net $name of a routing marker in the database"
      continue
    }
    if {![dict exists $eco_route_keep [$net getName]]} {
      dict set ripped [$net getName] $net
    }
  }
  set named [dict size $ripped]
  set boxes [regexp -all -inline \
    {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $markers]
  if {[llength $boxes] / 5 != $violations} {
    puts "$stage: [expr {[llength $boxes] / 5}] marker boxes read for $violations markers"
  }
  if {$marker_attempts < 3} {
    set bins [b0_cell_bins]
    set bin [expr {10 * $dbu}]
    foreach {match x0 y0 x1 y1} $boxes {
      set xl [expr {round(($x0 - $b0_rip_reach) * $dbu)}]
      set yl [expr {round(($y0 - $b0_rip_reach) * $dbu)}]
      set xh [expr {round(($x1 + $b0_rip_reach) * $dbu)}]
      set yh [expr {round(($y1 + $b0_rip_reach) * $dbu)}]
      for {set x [expr {$xl / $bin}]} {$x <= $xh / $bin} {incr x} {
        for {set y [expr {$yl / $bin}]} {$y <= $yh / $bin} {incr y} {
          if {![dict exists $bins $x,$y]} {
            continue
          }
          foreach inst [dict get $bins $x,$y] {
            set box [$inst getBBox]
            if {[$box xMax] < $xl || [$box xMin] > $xh || [$box yMax] < $yl || [$box yMin] > $yh} {
              continue
            }
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if {$net ne "NULL" && [b0_signal_net $net] && ![dict exists $eco_route_keep [$net getName]]} {
                dict set ripped [$net getName] $net
              }
            }
          }
        }
      }
    }
  }
  if {[dict size $ripped] == 0} {
    puts "$stage: the markers name no net and reach no cell whose nets may be routed again"
  }
  if {$marker_attempts >= 3 || [dict size $ripped] == 0} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[b0_signal_net $net] && ![dict exists $eco_route_keep [$net getName]]} {
        incr destroyed [b0_destroy_wire $net]
      }
    }
    set full_route 1
    puts "$stage: full route of data nets: $violations violations after $marker_attempts incremental attempts,\
 wires of $destroyed nets destroyed, clock nets kept"
    continue
  }
  foreach net [dict values $ripped] {
    b0_destroy_wire $net
  }
  puts "$stage: [dict size $ripped] nets routed again, $named named by the markers and the rest on cells\
 within $b0_rip_reach um of them"
}
# The routed database is kept for the next round: extraction orders every wire again, and the
# router read such wires with zero-length segments and then stopped with a segmentation fault
# (run r14's second round), so the next round takes the data nets' wires from it first.
file delete -force $b0_drt_dir/in.odb
file rename -force $b0_drt_dir/out.odb $b0_drt_dir/routed.odb
puts "$stage: $violations routing violations after $route_attempts route attempts\
 ($access_stops stopped on DRT-1231[expr {$full_route ? {, the last a full route of data nets} : {}}])"
