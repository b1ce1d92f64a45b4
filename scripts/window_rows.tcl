# Share of each drc window covered by standard-cell rows, from a placed database, as CSV lines of
# column, row and share. The die is cut as scripts/drc_windows.py cuts it: into as many equal
# windows as 10 um windows would need. A window with no row lies on the SRAMs alone.
#   WINDOW_DB=build/flow/final.odb WINDOW_CSV=build/checks/window_rows.csv openroad -exit scripts/window_rows.tcl
foreach setting {WINDOW_DB WINDOW_CSV} {
  if {![info exists ::env($setting)]} {
    puts "FAIL window_rows: $setting is not set"
    exit 1
  }
}
if {![file readable $::env(WINDOW_DB)]} {
  puts "FAIL window_rows: $::env(WINDOW_DB) cannot be read"
  exit 1
}

read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin])}]
set die_height [expr {double([$die yMax] - [$die yMin])}]
set columns [expr {int(ceil($die_width / $dbu / 10.0))}]
set rows [expr {int(ceil($die_height / $dbu / 10.0))}]
set window_width [expr {$die_width / $columns}]
set window_height [expr {$die_height / $rows}]

# ROW AREA PER WINDOW
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$die xMin] + $column * $window_width}]
    set overlap_x [expr {min($left + $window_width, [$box xMax]) - max($left, [$box xMin])}]
    if {$overlap_x <= 0} {
      continue
    }
    for {set window_row 0} {$window_row < $rows} {incr window_row} {
      set bottom [expr {[$die yMin] + $window_row * $window_height}]
      set overlap_y [expr {min($bottom + $window_height, [$box yMax]) - max($bottom, [$box yMin])}]
      if {$overlap_y > 0} {
        dict incr area "$column,$window_row" [expr {int($overlap_x * $overlap_y)}]
      }
    }
  }
}
if {$row_count == 0} {
  puts "FAIL window_rows: $::env(WINDOW_DB) has no rows"
  exit 1
}

# CSV
set csv [open $::env(WINDOW_CSV) w]
puts $csv "column,row,row_share"
set classes {0 0 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set window_row 0} {$window_row < $rows} {incr window_row} {
    set share 0.0
    if {[dict exists $area "$column,$window_row"]} {
      set share [expr {[dict get $area "$column,$window_row"] / ($window_width * $window_height)}]
    }
    puts $csv [format "%d,%d,%.4f" $column $window_row $share]
    set class [expr {$share == 0 ? 0 : ($share <= 0.5 ? 1 : 2)}]
    lset classes $class [expr {[lindex $classes $class] + 1}]
  }
}
close $csv
puts [format "window_rows: %d windows (%d x %d): %d with no row, %d up to half rows, %d more than half rows" \
  [expr {$columns * $rows}] $columns $rows {*}$classes]
