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

# Repair again on the parasitics of the stage's end (GRT_FINAL_ROUNDS, none
# by default). The repairs above read placement estimates for hold, and the
# legalizer then moves their buffers: on the top, run 48's repairs ended at
# +3.3 ps of setup and +15.0 ps of hold, and this point read -39.7 ps and
# -21.2 ps, where nothing repaired them. The first round mends slew and
# setup on the global routes, with the changed nets routed incrementally;
# every round mends hold, then legalizes again.
#
# Hold is repaired on placement estimates, calibrated by the global routes:
# repaired on the routes themselves, every hold buffer sends the router
# over the whole top again, and 22 minutes did not see 286 endpoints
# through (run 49). So each endpoint below the margin on the routes is
# timed on both estimates, and its register's clock pin gets the hold
# uncertainty of the constraints (GRT_BASE_HOLD_UNCERTAINTY, ps, 10) plus
# the slack that the placement estimate gives above the routes. The repair
# then sees each such endpoint at its routed slack, and the pins' own
# uncertainty is removed after it, which leaves the constraints' clock
# uncertainty in force again.
proc hold_endpoints { limit } {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    dict set found [get_property $path endpoint] [get_property $path slack]
  }
  return $found
}
proc endpoint_hold_slack { pin } {
  set path [find_timing_paths -path_delay min -to $pin]
  if { $path eq "" } {
    return ""
  }
  return [get_property $path slack]
}
proc endpoint_clock_pins { endpoint } {
  set pins {}
  if { [catch { get_cells -of_objects $endpoint } inst] || $inst eq "" } {
    return $pins
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] in { CLK clk ring_clk } } {
      lappend pins $pin
    }
  }
  return $pins
}
set final_rounds 0
if { [info exists ::env(GRT_FINAL_ROUNDS)] } {
  set final_rounds $::env(GRT_FINAL_ROUNDS)
}
set final_hold_margin 10
if { [info exists ::env(GRT_FINAL_HOLD_MARGIN)] } {
  set final_hold_margin $::env(GRT_FINAL_HOLD_MARGIN)
}
set final_setup_margin 0
if { [info exists ::env(GRT_FINAL_SETUP_MARGIN)] } {
  set final_setup_margin $::env(GRT_FINAL_SETUP_MARGIN)
}
set base_uncertainty 10
if { [info exists ::env(GRT_BASE_HOLD_UNCERTAINTY)] } {
  set base_uncertainty $::env(GRT_BASE_HOLD_UNCERTAINTY)
}
for { set round 1 } { $round <= $final_rounds } { incr round } {
  set setup_ps [expr { [sta::worst_slack -max] * 1.0 }]
  set hold_ps [expr { [sta::worst_slack -min] * 1.0 }]
  puts [format "final repair round %d: setup %.1f ps, hold %.1f ps before" $round $setup_ps $hold_ps]
  global_route -start_incremental
  # Slew and wire length in the first round only: some long nets cross a
  # lane, the repeaters put on them there are legalized out of the lane up
  # to 80 um away, and each further round put 12 more on the same 12 nets
  # and lost setup (run 49: +4.1, -5.3, -37.7, -89.6 ps over three rounds)
  #
  # Setup is repaired in the first round only as well: on the routed lane's
  # views the second round's setup repair stopped the stage inside the
  # incremental route (GRT-0229, an edge usage of 65535; run 49). The hold
  # repairs keep GRT_FINAL_SETUP_MARGIN ps (0 by default) of setup slack
  # instead, against what the legalization then takes.
  if { $round == 1 } {
    repair_design {*}$design_args
    repair_timing -setup -repair_tns 100
  }

  # Hold slack of the endpoints below the margin on the routes, then on
  # placement estimates
  set routed [hold_endpoints $final_hold_margin]
  estimate_parasitics -placement
  set gaps [dict create]
  set largest 0.0
  dict for { endpoint slack } $routed {
    set placed [endpoint_hold_slack $endpoint]
    if { $placed eq "" } {
      continue
    }
    set gap [expr { max(0.0, $placed - $slack) }]
    set largest [expr { max($largest, $gap) }]
    foreach pin [endpoint_clock_pins $endpoint] {
      if { ![dict exists $gaps $pin] || [dict get $gaps $pin] < $gap } {
        dict set gaps $pin $gap
      }
    }
  }
  dict for { pin gap } $gaps {
    set_clock_uncertainty -hold [expr { $base_uncertainty + $gap }] $pin
  }
  puts [format "final repair round %d: %d endpoints below %.1f ps on the routes, %d clock pins calibrated, largest gap %.1f ps" \
    $round [dict size $routed] $final_hold_margin [dict size $gaps] $largest]
  repair_timing -hold -hold_margin $final_hold_margin -setup_margin $final_setup_margin
  dict for { pin gap } $gaps {
    unset_clock_uncertainty -hold $pin
  }

  detailed_placement {*}$dpl_args
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_final_$round.rpt
  estimate_parasitics -global_routing
  set setup_ps [expr { [sta::worst_slack -max] * 1.0 }]
  set hold_ps [expr { [sta::worst_slack -min] * 1.0 }]
  puts [format "final repair round %d: setup %.1f ps, hold %.1f ps after legalization" $round $setup_ps $hold_ps]
  if { $hold_ps >= $final_hold_margin / 2.0 } {
    break
  }
}

# Repair antennas where the technology has rules
repair_antennas -iterations 3
check_placement -verbose
global_connect

# Report timing and routing for the decision to route in detail
report_stage grt

save_stage 5_1_grt
