source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/cts_tree.odb
set corners {slow fast}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]

# MIRRORING
# Cells are mirrored where that shortens their nets, on the database that flow/scripts/cts.tcl
# wrote after the tree and its repair. Run in that session, right after the tree and the repairs,
# the step gave 2 of about 60,800 cells another orientation in one of two builds of one commit
# (run r12, section Repeatability), and every later stage and view followed. Read back from the
# written database it gives the same cells in every run. It is kept because it shortens the
# wires: it mirrored 25,482 cells and took the half-perimeter wire length from 706,420 um to
# 699,196 um (-1.0%) in run r12's build.
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
check_constraints $reports/cts_check_setup.txt
report_corners cts
report_scan_enable cts
report_clock_tree cts
report_hold_buffers cts
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_electrical.txt
puts "cts: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_design_area

source [file dirname [info script]]/density.tcl
report_cell_density cts

write_db $::env(FLOW_DIR)/cts.odb
