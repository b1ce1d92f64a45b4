# DETAILED ROUTE OF AN ECO
# In the incremental mode the router leaves routed nets alone in its first three passes and routes
# the rest; from the fourth on it repairs as in a whole run. In those later passes it can stop on a
# pin of an untouched net that has no access point (DRT-1231, run r6). That net's wires are then
# destroyed and the route is run again. Where an incremental route ends with violations, the nets
# that its markers name lose their wires and are routed again in the next attempt, because a new
# cell can sit under a routed net that the router would not move. Nets in eco_route_keep are never
# destroyed. At most five attempts are made. In the full mode every signal wire is destroyed first,
# and the router routes the whole block again from the global-route guides that the database keeps.
if {![info exists eco_route_mode]} {
  set eco_route_mode incremental
}
if {![info exists eco_route_keep]} {
  set eco_route_keep [dict create]
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$eco_route_mode eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$stage: wires of $destroyed nets destroyed, whole block routed again from its guides"
} elseif {$eco_route_mode ne "incremental"} {
  error "$stage: unknown route mode $eco_route_mode"
}
# An incremental attempt stops after 20 passes, because its markers then say more than further
# passes do.
set route_options {}
if {$eco_route_mode eq "incremental"} {
  set route_options {-droute_end_iter 20}
}
set route_attempts 0
while {1} {
  incr route_attempts
  utl::teeStringBegin
  set route_failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 {*}$route_options} \
    route_message]
  set route_log [utl::teeStringEnd]
  if {$route_failed} {
    set blocked [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {[llength $blocked] == 0 || $route_attempts >= 5} {
      error "$stage: detailed route failed in attempt $route_attempts: $route_message"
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
      destroy_wire $net
      puts "$stage: pin $pin without access point in attempt $route_attempts, net [$net getName] routed again"
    }
    continue
  }

  # MARKERS
  set channel [open $reports/${stage}_drc.rpt]
  set markers [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type} $markers]
  puts "$stage: $violations routing violations after attempt $route_attempts"
  if {$violations == 0 || $eco_route_mode ne "incremental" || $route_attempts >= 5} {
    break
  }
  set ripped [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$stage: no net $name of a routing marker in the database"
    }
    if {![dict exists $eco_route_keep $name]} {
      dict set ripped $name $net
    }
  }
  if {[dict size $ripped] == 0} {
    break
  }
  foreach net [dict values $ripped] {
    destroy_wire $net
  }
  puts "$stage: [dict size $ripped] nets named by the markers routed again"
}
puts "$stage: $violations routing violations after $route_attempts route attempts"
