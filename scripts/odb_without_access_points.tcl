# Writes a copy of a database with every pin access point destroyed, lowest id first, for
# scripts/stage_hashes.sh. The router writes an access point's list of instance pins in the order
# its threads finish, so two builds of one commit can hold the same points in another order (run
# r15); the copy shows whether anything else differs. The database itself is not changed.
#   openroad -no_init -no_splash -exit -threads 1 scripts/odb_without_access_points.tcl
#   with ODB_IN and ODB_OUT set
read_db $::env(ODB_IN)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "odb_without_access_points: $::env(ODB_IN) holds no block"
}
set removed 0
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr removed
}
set left [llength [$block getAccessPoints]]
if {$left != 0} {
  error "odb_without_access_points: $left access points left in $::env(ODB_IN)"
}
write_db $::env(ODB_OUT)
puts "odb_without_access_points: $removed access points destroyed"
