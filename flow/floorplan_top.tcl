# Top floorplan

source [file dirname [info script]]/setup.tcl
open_stage 1_synth.v

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc snap { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc microns { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Find the lanes by master and order them by index
set lanes {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] getName] == "scx_lane" } {
    if { ![regexp {\[(\d+)\\?\]} [$inst getName] -> index] } {
      utl::error FLW 3 "no lane index in [$inst getName]"
    }
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if { [llength $lanes] < 2 || [llength $lanes] % 2 != 0 } {
  utl::error FLW 4 "found [llength $lanes] lanes, which do not make two equal rows"
}
set columns [expr { [llength $lanes] / 2 }]
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Size the die from the lanes, channels, spine and end zones
set margin 1.08
set channel $::env(LANE_CHANNEL)
set spine $::env(SPINE_HEIGHT)
set west $::env(WEST_ZONE)
set east $::env(EAST_ZONE)
set core_width [snap [expr { $west + $columns * $lane_width + ($columns - 1) * $channel + $east }] 1.728]
set core_height [snap [expr { 2 * $lane_height + $spine }] 2.16]
set spine [expr { $core_height - 2 * $lane_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "%d lanes of %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f, spine %.2f um" \
  [llength $lanes] $lane_width $lane_height $die_width $die_height [expr { $die_width / $die_height }] $spine]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl

# The first half of the lanes in the lower row, mirrored to face the spine, the rest above it
set lower_y $margin
set upper_y [expr { $margin + $lane_height + $spine }]
foreach entry $lanes {
  lassign $entry index inst
  set column [expr { $index % $columns }]
  set x [expr { $margin + $west + $column * ($lane_width + $channel) }]
  if { $index < $columns } {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  puts [format "  %-24s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}

# Keep logic out of the channels between lanes, which carry routes and buffers
set halo $::env(MACRO_HALO)
foreach { y0 y1 } [list $lower_y [expr { $lower_y + $lane_height }] $upper_y [expr { $upper_y + $lane_height }]] {
  for { set column 1 } { $column < $columns } { incr column } {
    set x1 [expr { $margin + $west + $column * ($lane_width + $channel) }]
    set x0 [expr { $x1 - $channel }]
    set blockage [odb::dbBlockage_create [block] [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
    $blockage setSoft
  }
}

# Taps and endcaps, with rows cut around the lanes
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins: rows in on the west edge, tokens out on the east, all else on the south
proc bus { pattern } {
  set pins {}
  foreach port [get_ports $pattern] {
    lappend pins [get_full_name $port]
  }
  return [lsort -dictionary $pins]
}

set spine_middle [expr { $margin + $lane_height + $spine / 2 }]
set_io_pin_constraint -group -order -pin_names [concat [bus s_axis_tdata*] [bus {s_axis_tvalid s_axis_tlast s_axis_tready}]] \
  -region left:[expr { $spine_middle - 80 }]-[expr { $spine_middle + 80 }]
set_io_pin_constraint -group -order -pin_names [concat [bus m_axis_tdata*] [bus m_axis_tkeep*] [bus m_axis_tdest*] \
  [bus {m_axis_tlast m_axis_tvalid m_axis_tready}]] \
  -region right:[expr { $spine_middle - 80 }]-[expr { $spine_middle + 80 }]

# The clock comes up the channel between lanes 1 and 2 to the spine
set clock_column [expr { ($columns + 1) / 2 }]
set clock_x [expr { $margin + $west + $clock_column * ($lane_width + $channel) - $channel / 2 }]
set_io_pin_constraint -pin_names clk -region bottom:[expr { $clock_x - 1 }]-[expr { $clock_x + 1 }]

# Each lane's three clk scan chains come in on scan_in[3i + 0..2] and go out
# on scan_out[3i + 0..2]. The ports of a column's two lanes stand in the
# channel west of the column, clear of the clock pin, so that the far
# column's chains do not run 600 um from the south-west corner (run 43:
# scan_in[15] into lane 5 missed setup by 56 ps at placement). The first
# column's, the ring chain's and the other test ports stay in the west zone.
set column_scan {}
for { set column 1 } { $column < $columns } { incr column } {
  set pins {}
  foreach lane [list $column [expr { $column + $columns }]] {
    for { set chain 0 } { $chain < 3 } { incr chain } {
      lappend pins "scan_in\[[expr { 3 * $lane + $chain }]\]"
    }
    for { set chain 0 } { $chain < 3 } { incr chain } {
      lappend pins "scan_out\[[expr { 3 * $lane + $chain }]\]"
    }
  }
  set x0 [expr { $margin + $west + $column * ($lane_width + $channel) - $channel }]
  set_io_pin_constraint -group -order -pin_names $pins \
    -region bottom:[expr { $x0 + 0.5 }]-[expr { $x0 + $channel / 2 - 1.5 }]
  lappend column_scan {*}$pins
}
set west_test {}
foreach pin [concat [bus scan_in*] [bus scan_out*]] {
  if { $pin ni $column_scan } {
    lappend west_test $pin
  }
}
set_io_pin_constraint -group -order -pin_names [concat [bus ring_in*] [bus ring_out*] \
  [bus {ring_clk ring_rst_n rst_n test_mode scan_en}] $west_test] \
  -region bottom:[expr { $margin + 2 }]-[expr { $margin + $west - 2 }]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks

# Routing blockages along the lanes' outer edges (EDGE_BLOCK_LAYERS, none
# by default). The lanes block M1 to M6 over their outlines but for a band
# along their outer edge, about 1.06 um deep, which their views leave open
# on every layer, and the die's 1.08 um margin outside the core lies beside
# it. Neither has rows, so no repeater can stand there, and the global
# router took the two together as a free channel: run 50 laid 166 um nets
# on M2 and M4 along the die's lower edge under lane 2, which read up to
# 432 ps of slew against 320 ps once extracted, and run 54, with the margin
# alone blocked, laid net19933 on M2 for 169 um in the lane's open band
# (353 ps at lane port 0's FIFO words at the global route; design review
# T25). With the listed layers blocked from the die's edge to the depth of
# the lane's own blockage on that layer, such nets take M6 in the margin or
# the spine. The strips span each lane's width only, where no row lies; the
# pins are placed before, and no pin of the top or of a lane stands there.
# The blockages stay in the database for every later route, the timing
# ECO's too.
proc open_band { master layer } {
  # Depth of the band along the master's upper edge that its blockages on
  # the layer leave open (the lanes face the die's edges with that edge)
  set top 0
  foreach obs [$master getObstructions] {
    if { [$obs getTechLayer] == $layer && [$obs yMax] > $top } {
      set top [$obs yMax]
    }
  }
  if { $top == 0 } {
    utl::error FLW 62 "[$master getName] has no blockage on [$layer getName]"
  }
  return [expr { [$master getHeight] - $top }]
}
set edge_strips 0
if { [info exists ::env(EDGE_BLOCK_LAYERS)] && $::env(EDGE_BLOCK_LAYERS) != "" } {
  set die_box [[ord::get_db_block] getDieArea]
  set core_box [[ord::get_db_block] getCoreArea]
  foreach name $::env(EDGE_BLOCK_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer == "NULL" } {
      utl::error FLW 61 "EDGE_BLOCK_LAYERS: no layer $name"
    }
    set band [open_band $lane_master $layer]
    foreach entry $lanes {
      set inst [lindex $entry 1]
      set box [$inst getBBox]
      # Each lane stands on the core's lower or upper edge, within the
      # placement grid's rounding (the upper row's top is 24 nm above the
      # core's)
      set below [expr { abs([$box yMin] - [$core_box yMin]) }]
      set above [expr { abs([$core_box yMax] - [$box yMax]) }]
      if { min($below, $above) > $band } {
        utl::error FLW 60 "[$inst getName] stands on neither edge of the core"
      }
      if { $below <= $above } {
        set y0 [$die_box yMin]
        set y1 [expr { [$box yMin] + $band }]
      } else {
        set y0 [expr { [$box yMax] - $band }]
        set y1 [$die_box yMax]
      }
      odb::dbObstruction_create [ord::get_db_block] $layer [$box xMin] $y0 [$box xMax] $y1
      incr edge_strips
      puts [format "edge blockage beside %s on %s: x %.3f to %.3f um, y %.3f to %.3f um (band %.3f um)" \
        [$inst getName] $name [microns [$box xMin]] [microns [$box xMax]] [microns $y0] [microns $y1] \
        [microns $band]]
    }
  }
}
puts "edge blockages: $edge_strips"

set report [open $build/reports/floorplan.txt w]
puts $report [format "lane_um %.3f %.3f" $lane_width $lane_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "aspect %.2f" [expr { $die_width / $die_height }]]
puts $report [format "spine_um %.2f" $spine]
puts $report [format "edge_blockages %d" $edge_strips]
close $report

save_stage 2_1_floorplan
