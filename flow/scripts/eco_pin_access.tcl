# ECO DATABASE WITHOUT PIN ACCESS
# The router's pin access in the ECO stage's incremental routes lists each access point's instance
# pins, and gives new points their ids, in the order its threads finish, so two builds of one commit
# wrote A0's ECO database with the same points in another order (375,222 bytes between run r13's two
# builds, run r15); nothing else differed. The points are the router's working data: no view, no
# check and no later stage reads them, and the B0 stage clears them before each route. This session
# reads the ECO stage's database, clears all pin access in the order of flow/scripts/pin_access.tcl
# and writes the database again. It runs in a session of its own because the ECO stage writes its
# database before extraction, which drops the router's patches from the database in memory.
source [file dirname [info script]]/pin_access.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/eco.odb
set block [ord::get_db_block]
lassign [clear_pin_access] masters slots removed
set left [llength [$block getAccessPoints]]
if {$left != 0} {
  error "eco_pin_access: $left access points left"
}
write_db $::env(FLOW_DIR)/eco.odb
puts "eco_pin_access: $removed access points removed, pin access cleared on $masters masters ($slots slots)"
