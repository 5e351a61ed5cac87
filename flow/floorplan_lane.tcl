# Lane floorplan

source [file dirname [info script]]/setup.tcl
open_stage 1_synth.v

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Count cell area with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQNx(\d)_(.*)$} $name -> drive suffix] } {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# Size the core: fixed height, width from the target utilization, taken to
# the nearest 1.728 um step. Rounding up cost a whole step whenever the width
# lay just above one: the RTL of 0bb95c7 needed 159.000 um, got 160.704, and
# the die's 15,479 um2 broke its 15,320 um2 limit.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set core_height $::env(CORE_HEIGHT)
set core_width [expr { round(($cell_area + $macro_area) / $utilization / $core_height / 1.728) * 1.728 }]
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "cell area %.1f um2 (scan flops counted), macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, aspect %.2f" \
  $core_width $core_height $die_width $die_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
  [expr { $die_width / $die_height }]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and path
set staging {}
set hash_table {}
set history {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master == "fakeram_256x128" } {
    lappend staging $inst
  } elseif { [string match -nocase "*hash*" $name] } {
    lappend hash_table $inst
  } else {
    lappend history $inst
  }
}
set history [lsort -command { apply { { a b } { string compare -nocase [$a getName] [$b getName] } } } $history]
if { [llength $staging] != 1 || [llength $hash_table] != 1 || [llength $history] != 4 } {
  utl::error FLW 1 "expected one staging, one hash-table and four history macros, found\
    [llength $staging], [llength $hash_table] and [llength $history]"
}

# Place through place_macro, which moves each macro onto the routing tracks
# so that every SRAM meets them alike. Set by location alone, one history
# bank had its pins off the tracks that the others were on, and the router
# found no path into them (DRT-0255).
proc place_at { inst x y orient } {
  global dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-48s %-4s at %8.3f %8.3f" [$inst getName] $orient \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

proc macro_width { inst } {
  global dbu
  return [expr { double([[$inst getMaster] getWidth]) / $dbu }]
}

proc macro_height { inst } {
  global dbu
  return [expr { double([[$inst getMaster] getHeight]) / $dbu }]
}

# Staging macro at the west end, mirrored so its pins face east. It stands
# against the back edge, which leaves a strip of rows under it at the spine
# edge for the row-input registers.
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set core_top [expr { $margin + $core_height }]
set staging [lindex $staging 0]
set x $margin
set y [expr { $core_top - $halo - [macro_height $staging] }]
place_at $staging $x $y MY
set staging_east [expr { $x + [macro_width $staging] }]

# Hash table and history banks along the back edge, pins facing across shared channels
set row_y [expr { $core_top - $halo - [macro_height $hash_table] }]
set x [snap [expr { $staging_east + $channel }] $site_width]
foreach inst [concat $hash_table $history] orient { R0 MY R0 MY R0 } {
  place_at $inst $x $row_y $orient
  set x [expr { $x + [macro_width $inst] }]
  if { $orient == "MY" } {
    set x [snap [expr { $x + $channel }] $site_width]
  }
}
set macro_row_east $x

# Keep the pin channels free of logic during global placement
set channels [list [list $staging_east [expr { $staging_east + $channel }]]]
foreach { west east } [lrange [concat $hash_table $history] 1 end] {
  set west_edge [expr { double([[$west getBBox] xMax]) / $dbu }]
  set east_edge [expr { double([[$east getBBox] xMin]) / $dbu }]
  lappend channels [list $west_edge $east_edge]
}
foreach span $channels {
  lassign $span x0 x1
  set blockage [odb::dbBlockage_create [block] \
    [expr { round($x0 * $dbu) }] [expr { round(($row_y - $halo) * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($core_top * $dbu) }]]
  $blockage setSoft
}

# Taps and endcaps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Spine edge: row pins east of the staging macro, token pins on the east half
proc bus { pattern } {
  set pins {}
  foreach port [get_ports $pattern] {
    lappend pins [get_full_name $port]
  }
  return [lsort -dictionary $pins]
}

set middle [expr { $die_width / 2 }]
set row_pins [concat [bus row_data*] [bus row_dest*] [bus {row_last row_valid row_credit}]]
set control_pins [concat [bus {clk ring_clk rst_n ring_rst_n test_mode scan_en}] \
  [bus lane_id*] [bus scan_in*] [bus scan_out*]]
set token_pins [concat [bus tok_data*] [bus tok_dest*] [bus {tok_end tok_valid tok_credit}]]
set row_west [snap [expr { $staging_east + $halo }] 1]
set control_west [expr { $middle - 4 }]
set control_east [expr { $middle + 4 }]
set_io_pin_constraint -group -order -pin_names $row_pins -region bottom:$row_west-[expr { $control_west - 1 }]
set_io_pin_constraint -group -order -pin_names $control_pins -region bottom:$control_west-$control_east
set_io_pin_constraint -group -order -pin_names $token_pins \
  -region bottom:[expr { $control_east + 1 }]-[expr { $die_width - 8 }]

# Ring: in on the west edge, out on the east edge, both beside the spine edge
set ring_top [expr { $margin + $halo - 0.1 }]
set_io_pin_constraint -group -order -pin_names [concat [bus ring_in_data*] [bus ring_in_valid]] \
  -region left:0.1-$ring_top
set_io_pin_constraint -group -order -pin_names [concat [bus ring_out_data*] [bus ring_out_valid]] \
  -region right:0.1-$ring_top
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks

# Record the sizes
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
puts $report [format "macro_row_east_um %.3f" $macro_row_east]
close $report

save_stage 2_1_floorplan
