source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/route.odb
set corners {slow fast}
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# EXTRACTED TIMING
# Repair at global routing works from estimated wires. On long nets the extracted slew came out up
# to 63% above that estimate (199 ps at SS against 122 ps, run r4), so the last slew, setup and hold
# misses are repaired here, from the routed database and its extracted parasitics.
read_spef $::env(FLOW_DIR)/route.spef
report_corners eco_before
puts "eco_before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# CELLS BEFORE REPAIR
# Every placed cell is locked, so that legalization moves only new and resized cells.
remove_fillers
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The padding spaces new cells where there is room, but a resized cell may end beside a locked one
# (4 such cells in run r5), which is legal. The check after fill then judges abutment by the rows
# alone.
set_placement_padding -global -left 0 -right 0

# CHANGED NETS
# A net that reaches a new, resized or moved cell loses its detailed wires, so that the router
# connects it again to the cell's pins as they now stand.
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: $changed_cells new, resized or moved cells, [dict size $changed_nets] nets changed"

# The incremental route of run r6's 358 changed nets stopped at 81 violations (shorts and spacing
# around new buffers) through 60 passes, while the whole route of the same block had converged to
# none. The ECO therefore routes the whole block again from its guides.
set stage eco
set eco_route_mode full
source [file dirname [info script]]/eco_route.tcl

source [file dirname [info script]]/fill_extract.tcl
