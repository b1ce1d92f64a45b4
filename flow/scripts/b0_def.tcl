# B0 DEF
# Written from B0's database as eco_b0.tcl left it, in a session of its own, because the wires of
# the ECO's session have been reordered by extraction since the database was written.
read_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
puts "b0_def: [llength [[ord::get_db_block] getInsts]] instances written to final.def"
