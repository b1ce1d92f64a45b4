# DETAILED ROUTE OF AN ECO
# In the incremental mode the router leaves routed nets alone in its first three passes and routes
# the rest; from the fourth on it repairs as in a whole run. In those later passes it can stop on a
# pin of an untouched net that has no access point (DRT-1231, run r6). That net's wires are then
# destroyed and the route is run again, at most five times. In the full mode every signal wire is
# destroyed first, and the router routes the whole block again from the global-route guides that
# the database keeps.
if {![info exists eco_route_mode]} {
  set eco_route_mode incremental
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
set route_attempts 0
while {1} {
  incr route_attempts
  utl::teeStringBegin
  set route_failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} route_message]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} {
    break
  }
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "$stage: pin $pin without access point in attempt $route_attempts, net [$net getName] routed again"
  }
}
set violations [regexp -all -line {^\s*violation type} [read [open $reports/${stage}_drc.rpt]]]
puts "$stage: $violations routing violations after $route_attempts route attempts"
