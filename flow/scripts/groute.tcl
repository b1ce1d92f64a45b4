source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/cts.odb
set corners {slow fast}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)

# GLOBAL ROUTE
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_global

# REPAIR AT GLOBAL ROUTE
repair_design -slew_margin 10 -cap_margin 10
# Setup came out 16 ps worse after detailed routing than at global routing (run r3): the repair here
# aims that much higher.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners route_repair
report_scan_enable route_repair
report_hold_buffers route_repair

# ANTENNAS
# The ASAP7 technology file carries no antenna rules, so the check finds nothing to repair unless
# that changes, and then the stage stops.
if {[check_antennas -report_file $reports/route_antennas.txt] > 0} {
  stage_error "antenna violations, see $reports/route_antennas.txt"
}

source [file dirname [info script]]/density.tcl
report_cell_density groute

write_db $::env(FLOW_DIR)/groute.odb
write_guides $::env(FLOW_DIR)/groute.guide
