# Top clock balancing and lane trunk

set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0

proc clock_buffer { master name input x y } {
  set net [odb::dbNet_create [block] clknet_$name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create [block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [[block] findNet VDD]
  [$inst findITerm VSS] connect [[block] findNet VSS]
  return $inst
}

# Put a chain of delay buffers ahead of one clock input of an instance
proc delay_ahead { iterm count } {
  global delay_master delay_count
  set inst [$iterm getInst]
  set box [$inst getBBox]
  for { set index 0 } { $index < $count } { incr index } {
    set net [$iterm getNet]
    set buffer [clock_buffer $delay_master clkbuf_delay_$delay_count $net [$box xMin] [$box yMin]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    set iterm [$buffer findITerm A]
    incr delay_count
  }
  return [$iterm getInst]
}

proc clock_input { inst } {
  foreach name { A CLK } {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  utl::error FLW 34 "[$inst getName] has no clock input"
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Late arrivals of the top's flops, grouped by the leaf net on their clock
# pin, and the clock pins of each group
proc leaf_arrivals { } {
  global lane_names leaf_pins
  set groups {}
  set leaf_pins {}
  foreach pin [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] {
    if { [get_full_name [get_cells -of_objects $pin]] in $lane_names } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend groups $net [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    dict lappend leaf_pins $net [sta::sta_to_db_pin $pin]
  }
  return $groups
}

# Delay one group's clock pins. A driver that feeds only the group gets the
# chain ahead of it; one that also feeds other branches keeps them, and the
# group's pins move behind a chain of their own.
proc delay_group { net pins count } {
  global delay_master delay_count
  set driver [$net getFirstOutput]
  if { [llength [$net getITerms]] == [llength $pins] + 1 } {
    delay_ahead [clock_input [$driver getInst]] $count
    return
  }
  set box [[$driver getInst] getBBox]
  set master [[$driver getInst] getMaster]
  if { ![string match BUF* [$master getName]] } {
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  }
  set input $net
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [clock_buffer $master clkbuf_delay_$delay_count $input [$box xMin] [$box yMin]]
    set input [[$buffer findITerm Y] getNet]
    incr delay_count
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $input
  }
}

set lane_names {}
foreach iterm $lane_pins {
  lappend lane_names [[$iterm getInst] getName]
}

# Balance the leaf groups, the port registers' leaves too, since sign-off
# holds the registers on port paths within 50 ps of the registers' mean.
# The tree builder balances the clock gates' inputs, not the subtrees below
# them, so gated registers came out up to 130 ps apart at SS. Each leaf
# whose registers are early at both SS and FF is due delay buffers, up to
# the latest leaf of the first round less 10 ps at SS and 6 ps at FF. A
# leaf early at one corner only is left alone, since wire and cell delays
# scale differently between them.
#
# The delay is hoisted: where every leaf below a tree cell is due at least
# n buffers, the n stand once, ahead of that cell's clock input, and the
# leaves get only the rest. Below a clock gate that moves the gate's own
# clock later too, which its enable's setup check needs: with the delay at
# the leaves, an input port's path into a gate's enable missed by 63 ps.
#
# A buffer adds about 24 ps at SS and 13 ps at FF here. The first round
# counts with those figures and undershoots; later rounds only top up, so
# that no leaf is pushed past the target.
set step_ps 24.0
set step_fast_ps 13.0

# Registers on the row and token ports stop 30 ps short of the others at SS
# (16 ps at FF). Sign-off counts the port budgets from the registers' mean
# arrival and its 5% derates open a gap of about 60 ps at FF between an
# input's early reference and its register's late clock: with the port
# registers at the mean, hold repair left 37 ps open on 266 inputs.
set port_early_ps 30.0
set port_early_fast_ps 16.0
set port_nets {}
foreach { direction ports side } { -from {s_axis_t* m_axis_tready} endpoint -to {m_axis_t* s_axis_tready} startpoint } {
  foreach path [find_timing_paths $direction [get_ports $ports] -group_path_count 10000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path $side]]
    if { $cell == "" || [get_full_name $cell] in $lane_names } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { $clock_pin != "" } {
      dict set port_nets [sta::sta_to_db_net [get_nets -of_objects $clock_pin]] 1
    }
  }
}
puts "leaves of port registers: [dict size $port_nets]"

proc is_tree_cell { inst } {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc tree_output { inst } {
  foreach name { Y GCLK } {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# Buffers due to each net of the tree below net: the least that every leaf
# below it is due. A load that is neither a tree cell nor a balanced leaf's
# register is due none, so nothing is hoisted above it.
proc tree_counts { net depth } {
  global leaf_counts counts children
  set due {}
  set kids {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_tree_cell $inst] && [tree_output $inst] != "NULL" && [[$iterm getMTerm] getName] in { A CLK } } {
      set output [[tree_output $inst] getNet]
      if { $output == "NULL" || $depth > 60 } {
        lappend due 0
        continue
      }
      lappend kids $output
      lappend due [tree_counts $output [expr { $depth + 1 }]]
    } elseif { [dict exists $leaf_counts $net] } {
      lappend due [dict get $leaf_counts $net]
    } else {
      lappend due 0
    }
  }
  set count [expr { [llength $due] > 0 ? [tcl::mathfunc::min {*}$due] : 0 }]
  dict set counts $net $count
  dict set children $net $kids
  return $count
}

# Place each net's buffers beyond its parent's: ahead of the net's driver,
# and behind a chain of their own for a leaf's registers that share the
# net with tree cells
proc hoist { net above } {
  global counts children leaf_counts leaf_pins
  set count [dict get $counts $net]
  set added 0
  if { $count > $above } {
    delay_ahead [clock_input [[$net getFirstOutput] getInst]] [expr { $count - $above }]
    incr added [expr { $count - $above }]
  }
  foreach kid [dict get $children $net] {
    incr added [hoist $kid $count]
  }
  if { [dict exists $leaf_counts $net] && [dict get $leaf_counts $net] > $count } {
    set extra [expr { [dict get $leaf_counts $net] - $count }]
    delay_group $net [dict get $leaf_pins $net] $extra
    incr added $extra
  }
  return $added
}

for { set round 0 } { $round < 5 } { incr round } {
  estimate_parasitics -placement
  set groups [leaf_arrivals]
  set means {}
  set fast_means {}
  dict for { net arrivals } $groups {
    dict set means $net [mean [lmap arrival $arrivals { lindex $arrival 0 }]]
    dict set fast_means $net [mean [lmap arrival $arrivals { lindex $arrival 1 }]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  if { $round == 0 } {
    set target [expr { $latest - 10.0 }]
    set fast_target [expr { [tcl::mathfunc::max {*}[dict values $fast_means]] - 6.0 }]
  }
  set leaf_counts {}
  dict for { net value } $means {
    set early 0.0
    set early_fast 0.0
    if { [dict exists $port_nets $net] } {
      set early $port_early_ps
      set early_fast $port_early_fast_ps
    }
    set count [expr { int(floor(min(($target - $early - $value) / $step_ps, \
      ($fast_target - $early_fast - [dict get $fast_means $net]) / $step_fast_ps))) }]
    if { $count > 0 && [$net getFirstOutput] != "NULL" } {
      dict set leaf_counts $net $count
    }
  }
  set counts {}
  set children {}
  set added 0
  foreach iterm [$lane_root getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_tree_cell $inst] && [tree_output $inst] != "NULL" } {
      set net [[tree_output $inst] getNet]
      if { $net != "NULL" } {
        tree_counts $net 0
        incr added [hoist $net 0]
      }
    }
  }
  puts [format "leaf balance round %d: %d leaf nets, means %.1f to %.1f ps, %d leaves due delay, %d delay buffers added" \
    $round [dict size $means] $earliest $latest [dict size $leaf_counts] $added]
  if { $added == 0 } {
    break
  }
}

# Read the lane's insertion delay from its SS view
set lane_view ""
foreach file $::env(MACRO_LIBS_SS) {
  if { [string match *scx_lane_ss.lib $file] } {
    set lane_view $file
  }
}
if { $lane_view == "" } {
  utl::error FLW 30 "no scx_lane SS view among MACRO_LIBS_SS"
}
set channel [open $lane_view]
set text [read $channel]
close $channel
if { ![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion] } {
  utl::error FLW 31 "no max_clock_tree_path on clk in $lane_view"
}
puts [format "lane insertion delay at SS: %.1f ps" $lane_insertion]

# Place the trunk buffer beside the tree's root buffer
set root_loads {}
foreach iterm [$lane_root getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
    lappend root_loads $inst
  }
}
if { [llength $root_loads] == 0 } {
  utl::error FLW 32 "the clock root net [$lane_root getName] drives no tree"
}
set root_box [[lindex $root_loads 0] getBBox]
set trunk [clock_buffer $trunk_master clkbuf_lane_trunk $lane_root [$root_box xMin] [$root_box yMax]]

# Feed each column of lanes from the trunk, with its buffer in the spine
# between the column's two clk pins
set columns {}
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] ok x y
  dict lappend columns [expr { int(round($x / (100.0 * $dbu))) }] [list $iterm $x $y]
}
# Repeaters every 150 um on the way, up the trunk's channel to the spine,
# then along it. Unrepeated, the farthest column's buffer saw 509 ps of
# slew at SS on 314 um of wire, against a limit of 320 ps.
set repeater_um 150.0
lassign [$trunk getLocation] trunk_x trunk_y
set repeat_count 0
set column_buffers {}
dict for { column pins } $columns {
  set x [mean [lmap pin $pins { lindex $pin 1 }]]
  set y [mean [lmap pin $pins { lindex $pin 2 }]]
  set rise [expr { abs($y - $trunk_y) }]
  set run [expr { abs($x - $trunk_x) }]
  set length [expr { ($rise + $run) / $dbu }]
  set feed [[$trunk findITerm Y] getNet]
  for { set index 1 } { $index * $repeater_um < $length - 20.0 } { incr index } {
    set along [expr { $index * $repeater_um * $dbu }]
    if { $along <= $rise } {
      set point_x $trunk_x
      set point_y [expr { $trunk_y + ($y > $trunk_y ? $along : -$along) }]
    } else {
      set point_x [expr { $trunk_x + ($x > $trunk_x ? 1 : -1) * ($along - $rise) }]
      set point_y $y
    }
    set repeater [clock_buffer $trunk_master clkbuf_lane_repeat_$repeat_count $feed $point_x $point_y]
    set feed [[$repeater findITerm Y] getNet]
    incr repeat_count
  }
  set buffer [clock_buffer $trunk_master clkbuf_lane_column_[llength $column_buffers] \
    $feed $x $y]
  foreach pin $pins {
    [lindex $pin 0] connect [[$buffer findITerm Y] getNet]
  }
  lappend column_buffers [list $buffer [lmap pin $pins { lindex $pin 0 }]]
}

proc lane_arrival { iterms } {
  return [mean [lmap iterm $iterms { get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise }]]
}

# Delay the nearer columns to the farthest, one buffer a step, then add
# delay on the earlier side until the lanes' flops and the top's registers
# are within 15 ps at SS. A step adds 25 to 30 ps.
set trunk_input $trunk
set last_offset ""
set offset 0.0
for { set step 0 } { $step < 60 } { incr step } {
  estimate_parasitics -placement
  set column_arrivals [lmap column $column_buffers { lane_arrival [lindex $column 1] }]
  set latest [tcl::mathfunc::max {*}$column_arrivals]
  set earliest [tcl::mathfunc::min {*}$column_arrivals]
  if { $latest - $earliest > 12.0 } {
    set column [lindex $column_buffers [lsearch -exact $column_arrivals $earliest]]
    lset column_buffers [lsearch -exact $column_arrivals $earliest] \
      [list [delay_ahead [clock_input [lindex $column 0]] 1] [lindex $column 1]]
    puts [format "  step %d: lane columns at %s ps, delay added to the earliest" $step \
      [join [lmap arrival $column_arrivals { format %.1f $arrival }] ", "]]
    continue
  }
  set registers [mean [lmap arrival [concat {*}[dict values [leaf_arrivals]]] { lindex $arrival 0 }]]
  set lanes [expr { [lane_arrival $lane_pins] + $lane_insertion }]
  set offset [expr { $registers - $lanes }]
  puts [format "  step %d: top registers %.1f ps, lane flops %.1f ps, offset %+.1f ps" \
    $step $registers $lanes $offset]
  if { abs($offset) < 15.0 || ($last_offset != "" && $offset * $last_offset < 0) } {
    break
  }
  set last_offset $offset
  if { $offset > 0 } {
    set trunk_input [delay_ahead [clock_input $trunk_input] 1]
  } else {
    set box [[lindex $root_loads 0] getBBox]
    set buffer [clock_buffer $delay_master clkbuf_delay_$delay_count $lane_root [$box xMin] [$box yMin]]
    incr delay_count
    foreach inst $root_loads {
      set iterm [clock_input $inst]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    set root_loads [list $buffer]
  }
}
if { abs($offset) >= 30.0 } {
  utl::warn FLW 33 [format "lane clock offset left at %+.1f ps" $offset]
}
puts "clock delay buffers added: $delay_count"
