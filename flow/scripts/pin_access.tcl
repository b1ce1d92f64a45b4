# PIN ACCESS CLEARING
# Destroys every pin access point of the block and clears each instance's and each master's pin
# access, and returns the count of masters, of pin access slots and of points destroyed. The points
# are destroyed in the order of the block's table, lowest id first, and only then are the pins'
# emptied lists cleared. The database keeps freed slots in a list in the order they were freed, and
# the pins' own lists hold their points in the order that the router's threads gave them: destroyed
# pin by pin, two B0 builds on two A0 builds differed in 42 bytes of that list (run r15).
# Used by the B0 stage before each route (flow/scripts/clock_freeze.tcl) and on A0's ECO database
# (flow/scripts/eco_pin_access.tcl).
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set removed 0
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
    incr removed
  }
  set masters [dict create]
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  return [list [dict size $masters] $slots $removed]
}
