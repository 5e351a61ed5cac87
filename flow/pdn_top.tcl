# Top power grid

source [file dirname [info script]]/setup.tcl
open_stage 2_1_floorplan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps for the top's own cells, M7 over the spine and
# end zones, M8 and M9 as the mesh under the bumps, with M9 as the supply pins.
# M8 and M9 repeat at an eighth of the bump pitch, so that every bump sits on
# the same pattern and feeds four straps of its net each way under its pad.
# Their spacing is 1.525 um, because pdngen wants a pitch of at least twice
# the width plus the spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.0
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
add_pdn_connect -grid core -layers { M5 M6 }

# Vias above M6 get wider cut pitches, since the default arrays break the
# kit's V6 spacing and the M8 to M9 cut rules
add_pdn_connect -grid core -layers { M6 M7 } -cut_pitch { 0.34 0.08 }
add_pdn_connect -grid core -layers { M7 M8 }
add_pdn_connect -grid core -layers { M8 M9 } -cut_pitch 0.114

# Each lane gets M7 straps of its own in place of the core's, at the lane's
# M5 pitch and placed from the lane's edge. The vias on its M6 supply pins
# are then 5.4 um apart and in the same places on every lane, wherever the
# lane is placed. The halo keeps the top's own M5 and M6 straps off the
# lanes' edges, where the lanes' views block those layers.
set halo $::env(MACRO_HALO)
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells scx_lane -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_connect -grid lanes -layers { M6 M7 } -cut_pitch { 0.34 0.08 }
add_pdn_connect -grid lanes -layers { M7 M8 }

pdngen

foreach net { VDD VSS } {
  check_power_grid -net $net
}

# Bumps on a 50 um grid over the whole block, VDD and VSS alternating like a checkerboard
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[block] getDieArea]
set pitch 50.0
set bumps [open $build/bumps.txt w]
puts $bumps "# net layer x_um y_um, written by flow/pdn_top.tcl"
set columns [expr { int(double([$die dx]) / $dbu / $pitch) }]
set rows [expr { int(double([$die dy]) / $dbu / $pitch) }]
set x0 [expr { (double([$die dx]) / $dbu - ($columns - 1) * $pitch) / 2 }]
set y0 [expr { (double([$die dy]) / $dbu - ($rows - 1) * $pitch) / 2 }]
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set net [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
    puts $bumps [format "%s M9 %.3f %.3f" $net [expr { $x0 + $column * $pitch }] [expr { $y0 + $row * $pitch }]]
  }
}
close $bumps
puts "bumps: $rows rows of $columns at $pitch um"

save_stage 2_2_pdn
