source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/eco.odb
set block [ord::get_db_block]

# SUPPLY AND PLACEMENT
global_connect
check_supply_pins
check_placement -verbose

# VIEWS
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# The netlist leaves out the cells that have no function: taps, decaps and fill.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLOW_DIR)/final.v
puts "finish: [llength [$block getInsts]] instances in final.odb"

# TIMING AT THREE CORNERS
# The typical corner is where the clock-pin slew is held to its limit.
set corners {slow fast typical}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_spef $::env(FLOW_DIR)/eco.spef
report_corners finish
report_scan_enable finish
report_clock_tree finish
report_hold_buffers finish
