# FILL AND SUPPLY
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# The database is written before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/$stage.odb

# TIMING WITH EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$stage.spef
read_spef $::env(FLOW_DIR)/$stage.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> missing partial]} {
  error "$stage: no parasitic annotation report"
}
if {$missing > 0 || $partial > 0} {
  error "$stage: $stage.spef leaves $missing drivers unannotated and $partial partly annotated"
}
puts "$stage: every driver annotated from $stage.spef"
report_corners $stage
report_scan_enable $stage
report_clock_tree $stage
report_hold_buffers $stage
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
puts "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_design_area
