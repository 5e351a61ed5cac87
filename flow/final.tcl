# Final database

source [file dirname [info script]]/setup.tcl
# The detailed route, or the timing ECO's database when the Makefile's
# ECO = 1 names it
open_stage $::env(FINAL_INPUT).odb 1
set_layers
set_upper_layer_rc

# Take the tree's double-spacing rule off the clock port nets. The lane's
# clk and ring_clk pins stand on neighbouring M5 tracks at the minimum pitch,
# so the rule cannot hold where the two wires land on them. The router left
# its one marker there, and the wires keep the technology's own spacing.
foreach port { clk ring_clk } {
  set net [[[block] findBTerm $port] getNet]
  if { [$net getNonDefaultRule] != "NULL" } {
    puts "clock port net [$net getName]: rule [[$net getNonDefaultRule] getName] removed"
    $net setNonDefaultRule NULL
  }
}

# Fill every row, so the wells and rails run unbroken. The placer wants
# fillers of each Vt to match the implant of the cells beside a gap. Decap
# cells are left out, since their M1 can break spacing to routed wires.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
check_placement -verbose
global_connect

save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Extract parasitics and time each corner with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Read the parasitics back into each corner, since the extraction
# annotates only one of them
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Read the constraints again now that the parasitics are in: the port
# budgets count from the register that at_mean_arrival chooses when the
# constraints are read, and read before the extraction it chose on
# unextracted delays (run 55: hold -3.4 ps on s_axis_tdata inputs in this
# report, +5.4 ps at sign-off and with the constraints read after the
# parasitics; design review T30). The database above is saved before.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_stage final
