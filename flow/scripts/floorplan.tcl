source [file dirname [info script]]/open.tcl
read_db $::env(FLOW_DIR)/synth.odb
read_constraints $::env(FLOW_SDC)
check_constraints $::env(FLOW_DIR)/reports/floorplan_check_setup.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
# A width of an even number of sites leaves whole nanometres to each of the four channels.
set core_width [expr {2 * round(sqrt($core_area / $aspect) / $site_width / 2) * $site_width}]
set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]

# The outline is frozen with the RTL, so a later RTL change keeps it whatever its area.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  set core_width [expr {2 * round($core_width / $site_width / 2) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
}
set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANDS AND CHANNELS
# Each data row is eight macros in four facing pairs, flush with both core edges, so the four
# channels share what the row leaves of the core width.
set data_master [[ord::get_db] findMaster fakeram_256x128]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set channel [expr {($core_width - 8 * $data_width) / 4}]
set column [expr {2 * $data_width + $channel}]

lassign $::env(BAND_SHARES) north_share middle_share south_share
set band_space [expr {$core_height - 2 * $data_height}]
set share_sum [expr {$north_share + $middle_share + $south_share}]
set north_band [expr {$band_space * $north_share / $share_sum}]
set south_band [expr {$band_space * $south_share / $share_sum}]
set row_a_bottom [expr {$core_top - $north_band - $data_height}]
set row_b_bottom [expr {$core_bottom + $south_band}]
set middle_bottom [expr {$row_b_bottom + $data_height}]
set middle_top $row_a_bottom
set middle_band [expr {$middle_top - $middle_bottom}]

set keepout $::env(MACRO_KEEPOUT)
set tag_height [expr {double([[[ord::get_db] findMaster fakeram7_256x34] getHeight]) / $dbu}]
if {$channel < 4 * $keepout} {
  stage_error "channel of [format %.2f $channel] um leaves no room inside the keep-outs"
}
if {$middle_band < $tag_height + 2 * $keepout} {
  stage_error "middle band of [format %.2f $middle_band] um is lower than a tag macro and its keep-outs"
}

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_right $die_top]
puts [format "floorplan: utilization %.2f%%, aspect %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_height / $core_width}]]
puts [format "floorplan: channel %.3f um, north band %.3f um, middle band %.3f um, south band %.3f um" \
  $channel $north_band $middle_band $south_band]

# MACROS
# Column k holds two facing pairs of data macros, one in each row, with the pins of the left macro (MY)
# and the right macro (R0) on its channel. Row A holds sectors 0 and 1, row B sectors 2 and 3, and
# the ways 0 and 1 of a sector sit in one column, ways 2 and 3 in the next. Pairs abut back to back.
proc place_planned_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-28s %-3s %8.3f %8.3f" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

foreach sector {0 1 2 3} {
  foreach way {0 1 2 3} {
    set k [expr {2 * ($sector % 2) + $way / 2}]
    set y [expr {$sector < 2 ? $row_a_bottom : $row_b_bottom}]
    if {$way % 2 == 0} {
      set x [expr {$core_left + $k * $column}]
      set orientation MY
    } else {
      set x [expr {$core_left + $k * $column + $data_width + $channel}]
      set orientation R0
    }
    place_planned_macro u_data_way${way}_sector${sector}.u_macro $x $y $orientation
  }
}

# The middle band repeats the pairs on the same channels: fill slice k (MY) on the left and a tag
# macro (R0) on the right. Slices 0 and 1 write sectors 0 and 2, slices 2 and 3 sectors 1 and 3,
# and each tag sits in a column whose channels select its way.
set tag_of_column {0 2 1 3}
set middle_center [expr {($middle_bottom + $middle_top) / 2}]
foreach k {0 1 2 3} {
  set channel_left [expr {$core_left + $k * $column + $data_width}]
  set fill [$block findInst u_fill_slice${k}.u_macro]
  set fill_width [expr {double([[$fill getMaster] getWidth]) / $dbu}]
  set fill_height [expr {double([[$fill getMaster] getHeight]) / $dbu}]
  place_planned_macro u_fill_slice${k}.u_macro [expr {$channel_left - $fill_width}] \
    [expr {$middle_center - $fill_height / 2}] MY
  place_planned_macro u_tag_way[lindex $tag_of_column $k].u_macro [expr {$channel_left + $channel}] \
    [expr {$middle_center - $tag_height / 2}] R0
}

# ROWS
# No row is left within the keep-out around a macro, so cells keep clear of the SRAM pins.
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# MACRO LEGALITY
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_error "[$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      stage_error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}

# PINS
# Pins spread evenly over a stretch of their edge, alternating between the two layers of that edge.
proc place_edge_pins {edge ports layers from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {($to - $from) / [llength $ports]}]
  set i 0
  foreach port $ports {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [expr {$from + ($i + 0.5) * $step}]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      north {
        set location [list $along [ord::dbu_to_microns [$die yMax]]]
        set size [list $width 0.2]
      }
      south {
        set location [list $along 0]
        set size [list $width 0.2]
      }
      west {
        set location [list 0 $along]
        set size [list 0.2 $width]
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $along]
        set size [list 0.2 $width]
      }
    }
    if {[$block findBTerm $port] eq "NULL"} {
      stage_error "port $port does not exist"
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# North: each half of the edge carries the two sectors of its columns in bit order, sector 0 or 1
# on M5 and sector 2 or 3 on M7. The control pins sit between the halves.
set control [list fq_valid {*}[bits fq_sector_valid 0 3] fq_last fq_corrupt fq_credit]
set control_width [expr {2.0 * [llength $control]}]
set half_end [expr {$core_left + $core_width / 2 - $control_width / 2}]
set half_start [expr {$core_left + $core_width / 2 + $control_width / 2}]
foreach {sector from to} [list 0 $core_left $half_end 1 $half_start $core_right] {
  set ports {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend ports "fq_data\[[expr {128 * $sector + $bit}]\]" "fq_data\[[expr {128 * ($sector + 2) + $bit}]\]"
  }
  place_edge_pins north $ports {M5 M7} $from $to
}
place_edge_pins north $control {M5 M7} $half_end $half_start

# South: grant word w (64 data and 8 check bits) lies under column w, where fill slice w takes it.
# The remaining D-channel and A-channel pins follow the words, a share in each column.
set l2_control [list [list l2_d_valid l2_d_ready l2_d_corrupt {*}[bits l2_d_source 0 4] \
                       l2_a_valid l2_a_ready {*}[bits l2_a_source 0 4]] \
                     [bits l2_a_address 0 14] [bits l2_a_address 15 29] [bits l2_a_address 30 44]]
foreach word {0 1 2 3} {
  set ports [concat [bits l2_d_data [expr {64 * $word}] [expr {64 * $word + 63}]] \
                    [bits l2_d_ecc [expr {8 * $word}] [expr {8 * $word + 7}]] \
                    [lindex $l2_control $word]]
  set from [expr {$core_left + $word * $column}]
  place_edge_pins south $ports {M5 M7} $from [expr {$from + $column}]
}

# West and east at the height of the middle band, clock and reset at its centre.
set west [concat bp_req_valid bp_req_ready [bits bp_req_set 0 7] [bits bp_req_tag 0 32] \
                 [bits bp_req_sector 0 1] bp_redirect bp_flush bp_inval bp_inval_busy clk rst_n \
                 pf_req_valid pf_req_ready [bits pf_req_set 0 7] [bits pf_req_tag 0 32]]
place_edge_pins west [lreverse $west] {M4 M6} $middle_bottom $middle_top
set east [concat [bits scan_in 0 7] [bits scan_out 0 7] scan_en ring_clk ring_rst_n \
                 [bits ring_in_data 0 7] ring_in_frame [bits ring_out_data 0 7] ring_out_frame]
place_edge_pins east [lreverse $east] {M4 M6} $middle_bottom $middle_top

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stage_error "port [$bterm getName] was not placed"
  }
}

write_db $::env(FLOW_DIR)/floorplan.odb
