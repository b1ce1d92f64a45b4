source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/groute.odb
read_guides $::env(FLOW_DIR)/groute.guide
set corners {slow fast}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# DETAILED ROUTE
# The violation report is written after every pass, so a run that does not converge shows where.
# ROUTE_PASSES, when set, stops the router after that many passes, which gives a routed database
# with its violations left for a first sign-off run.
set passes {}
if {$::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$passes
set violations [regexp -all -line {^\s*violation type} [read [open $reports/route_drc.rpt]]]
puts "route: $violations routing violations"

set stage route
source [file dirname [info script]]/fill_extract.tcl
