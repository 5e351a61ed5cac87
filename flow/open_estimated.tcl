# Open a database whose clock tree is built, with its constraints read on
# estimated wires
#
# The SDC picks each port budget's reference register from the clock
# arrivals that it sees when it is read. open_stage reads it before any
# parasitics, and the reference then differs from sign-off's: run 45's test
# modes were repaired to +5 ps of removal on rst_n into u_clk_reset_sync,
# and sign-off read -10.6 ps once routed. Here the wires are estimated
# first (placement, or global route once it exists), then the SDC is read,
# then the wires are estimated again, since a load that the SDC sets is
# timed only from the next estimate.

proc open_stage_estimated { input estimate } {
  global build platform
  read_libraries
  read_db $build/$input
  source $platform/setRC.tcl
  set_layers
  set_wire_rc -clock -layer M5
  estimate_parasitics $estimate
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use [get_lib_cells $::env(DONT_USE)]
  estimate_parasitics $estimate
}
