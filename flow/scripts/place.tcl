source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/scan.odb
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# PORT BUFFERS AND ELECTRICAL REPAIR
# Ports are buffered only now, after stitching has moved the scan outputs off their ties. The flow
# constraints leave scan_en and scan_in free, so the long wires of the scan-enable tree and the chain
# inputs are repaired too. The slew margin leaves room for the moves of legalization.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
# The padding of global placement holds in every later legalization.
global_connect
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

# TAP REACH
# No cell centre may lie further from a tap in its own row than the reach.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TAP_REACH) * $dbu)}]
set row_taps [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    lappend cells $inst
  }
}
set farthest 0
foreach inst $cells {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  foreach x [dict get $row_taps [$box yMin]] {
    set distance [expr {abs($x - $center)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    stage_error "[$inst getName] lies [expr {double($nearest) / $dbu}] um from the nearest tap"
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "place: farthest cell %.3f um from a tap" [expr {double($farthest) / $dbu}]]

# FLAVOURS
set counts [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst $cells {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr cell_count
  }
}
dict for {vt count} $counts {
  puts [format "place: %sVT %d cells (%.1f%%)" $vt $count [expr {100.0 * $count / $cell_count}]]
}
if {[dict get $counts SL] >= 0.35 * $cell_count} {
  stage_error "SLVT share is over the cap of 35%"
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
check_constraints $reports/place_check_setup.txt
report_tns
report_wns
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at SS with ideal clocks" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_scan_enable place
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.txt
puts "place: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_design_area
puts "place: [llength [$block getInsts]] instances"

source [file dirname [info script]]/density.tcl
report_cell_density place

write_db $::env(FLOW_DIR)/place.odb
