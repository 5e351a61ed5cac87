# Hold and removal in a test mode

source [file dirname [info script]]/setup.tcl

# The legalizer's window, as at the clock tree
set dpl_args {}
if { [info exists ::env(DPL_MAX_DISPLACEMENT)] } {
  set dpl_args [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}
source [file dirname [info script]]/open_estimated.tcl
open_stage_estimated 4_cts.odb -placement
set_macro_hold_uncertainty
estimate_parasitics -placement
puts "test mode constraints: $::env(SDC_FILE)"
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -format end -digits 1

# Repair hold and removal below TEST_HOLD_MARGIN (ps, 10 by default). Kept
# below the functional repair's margin, it mends only what the test modes
# alone time, mainly the reset inputs into the bypassed reset synchronizers,
# whose paths have nanoseconds of setup slack. Above it, it tops up every
# functional endpoint in between (4,168 buffers at the top in run 41).
set hold_margin 10
if { [info exists ::env(TEST_HOLD_MARGIN)] } {
  set hold_margin $::env(TEST_HOLD_MARGIN)
}
set hold_args {}
if { [info exists ::env(HOLD_MAX_BUFFER_PERCENT)] } {
  set hold_args [list -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_args -verbose

# Legalize the new buffers
detailed_placement {*}$dpl_args
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_cell_counts

# Keep the stage's database and its functional constraints file
write_db $build/4_cts.odb
