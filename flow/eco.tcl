# Timing ECO on the routed database
#
# Extraction after detailed routing can leave a few hold and removal checks
# short of what the clock tree's and global route's repairs aimed at on
# estimated wires. This stage mends them on the routed database:
#
# - A first step in the functional mode (ECO_STEP = guard) extracts the
#   route, mends setup by Vt swaps that keep every wire where ECO_SETUP_VT
#   is 1 (see below), lists the swaps, which flow/eco_vt_apply.py applies
#   to the route's database as 5_2_eco_vt.odb, and lists the endpoints with
#   little setup slack left, whose hold buffers must fit that slack. With
#   the Makefile's ECO = vt the stage ends there.
# - It times the extracted route in the mode of ECO_SDC (the scan capture
#   mode by default). There the reset synchronizers are bypassed, so the
#   resets' removal checks are timed. With ECO_FUNC_CASE, hold is then
#   mended once more with the test ports at 0, as in the functional mode.
# - Port registers' leaves that the route left far ahead of the port
#   registers' mean clock arrival get a delay buffer (ECO_PORT_EARLY).
# - A load near or over its slew limit on the extracted wires gets
#   repeaters along its wire, and repair_design then mends the slew,
#   capacitance and fanout left (ECO_REPAIR_DESIGN = 0 leaves both out;
#   design review T25 and T43 for what this leaves and what was tried).
# - Every endpoint whose hold or removal slack is below ECO_HOLD_MARGIN (ps,
#   1 by default) at a loaded corner gets a buffer in front of it. On run
#   45's extracted route, with the constraints read as below, the stage's
#   hold slack equalled sign-off's to 0.01 ps and its removal slack read
#   2.7 ps worse, so the margin only covers rounding. The failing pins of one net share the buffer, which stands at their
#   centroid. It repeats until every such endpoint has its margin, or until
#   ECO_MAX_ROUNDS (6 by default) buffers stand in front of a pin.
# - Only new and resized cells are legalized: every other cell is locked
#   while the legalizer runs. The wires of the nets whose pins changed are
#   destroyed (with ECO_NEIGHBOUR_HALO, those of the cells beside them as
#   well), the global router routes those nets again, and the database is
#   written as 5_2_eco_edit.odb with their names in eco_reroute.txt.
#   flow/eco_route.py then routes them in detail around every kept wire and
#   writes 5_2_eco.odb.
#
# A database without such endpoints is written unchanged, with no net to
# route, so that the stage costs a level with nothing to mend one extraction.

source [file dirname [info script]]/setup.tcl

set dpl_args {}
if { [info exists ::env(DPL_MAX_DISPLACEMENT)] } {
  set dpl_args [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}
set margin 1
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  set margin $::env(ECO_HOLD_MARGIN)
}
set max_rounds 6
if { [info exists ::env(ECO_MAX_ROUNDS)] } {
  set max_rounds $::env(ECO_MAX_ROUNDS)
}
# The delay element: the slowest Vt of the level's plain two-drive buffer
set buffer_cell BUFx2_ASAP7_75t_R
if { [info exists ::env(ECO_BUFFER_CELL)] } {
  set buffer_cell $::env(ECO_BUFFER_CELL)
}

# The constraints are read only once the route's parasitics are, and the
# parasitics then once more. The SDC picks each port budget's reference
# register from the clock arrivals it sees when it is read: read on
# unannotated wires, as the stages before routing do, it timed rst_n's
# removal in the capture mode 10 ps better than sign-off (run 45: -0.3 ps
# against -10.6 ps at SS; -13.3 ps read this way). A load that the SDC sets
# is timed only once the parasitics are read again.
read_libraries
# The guard step reads the detailed route; the second step reads the guard
# step's database, in which only the Vt of some cells may have changed
# (see below), so that the route's extracted wires still hold for it
set is_guard [expr { [info exists ::env(ECO_STEP)] && $::env(ECO_STEP) == "guard" }]
if { $is_guard } {
  read_db $build/5_route.odb
} else {
  read_db $build/5_2_eco_vt.odb
}
source $platform/setRC.tcl
set_layers
set_upper_layer_rc
if { $is_guard } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_route.spef
}
proc read_route_parasitics { } {
  global corners build
  foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
  }
}
read_route_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $::env(DONT_USE)]
read_route_parasitics
puts "eco mode constraints: $::env(SDC_FILE)"
puts "eco margin: $margin ps, at most $max_rounds buffers a pin, buffer $buffer_cell"

# The global router's capacities as the global route stage set them
set top $::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top 0.15

# Take the tree's double-spacing rule off the clock port nets, as the final
# stage does, so that the router does not repair against it (see final.tcl)
foreach port { clk ring_clk } {
  set bterm [[block] findBTerm $port]
  if { $bterm == "NULL" } {
    continue
  }
  set net [$bterm getNet]
  if { [$net getNonDefaultRule] != "NULL" } {
    puts "clock port net [$net getName]: rule [[$net getNonDefaultRule] getName] removed"
    $net setNonDefaultRule NULL
  }
}

# The first step (ECO_STEP = guard, in the functional mode) extracts the
# routed wires (above) and lists the endpoints whose setup slack at any loaded
# corner is below ECO_SETUP_GUARD (ps, 30 by default: about two buffers at
# SS). The second step (in the mode of ECO_SDC) reads those wires back. A
# listed pin that is short of hold gets a buffer of its own, which must fit
# the pin's setup slack less ECO_SETUP_KEEP (ps, 5 by default): the buffer's
# Vt twins are tried from the slowest to the fastest, each weighed by the
# rise in the pin's late arrival at the first loaded corner (SS), and the
# first that fits stays. Where none fits, the buffer is taken out again and
# the pin stays short and is reported.
set guard_file $build/reports/eco_setup_guard.txt
set setup_guard 30
if { [info exists ::env(ECO_SETUP_GUARD)] } {
  set setup_guard $::env(ECO_SETUP_GUARD)
}
# Setup on the extracted route, by Vt alone (ECO_SETUP_VT = 1, in the guard
# step): every endpoint whose setup slack at a loaded corner is below
# ECO_SETUP_VT_MARGIN (ps, 2 by default) has the logic cells of its worst
# path, after the launching register, swapped to their SLVT twins. A twin
# has the same outline and pins (the kit's cells differ only in their
# threshold implant), so the routed wires stay as they are, and the
# extraction stays valid. A swap is undone where the worst hold path
# through the cell then falls below ECO_SETUP_VT_HOLD (ps, 5 by default)
# and below what it was before. Registers and clock cells are left alone.
proc vt_twin { master } {
  if { ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin] } {
    return ""
  }
  return $twin
}
proc hold_through { pin } {
  set worst 1.0e6
  foreach path_end [find_timing_paths -path_delay min -through $pin \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path_end slack]) }]
  }
  return $worst
}
proc setup_vt_swaps { margin hold_floor } {
  set db [ord::get_db]
  set swapped {}
  set undone 0
  set tried [dict create]
  for { set round 1 } { $round <= 8 } { incr round } {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin]
    puts "eco setup vt round $round: [llength $ends] endpoints below $margin ps"
    if { [llength $ends] == 0 } {
      break
    }
    # The cells of every such path, by name, before anything changes: a
    # swap retimes the design and leaves the paths above stale
    set candidates {}
    foreach path_end $ends {
      set start_inst ""
      set startpoint [get_full_name [get_property $path_end startpoint]]
      if { [string first / $startpoint] >= 0 } {
        set start_inst [string range $startpoint 0 [expr { [string last / $startpoint] - 1 }]]
      }
      set after_start [expr { $start_inst == "" }]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set slash [string last / $name]
        if { $slash < 0 } {
          continue
        }
        set inst_name [string range $name 0 [expr { $slash - 1 }]]
        if { !$after_start } {
          if { $inst_name == $start_inst } {
            set after_start 1
          }
          continue
        }
        if { [get_property $pin direction] != "output" || [dict exists $tried $inst_name] } {
          continue
        }
        dict set tried $inst_name 1
        lappend candidates [list $inst_name $name]
      }
    }
    set changed 0
    foreach candidate $candidates {
      lassign $candidate inst_name pin_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if { $inst == "NULL" } {
        set inst [[ord::get_db_block] findInst [string map { "\\" "" } $inst_name]]
      }
      if { $inst == "NULL" } {
        puts "eco setup vt: no instance $inst_name"
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || [string match clkbuf* [$inst getName]] } {
        continue
      }
      set twin [vt_twin $master]
      if { $twin == "" || [$db findMaster $twin] == "NULL" } {
        continue
      }
      if { [catch { get_pins $pin_name } pin] || [llength $pin] != 1 } {
        puts "eco setup vt: pin $pin_name not found, $inst_name left as it is"
        continue
      }
      set hold_before [hold_through $pin]
      $inst swapMaster [$db findMaster $twin]
      set hold_after [hold_through $pin]
      if { $hold_after < $hold_floor && $hold_after < $hold_before } {
        $inst swapMaster [$db findMaster $master]
        puts [format "eco setup vt: %s kept at %s, hold through it %.1f ps as %s" $inst_name $master $hold_after $twin]
        incr undone
        continue
      }
      lappend swapped [list [$inst getName] $master $twin]
      incr changed
    }
    if { $changed == 0 } {
      break
    }
  }
  puts "eco setup vt: [llength $swapped] cells swapped to SLVT, $undone undone for hold"
  foreach entry $swapped {
    puts "  [lindex $entry 0]: [lindex $entry 1] -> [lindex $entry 2]"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return $swapped
}
if { $is_guard } {
  set swaps {}
  if { [info exists ::env(ECO_SETUP_VT)] && $::env(ECO_SETUP_VT) } {
    set vt_margin 2
    if { [info exists ::env(ECO_SETUP_VT_MARGIN)] } {
      set vt_margin $::env(ECO_SETUP_VT_MARGIN)
    }
    set vt_hold 5
    if { [info exists ::env(ECO_SETUP_VT_HOLD)] } {
      set vt_hold $::env(ECO_SETUP_VT_HOLD)
    }
    set swaps [setup_vt_swaps $vt_margin $vt_hold]
  }
  # The swaps are written as a list, which flow/eco_vt_apply.py applies to
  # the route's own database: this one's wires were re-encoded by the
  # extraction above, and written so they lost 10 short M2 pieces on the
  # way to the GDS (run 51, design review T26)
  set channel [open $build/eco_vt_swaps.txt w]
  foreach entry $swaps {
    puts $channel [join $entry " "]
  }
  close $channel
  set guarded [dict create]
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay max -scenes $corner \
                        -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $setup_guard] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if { ![dict exists $guarded $name] || $slack < [dict get $guarded $name] } {
        dict set guarded $name $slack
      }
    }
  }
  file mkdir [file dirname $guard_file]
  set channel [open $guard_file w]
  puts $channel "# endpoint setup_slack_ps (functional mode, below $setup_guard ps)"
  dict for { name slack } $guarded {
    puts $channel [format "%s %.1f" $name $slack]
  }
  close $channel
  puts "eco setup guard: [dict size $guarded] endpoints below $setup_guard ps of setup slack"
  exit 0
}

set guarded [dict create]
set channel [open $guard_file]
foreach line [split [read $channel] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  dict set guarded [lindex $line 0] [lindex $line 1]
}
close $channel
puts "eco setup guard: [dict size $guarded] endpoints read from $guard_file"

# What each listed pin's hold buffers may still add to its late arrival
set setup_keep 5
if { [info exists ::env(ECO_SETUP_KEEP)] } {
  set setup_keep $::env(ECO_SETUP_KEEP)
}
set setup_budget [dict create]
dict for { name slack } $guarded {
  dict set setup_budget $name [expr { $slack - $setup_keep }]
}
# Listed pins that no buffer fits: no further round tries them
set guard_spent [dict create]

# Endpoints below the margin at any loaded corner: a dict from the net that
# drives each such pin to its pins, and each pin's worst slack
# An endpoint whose worst hold path starts in a hardened level below is
# held to ECO_LEVEL_HOLD_MARGIN (ps; the plain margin where unset): the
# level's timing model reads that path a few ps better than flat timing of
# both netlists does (run 50: lane 0's credit_out into the row bus, -7.2 ps
# at FF in flat timing, clean at sign-off).
set level_margin $margin
if { [info exists ::env(ECO_LEVEL_HOLD_MARGIN)] } {
  set level_margin [expr { max($margin, $::env(ECO_LEVEL_HOLD_MARGIN)) }]
}
proc starts_in_level { path_end } {
  set start [get_property $path_end startpoint]
  set cell [get_cells -quiet -of_objects $start]
  if { $cell == "" } {
    return 0
  }
  set inst [sta::sta_to_db_inst $cell]
  return [[$inst getMaster] isBlock]
}
proc short_endpoints { margin } {
  global corners guard_spent level_margin
  set short [dict create]
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner \
                        -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max [expr { max($margin, $level_margin) }]] {
      set pin [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      set name [get_full_name $pin]
      if { [dict exists $guard_spent $name] } {
        continue
      }
      if { $slack >= $margin && ![starts_in_level $path_end] } {
        continue
      }
      if { ![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1] } {
        dict set short $name [list $pin $slack $corner]
      }
    }
  }
  return $short
}

proc report_short { short } {
  dict for { name entry } $short {
    lassign $entry pin slack corner
    puts [format "  %-60s %8.1f ps at %s" $name $slack $corner]
  }
}

# What each net connects and each cell is, before any change, so that the
# nets to route again and the cells to legalize can be found afterwards
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [[block] getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}
set before_insts [dict create]
foreach inst [[block] getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Port registers' clock spread on the extracted route (ECO_PORT_EARLY, ps;
# off where unset). Sign-off holds the clock arrival of every register on
# a path to or from a port within 50 ps of those registers' mean. The tree
# balances the AXI stream ports' leaves on placement estimates, and routed
# leaves drift by up to 30 ps from them (run 50: one egress leaf of 9
# registers 54.8 ps ahead of the mean at SS). The registers of each leaf net
# whose mean late arrival lies more than ECO_PORT_EARLY ahead of the port
# registers' mean get a delay buffer (ECO_PORT_BUFFER, the tree's delay
# element by default) between the leaf net and their clock pins. The
# arrivals are the late ones of the first loaded corner (SS), as in
# flow/cts_top.tcl.
set port_skew_added 0
if { [info exists ::env(ECO_PORT_EARLY)] } {
  set port_early $::env(ECO_PORT_EARLY)
  set port_buffer BUFx4_ASAP7_75t_L
  if { [info exists ::env(ECO_PORT_BUFFER)] } {
    set port_buffer $::env(ECO_PORT_BUFFER)
  }
  proc port_register_clocks { } {
    # The registers by name first: an arrival query retimes the design and
    # leaves the found paths stale (a crash in getProperty otherwise)
    set names {}
    foreach { direction ports side } { -from {s_axis_t* m_axis_tready} endpoint -to {m_axis_t* s_axis_tready} startpoint } {
      foreach path [find_timing_paths $direction [get_ports $ports] -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path $side]]
      }
    }
    set clocks [dict create]
    foreach name [lsort -unique $names] {
      set slash [string last / $name]
      if { $slash < 0 } {
        continue
      }
      set clock_pin [get_pins -quiet [string range $name 0 [expr { $slash - 1 }]]/CLK]
      if { $clock_pin != "" } {
        dict set clocks [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
      }
    }
    return $clocks
  }
  set clocks [port_register_clocks]
  if { [dict size $clocks] == 0 } {
    utl::error FLW 41 "eco port skew: no port register found"
  }
  set total 0.0
  dict for { name value } $clocks {
    set total [expr { $total + $value }]
  }
  set port_mean [expr { $total / [dict size $clocks] }]
  set leaves [dict create]
  dict for { name value } $clocks {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] [list $name $value]
  }
  set spread_before [expr { max([tcl::mathfunc::max {*}[dict values $clocks]] - $port_mean,
                               $port_mean - [tcl::mathfunc::min {*}[dict values $clocks]]) }]
  puts [format "eco port skew: %d port registers on %d leaf nets, mean %.1f ps, farthest %.1f ps from it" \
    [dict size $clocks] [dict size $leaves] $port_mean $spread_before]
  dict for { net entries } $leaves {
    set values [lmap entry $entries { lindex $entry 1 }]
    set leaf_mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    if { $leaf_mean - $port_mean >= -$port_early } {
      continue
    }
    set pins [lmap entry $entries { lindex $entry 0 }]
    set x 0
    set y 0
    foreach name $pins {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
    }
    set units [[block] getDbUnitsPerMicron]
    set x [expr { double($x) / [llength $pins] / $units }]
    set y [expr { double($y) / [llength $pins] / $units }]
    set name eco_skew_$port_skew_added
    insert_buffer -buffer_cell $port_buffer -net [get_nets $net] -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr port_skew_added
    puts [format "eco port skew: %s ahead of %d port registers of %s, %.1f ps ahead of the mean" \
      $name [llength $pins] $net [expr { $port_mean - $leaf_mean }]]
  }
  set clocks [port_register_clocks]
  set total 0.0
  dict for { name value } $clocks {
    set total [expr { $total + $value }]
  }
  set port_mean [expr { $total / [dict size $clocks] }]
  set spread_after [expr { max([tcl::mathfunc::max {*}[dict values $clocks]] - $port_mean,
                              $port_mean - [tcl::mathfunc::min {*}[dict values $clocks]]) }]
  puts [format "eco port skew: %d delay buffers; mean %.1f ps, farthest %.1f ps from it" \
    $port_skew_added $port_mean $spread_after]
}

# Electrical limits on the extracted wires: slew, capacitance and fanout
# (ECO_REPAIR_DESIGN, 1 by default)
if { ![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN) } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  # Repeaters first, on the extracted wires: each load whose slew is above
  # ECO_SLEW_FRACTION of its limit (0.9 by default), on a net with no other
  # load, gets repeaters (ECO_REPEATER_CELL) evenly along the line from its
  # driver, one piece of wire for every 60% of the limit that its slew
  # reaches: on run 51's first ECO one repeater halfway along a 166 um net
  # still left 330 ps at its input. repair_design comes after them, for the
  # loads they leave: it buffers a net by its placement, with no estimate
  # of the wires here, so a long wire keeps its slew (run 50: 432 ps at a
  # repeater's input after it), and the new net that it makes has no
  # parasitics here for the repeaters' report to see (design review T43).
  set slew_fraction 0.9
  if { [info exists ::env(ECO_SLEW_FRACTION)] } {
    set slew_fraction $::env(ECO_SLEW_FRACTION)
  }
  set_max_transition [expr { 320.0 * $slew_fraction }] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::teeStringEnd]
  # The design's limit back above every cell's own
  set_max_transition 1.0e6 [current_design]
  set repeater_cell BUFx12f_ASAP7_75t_R
  if { [info exists ::env(ECO_REPEATER_CELL)] } {
    set repeater_cell $::env(ECO_REPEATER_CELL)
  }
  set repeaters 0
  foreach line [split $slew_report "\n"] {
    if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line match load limit slew] } {
      continue
    }
    set load_pin [get_pins -quiet $load]
    if { $load_pin == "" || [get_property $load_pin direction] != "input" } {
      puts "eco slew: $load is no cell input, left to repair_design"
      continue
    }
    if { [llength [get_pins -of_objects [get_nets -of_objects $load_pin]]] != 2 } {
      puts "eco slew: the net into $load has more than one load, left to repair_design"
      continue
    }
    # The pin's own limit: the report shows the tighter of it and the one set above
    set lib_limit [expr { $limit / $slew_fraction }]
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $load_pin]] getMaster] isBlock] } {
      set lib_limit $limit
    }
    set net [get_nets -of_objects $load_pin]
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if { [get_property $pin direction] == "output" } {
        set driver $pin
      }
    }
    if { $driver == "" } {
      lassign [[sta::sta_to_db_net $net] getBTerms] bterm
      if { $bterm == "" } {
        puts "eco slew: no driver found for $load, left as it is"
        continue
      }
      set box [$bterm getBBox]
      set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    }
    lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] ok lx ly
    set pieces [expr { max(2, int(ceil($slew / (0.6 * $lib_limit)))) }]
    set units [[block] getDbUnitsPerMicron]
    # From the load back to the driver: each repeater drives the one after it
    set target $load_pin
    for { set k [expr { $pieces - 1 }] } { $k >= 1 } { incr k -1 } {
      set x [expr { ($dx + ($lx - $dx) * $k / double($pieces)) / $units }]
      set y [expr { ($dy + ($ly - $dy) * $k / double($pieces)) / $units }]
      set name eco_slew_$repeaters
      insert_buffer -buffer_cell $repeater_cell -load_pins $target \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # The new repeater drives the pin now; insert_buffer may add a number
      # to the name given, so it is found through the pin's net
      set repeater ""
      foreach pin [get_pins -of_objects [get_nets -of_objects $target]] {
        if { [get_property $pin direction] == "output" } {
          set repeater [get_cells -of_objects $pin]
        }
      }
      if { $repeater == "" } {
        utl::error FLW 42 "eco slew: no repeater found in front of [get_full_name $target]"
      }
      set name [get_full_name $repeater]
      set target [get_pins $name/A]
      incr repeaters
      puts [format "eco slew: %s at (%.2f, %.2f), %d of %d along %s to %s (%.1f ps)" \
        $name $x $y $k $pieces [get_full_name $net] $load $slew]
    }
  }
  puts "eco slew repeaters: $repeaters"
  repair_design
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The buffer's Vt twins, slowest first, for pins with little setup slack
set fit_cells {}
set buffer_base [regsub {_(R|L|SL)$} $buffer_cell {}]
foreach flavour { R L SL } {
  if { [[ord::get_db] findMaster ${buffer_base}_$flavour] != "NULL" } {
    lappend fit_cells ${buffer_base}_$flavour
  }
}
if { [llength $fit_cells] == 0 } {
  utl::error FLW 43 "eco: no Vt twin of $buffer_cell found"
}

# The late arrival of a pin at the first loaded corner, rise or fall
proc late_arrival { pin } {
  set arrival [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
  if { abs($arrival) > 1.0e6 } {
    return ""
  }
  return $arrival
}

# The cell that drives a pin's net
proc driver_cell { pin } {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if { [get_property $other direction] == "output" } {
      return [get_full_name [get_cells -of_objects $other]]
    }
  }
  return ""
}

# Take an inserted buffer out, its loads back on its input net
proc remove_inserted_buffer { name } {
  set inst [[ord::get_db_block] findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Fit the buffer in front of a listed pin to its setup budget: the slowest
# twin whose added late arrival stays within the budget. Returns the cost in
# ps, or "" where none fits and the buffer is gone again.
proc fit_guarded_buffer { buffer pin before budget } {
  global fit_cells
  foreach cell $fit_cells {
    [[ord::get_db_block] findInst $buffer] swapMaster [[ord::get_db] findMaster $cell]
    set after [late_arrival $pin]
    if { $after == "" } {
      break
    }
    set cost [expr { $after - $before }]
    if { $cost <= $budget } {
      puts [format "eco setup fit: %s as %s adds %.1f ps of %.1f ps left on %s" \
        $buffer $cell $cost $budget [get_full_name $pin]]
      return $cost
    }
  }
  remove_inserted_buffer $buffer
  puts [format "eco setup fit: no buffer fits %.1f ps on %s, %s taken out" $budget [get_full_name $pin] $buffer]
  return ""
}

# Hold buffers, in rounds, in the mode that the constraints read set
proc hold_rounds { mode } {
  global margin max_rounds buffer_cell added corners guarded setup_budget guard_spent
  set short [short_endpoints $margin]
  puts "$mode: endpoints below the margin before these rounds: [dict size $short]"
  report_short $short
  set round 0
  while { [dict size $short] > 0 && $round < $max_rounds } {
    incr round
    # Group the pins by the net that drives them. A pin with little setup
    # slack gets a buffer of its own, fitted to that slack.
    set groups [dict create]
    set fitted_groups {}
    dict for { name entry } $short {
      set pin [lindex $entry 0]
      set net [get_nets -of_objects $pin]
      if { [dict exists $guarded $name] } {
        lappend fitted_groups [list [get_full_name $net] $name $pin]
      } else {
        dict lappend groups [get_full_name $net] $pin
      }
    }
    set group_list {}
    dict for { net_name pins } $groups {
      lappend group_list [list $net_name "" $pins]
    }
    foreach group $fitted_groups {
      lassign $group net_name name pin
      lappend group_list [list $net_name $name [list $pin]]
    }
    foreach group $group_list {
      lassign $group net_name fitted pins
      if { $fitted != "" } {
        set before [late_arrival [lindex $pins 0]]
        if { $before == "" } {
          puts "eco setup fit: no late arrival at $fitted, left short"
          dict set guard_spent $fitted 1
          continue
        }
      }
      set x 0
      set y 0
      set loads {}
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok px py
        set x [expr { $x + $px }]
        set y [expr { $y + $py }]
        lappend loads [get_full_name $pin]
      }
      set units [[block] getDbUnitsPerMicron]
      set x [expr { double($x) / [llength $pins] / $units }]
      set y [expr { double($y) / [llength $pins] / $units }]
      set name eco_hold_$added
      set net_args {}
      if { [llength $loads] > 1 } {
        set net_args [list -net [get_nets $net_name]]
      }
      insert_buffer -buffer_cell $buffer_cell {*}$net_args \
        -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      if { $fitted != "" } {
        set buffer [driver_cell [lindex $pins 0]]
        set cost [fit_guarded_buffer $buffer [lindex $pins 0] $before [dict get $setup_budget $fitted]]
        if { $cost == "" } {
          dict set guard_spent $fitted 1
          continue
        }
        dict set setup_budget $fitted [expr { [dict get $setup_budget $fitted] - $cost }]
      }
      incr added
      puts [format "%s round %d: %s in front of %d pins of %s at (%.2f, %.2f)" \
        $mode $round $name [llength $pins] $net_name $x $y]
    }
    set short [short_endpoints $margin]
    puts "$mode: endpoints below the margin after round $round: [dict size $short]"
    report_short $short
  }
  puts "$mode: eco hold buffers so far: $added"

  # Hold and removal endpoints left short because no buffer fits their
  # setup slack
  set left 0
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      if { [dict exists $guard_spent $name] } {
        puts [format "eco left short (setup slack %.1f ps): %s %.1f ps at %s" \
          [dict get $guarded $name] $name [get_property $path_end slack] $corner]
        incr left
      }
    }
  }
  puts "$mode: eco endpoints left short by the setup guard: $left"
}

set added 0
hold_rounds [file rootname [file tail $::env(SDC_FILE)]]
# Hold in the functional mode (ECO_FUNC_CASE: the ports that the test modes
# hold at 1, set to 0 here). In the test modes OpenSTA passes no clock edge
# through a clock gate whose test enable is held at 1, so the registers
# behind the gates are neither launched nor checked, and in the shift mode
# the scan flops' data pins have no check: run 51's ECO, in the shift mode,
# left 11 such endpoints (lane 4's tok_data into lane port 4's FIFO words)
# at -5.6 ps at FF in sign-off's functional mode. With these ports at 0 the
# test constraints time every register-to-register hold check as the
# functional constraints do: the clocks' hold uncertainty, the derates and
# the crossings are the same in both (constraints/common/test.sdc), and the
# ports' minimum delays are 0 in both.
if { [info exists ::env(ECO_FUNC_CASE)] && [llength $::env(ECO_FUNC_CASE)] > 0 } {
  foreach port $::env(ECO_FUNC_CASE) {
    set_case_analysis 0 [get_ports $port]
  }
  hold_rounds "functional ($::env(ECO_FUNC_CASE) at 0)"
}
puts "eco hold buffers added: $added"

# Cells that are new or changed their master move; every other cell is
# locked while the legalizer runs
set changed_insts {}
set changed_names [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_insts $name]
       || [lindex [dict get $before_insts $name] 0] != [[$inst getMaster] getName] } {
    lappend changed_insts $inst
    dict set changed_names $name 1
  }
}
puts "eco cells new or resized: [llength $changed_insts]"

if { [llength $changed_insts] > 0 } {
  foreach inst [[block] getInsts] {
    if { ![dict exists $changed_names [$inst getName]] && [$inst isPlaced] && ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
  # New cells keep ECO_PADDING free sites (1 by default) on each side, so
  # that none abuts a kept cell and covers the access points that the kept
  # cell's wires use (the lane's first try stopped on DRT-1231 at such pins)
  set padding 1
  if { [info exists ::env(ECO_PADDING)] } {
    set padding $::env(ECO_PADDING)
  }
  set new_insts {}
  foreach inst $changed_insts {
    if { ![dict exists $before_insts [$inst getName]] } {
      lappend new_insts $inst
    }
  }
  if { $padding > 0 && [llength $new_insts] > 0 } {
    set_placement_padding -instances [lmap inst $new_insts { get_cells [$inst getName] }] \
      -left $padding -right $padding
  }
  detailed_placement {*}$dpl_args
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before_insts $name] } {
      $inst setPlacementStatus [lindex [dict get $before_insts $name] 1]
    }
  }
  check_placement -verbose

  # Route again each net that is new, whose pins changed, or that reaches a
  # cell that is new or was resized or moved
  set reroute [dict create]
  foreach net [[block] getNets] {
    set name [$net getName]
    if { ![dict exists $before_nets $name] || [dict get $before_nets $name] != [net_pins $net] } {
      dict set reroute $name 1
    }
  }
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set reroute [$net getName] 1
      }
    }
  }
  # The router fixes each pin's access points before it routes, so a new
  # cell beside an untouched one can leave that cell's pins with no access
  # to their kept wires, and the router then stops (DRT-1231). With
  # ECO_NEIGHBOUR_HALO (um) set above 0, the nets of every cell within it of
  # a new or resized cell are routed again too. It is off by default: at
  # 1 um it took in a fifth of the lane's nets, and the route became as
  # heavy as a full one (run 36 in runs/lane_eco.rst).
  set halo 0
  if { [info exists ::env(ECO_NEIGHBOUR_HALO)] } {
    set halo $::env(ECO_NEIGHBOUR_HALO)
  }
  set neighbours 0
  if { $halo > 0 } {
    set units [[block] getDbUnitsPerMicron]
    set halo_dbu [expr { int($halo * $units) }]
    set bin [expr { 10 * $units }]
    set bins [dict create]
    foreach inst [[block] getInsts] {
      if { [[$inst getMaster] isBlock] || [dict exists $changed_names [$inst getName]] } {
        continue
      }
      set box [$inst getBBox]
      dict lappend bins "[expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]" $inst
    }
    foreach inst $changed_insts {
      set box [$inst getBBox]
      set x0 [expr { [$box xMin] - $halo_dbu }]
      set y0 [expr { [$box yMin] - $halo_dbu }]
      set x1 [expr { [$box xMax] + $halo_dbu }]
      set y1 [expr { [$box yMax] + $halo_dbu }]
      for { set bx [expr { $x0 / $bin - 1 }] } { $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr { $y0 / $bin - 1 }] } { $by <= $y1 / $bin } { incr by } {
          if { ![dict exists $bins "$bx $by"] } {
            continue
          }
          foreach other [dict get $bins "$bx $by"] {
            set obox [$other getBBox]
            if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 } {
              continue
            }
            incr neighbours
            foreach iterm [$other getITerms] {
              set net [$iterm getNet]
              if { $net != "NULL" && ![$net isSpecial] } {
                dict set reroute [$net getName] 1
              }
            }
          }
        }
      }
    }
  }
  puts "eco cells beside new or resized cells (halo $halo um): $neighbours"

  set destroyed 0
  dict for { name flag } $reroute {
    set net [[block] findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco nets to route again: [dict size $reroute] ($destroyed had wires)"
  global_route -end_incremental

  global_connect
  # The changed nets are routed by flow/eco_route.py, around every kept
  # wire, in a copy of this database in which the kept nets are special
  # (see there). The in-session detailed route worked over the kept wires
  # as well: on run 50's top route, 22 changed nets counted about 200,000
  # violations in its first pass, with and without the kept nets' guides.
  set channel [open $build/eco_reroute.txt w]
  foreach name [lsort [dict keys $reroute]] {
    if { [[block] findNet $name] != "NULL" } {
      puts $channel $name
    }
  }
  close $channel
  set channel [open $build/eco_cells.txt w]
  foreach inst $changed_insts {
    puts $channel [$inst getName]
  }
  close $channel
  write_db $build/5_2_eco_edit.odb
  puts "eco edit written: [dict size $reroute] nets to route in 5_2_eco_edit.odb"
} else {
  global_route -end_incremental
  set channel [open $build/eco_reroute.txt w]
  close $channel
  set channel [open $build/eco_cells.txt w]
  close $channel
  write_db $build/5_2_eco_edit.odb
  puts "eco edit written: no net to route"
}

