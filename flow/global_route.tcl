# Global route

source [file dirname [info script]]/setup.tcl

# The legalizer's window (DPL_MAX_DISPLACEMENT, in um across and up and
# down; the tool's default when unset). The top widens it, since repair
# buffers on its nets into the lane pins can land over a lane, 176 rows
# from the nearest free row (DPL-0036).
set dpl_args {}
if { [info exists ::env(DPL_MAX_DISPLACEMENT)] } {
  set dpl_args [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}
source [file dirname [info script]]/open_estimated.tcl
open_stage_estimated 4_cts.odb -placement
set_macro_hold_uncertainty

# Derate M2 and M3 more than the upper layers. At placement they carried
# most of the demand, and a crowded M2 slows detailed routing most.
set top $::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top 0.15

set reports $build/reports
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair timing on the routed estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# A level may ask for slew and hold margins (GRT_SLEW_MARGIN, percent of
# each limit, none by default; GRT_HOLD_MARGIN, ps, 5 by default)
set design_args {}
if { [info exists ::env(GRT_SLEW_MARGIN)] } {
  lappend design_args -slew_margin $::env(GRT_SLEW_MARGIN)
}
if { [info exists ::env(MAX_WIRE_LENGTH)] } {
  lappend design_args -max_wire_length $::env(MAX_WIRE_LENGTH)
}
set hold_margin 5
if { [info exists ::env(GRT_HOLD_MARGIN)] } {
  set hold_margin $::env(GRT_HOLD_MARGIN)
}
proc grt_repairs { design_args hold_margin hold_rounds } {
  repair_design {*}$design_args
  repair_timing -setup -repair_tns 100
  # A level may repair hold on placement estimates (GRT_HOLD_PARASITICS =
  # placement). On the top's routes each hold buffer made the router look
  # for congested nets again, and 20 minutes did not see ten of about
  # 3,900 endpoints repaired (run 45).
  if { [info exists ::env(GRT_HOLD_PARASITICS)] && $::env(GRT_HOLD_PARASITICS) == "placement" } {
    estimate_parasitics -placement
    report_worst_slack -min -digits 1
  }
  for { set round 0 } { $round < $hold_rounds } { incr round } {
    repair_timing -hold -hold_margin $hold_margin
    if { [sta::worst_slack -min] >= 0.0 } {
      break
    }
  }

  # Clocks at least four times slower than the fastest get SLOW_CLOCK_HOLD_EXTRA
  # ps (45 by default) more hold margin: their trees reach across the
  # level on few buffers, and on the top's ring_clk the routed tree opened
  # 35 ps more skew between scan neighbours than the placement estimate
  # (run 45: +15 ps here, -20.3 ps at sign-off). Their periods leave
  # nanoseconds of setup slack for the buffers. The other clocks' endpoints
  # are set false for hold while this repair runs. Lifting that exception
  # lifts the constraints' own hold exceptions at those clocks too (the
  # crossings' set_false_path -hold), so every hold exception is put back
  # as the constraints had it, from a copy written before.
  set extra 45
  if { [info exists ::env(SLOW_CLOCK_HOLD_EXTRA)] } {
    set extra $::env(SLOW_CLOCK_HOLD_EXTRA)
  }
  set periods [lmap clock [all_clocks] { get_property $clock period }]
  set fastest [tcl::mathfunc::min {*}$periods]
  set fast {}
  set slow {}
  foreach clock [all_clocks] {
    if { [get_property $clock period] >= 4 * $fastest } {
      lappend slow [get_full_name $clock]
    } else {
      lappend fast $clock
    }
  }
  if { $extra > 0 && [llength $slow] > 0 && [llength $fast] > 0 } {
    global build
    set saved $build/reports/grt_constraints_before_slow_hold.sdc
    write_sdc $saved
    set_false_path -hold -to $fast
    puts "hold repair of the slow clocks $slow at [expr { $hold_margin + $extra }] ps"
    repair_timing -hold -hold_margin [expr { $hold_margin + $extra }]
    unset_path_exceptions -hold -to $fast
    set channel [open $saved]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set restored 0
    foreach line [split $text "\n"] {
      if { [regexp {^\s*set_false_path\s.*-hold} $line]
           || [regexp {^\s*set_min_delay\s} $line]
           || [regexp {^\s*set_multicycle_path\s.*-hold} $line] } {
        eval $line
        incr restored
      }
    }
    puts "hold exceptions put back: $restored"
    report_worst_slack -min -digits 1
  }
}
set hold_rounds 1
if { [info exists ::env(HOLD_REPAIR_ROUNDS)] } {
  set hold_rounds $::env(HOLD_REPAIR_ROUNDS)
}

# The repairs route the nets that they change incrementally
global_route -start_incremental
grt_repairs $design_args $hold_margin $hold_rounds
detailed_placement {*}$dpl_args
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing

# Repair antennas where the technology has rules
repair_antennas -iterations 3
check_placement -verbose
global_connect

# Report timing and routing for the decision to route in detail
report_stage grt

save_stage 5_1_grt
