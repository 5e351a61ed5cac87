# Top clock tree: lane trunk, clock gates and leaf balance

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
proc leaf_arrivals { { clock clk } } {
  global leaf_pins
  set groups {}
  set leaf_pins {}
  foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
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
  # Lay the chain from the driver towards the group's registers, its last
  # buffer at their centroid. Left at the driver, a chain's last buffer
  # drove its one flop over 125 um and reached 75 ps of slew at TT.
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set start_x [$box xMin]
  set start_y [$box yMin]
  set end_x [mean $xs]
  set end_y [mean $ys]
  set input $net
  for { set index 0 } { $index < $count } { incr index } {
    set fraction [expr { double($index + 1) / $count }]
    set buffer [clock_buffer $master clkbuf_delay_$delay_count $input \
      [expr { $start_x + ($end_x - $start_x) * $fraction }] \
      [expr { $start_y + ($end_y - $start_y) * $fraction }]]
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

proc arrival { inst pin } {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Read the lane's insertion delay from its view of one corner
proc lane_insertion { corner } {
  set kit [string toupper $corner]
  set view ""
  foreach file $::env(MACRO_LIBS_$kit) {
    if { [string match *scx_lane_${corner}.lib $file] } {
      set view $file
    }
  }
  if { $view == "" } {
    utl::error FLW 30 "no scx_lane $kit view among MACRO_LIBS_$kit"
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  if { ![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value] } {
    utl::error FLW 31 "no max_clock_tree_path on clk in $view"
  }
  return $value
}
set lane_insertion [lane_insertion ss]
set lane_insertion_fast [lane_insertion ff]
puts [format "lane insertion delay: %.1f ps at SS, %.1f ps at FF" $lane_insertion $lane_insertion_fast]

# Split leaf nets whose registers spread too far for one buffer
#
# The tree builder's sink clusters can span 140 to 170 um, and such a leaf
# on a gated branch of a lane port (beat_dest[0] among its flops) reached
# 94 ps of clock slew at TT, against 60 ps. Every leaf whose worst load
# slew at SS exceeds CLOCK_LEAF_SLEW (ps; SS runs about 1.15 times TT on
# these wires) is cut into groups at most CLOCK_LEAF_SPAN um across. Each
# group but the driver's own gets a buffer of the driver's size, fed from the
# driver's input, so that its registers keep their level in the tree.
set leaf_slew $::env(CLOCK_LEAF_SLEW)
set leaf_span [expr { $::env(CLOCK_LEAF_SPAN) * $dbu }]
estimate_parasitics -placement
set split_nets 0
set split_buffers 0
set split_repeaters 0
set split_feed_limit [expr { $::env(GATE_FEED_UM) * $dbu }]
set leaf_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { [get_property $pin slew_max] > $leaf_slew } {
    dict set leaf_nets $net 1
  }
}
foreach net [dict keys $leaf_nets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set source [[[$driver getInst] findITerm A] getNet]
  lassign [$driver getAvgXY] ok driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  set box [$net getTermBBox]
  set axis [expr { [$box dx] >= [$box dy] ? 1 : 2 }]
  set groups {}
  set group {}
  foreach load [lsort -integer -index $axis $loads] {
    set trial [concat $group [list $load]]
    set xs [lmap item $trial { lindex $item 1 }]
    set ys [lmap item $trial { lindex $item 2 }]
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { [llength $group] > 0 && $span > $leaf_span } {
      lappend groups $group
      set trial [list $load]
    }
    set group $trial
  }
  lappend groups $group
  if { [llength $groups] < 2 } {
    continue
  }

  # Keep the group nearest the driver on it
  set distances [lmap group $groups {
    tcl::mathfunc::min {*}[lmap load $group { expr { abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) } }]
  }]
  set kept [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set master [[$driver getInst] getMaster]
  set source_driver [$source getFirstOutput]
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    if { $index == $kept } {
      continue
    }
    set group [lindex $groups $index]
    set x [mean [lmap load $group { lindex $load 1 }]]
    set y [mean [lmap load $group { lindex $load 2 }]]
    # A group far from the source net's driver is fed through repeaters at
    # most GATE_FEED_UM apart: fed directly, a ring_clk group 290 um from
    # its source's driver reached 386 ps of slew at SS once routed (run 45,
    # clkbuf_split_1/A, against 320 ps)
    set feed $source
    if { $source_driver != "NULL" } {
      lassign [$source_driver getAvgXY] ok source_x source_y
      set distance [expr { abs($x - $source_x) + abs($y - $source_y) }]
      set repeaters [expr { int(ceil($distance / $split_feed_limit)) - 1 }]
      for { set step 1 } { $step <= $repeaters } { incr step } {
        set fraction [expr { double($step) / ($repeaters + 1) }]
        set repeater [clock_buffer $master clkbuf_split_$split_buffers $feed \
          [expr { $source_x + ($x - $source_x) * $fraction }] \
          [expr { $source_y + ($y - $source_y) * $fraction }]]
        incr split_buffers
        incr split_repeaters
        set feed [[$repeater findITerm Y] getNet]
      }
    }
    set buffer [clock_buffer $master clkbuf_split_$split_buffers $feed $x $y]
    incr split_buffers
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect [[$buffer findITerm Y] getNet]
    }
  }
  incr split_nets
}
puts "leaf nets split: $split_nets, with $split_buffers buffers ($split_repeaters of them repeaters on far feeds)"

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

proc lane_arrival { iterms { side max } } {
  return [mean [lmap iterm $iterms { get_property [get_pins [[$iterm getInst] getName]/clk] arrival_${side}_rise }]]
}

# Delay the nearer columns to the farthest, one buffer a step, until they
# are within 12 ps at SS. A step adds 25 to 30 ps.
for { set step 0 } { $step < 20 } { incr step } {
  estimate_parasitics -placement
  set column_arrivals [lmap column $column_buffers { lane_arrival [lindex $column 1] }]
  set latest [tcl::mathfunc::max {*}$column_arrivals]
  set earliest [tcl::mathfunc::min {*}$column_arrivals]
  puts [format "  column step %d: lane columns at %s ps" $step \
    [join [lmap arrival $column_arrivals { format %.1f $arrival }] ", "]]
  if { $latest - $earliest <= 12.0 } {
    break
  }
  set index [lsearch -exact $column_arrivals $earliest]
  set column [lindex $column_buffers $index]
  lset column_buffers $index [list [delay_ahead [clock_input [lindex $column 0]] 1] [lindex $column 1]]
}

# Take the lanes' flops as the target of the top's registers: the balanced
# trunk's arrival plus the lane's insertion delay, at SS and at FF
set target [expr { [lane_arrival $lane_pins] + $lane_insertion }]
set fast_target [expr { [lane_arrival $lane_pins min] + $lane_insertion_fast }]
puts [format "lane flops at %.1f ps at SS and %.1f ps at FF" $target $fast_target]

# Clock the gates from higher up the tree
#
# A clock gate's own subtree (the gate and two or three buffer levels) puts
# its registers 100 to 250 ps behind the ungated registers clocked at the
# gate's level. Each gate whose registers are later than the median ungated
# register is moved up its branch, as far as the buffers skipped are no more
# than the excess and the new feed's driver is within GATE_FEED_UM of the
# gate, so that the leaves below can be balanced from high in the tree
# rather than one by one. A buffer left without a load is removed.
proc below_arrivals { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_tree_cell $inst] && [tree_output $inst] != "NULL" && $pin in { A CLK } } {
      set output [[tree_output $inst] getNet]
      if { $output != "NULL" && $depth < 40 } {
        lappend found {*}[below_arrivals $output [expr { $depth + 1 }]]
      }
    } elseif { $pin == "CLK" } {
      lappend found [arrival $inst CLK]
    }
  }
  return $found
}

proc drop_unloaded { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return
    }
    set inst [$driver getInst]
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $up
  }
}

proc behind_gate { net } {
  for { set step 0 } { $step < 40 } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|HB)} $master] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

estimate_parasitics -placement
set ungated {}
dict for { net arrivals } [leaf_arrivals] {
  if { ![behind_gate $net] } {
    lappend ungated {*}[lmap arrival $arrivals { lindex $arrival 0 }]
  }
}
set reference [lindex [lsort -real $ungated] [expr { [llength $ungated] / 2 }]]
puts [format "ungated registers: %d, median %.1f ps at SS" [llength $ungated] $reference]
set feed_limit [expr { $::env(GATE_FEED_UM) * $dbu }]
set moved 0
foreach gate [[block] getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set output [[$gate findITerm GCLK] getNet]
  if { [$clock_pin getNet] == "NULL" || $output == "NULL" } {
    continue
  }
  if { "clk" ni [lmap clock [get_property [get_pins [$gate getName]/CLK] clocks] { get_name $clock }] } {
    continue
  }
  set below [below_arrivals $output 0]
  if { [llength $below] == 0 } {
    continue
  }
  set excess [expr { [mean $below] - $reference }]
  if { $excess < 15.0 } {
    continue
  }
  lassign [$clock_pin getAvgXY] ok gate_x gate_y
  set here [arrival $gate CLK]
  set net [$clock_pin getNet]
  set best ""
  set gain 0.0
  for { set step 0 } { $step < 30 } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if { $up == "NULL" || $up == $lane_root || [$up getFirstOutput] == "NULL" } {
      break
    }
    lassign [[$up getFirstOutput] getAvgXY] ok feed_x feed_y
    if { abs($feed_x - $gate_x) + abs($feed_y - $gate_y) > $feed_limit } {
      break
    }
    set skipped [expr { $here - [arrival [$driver getInst] A] }]
    if { $skipped > $excess } {
      break
    }
    set best $up
    set gain $skipped
    set net $up
  }
  if { $best == "" } {
    continue
  }
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  drop_unloaded $old
  incr moved
  puts [format "  %s: registers %.1f ps behind the ungated ones, clocked %.1f ps earlier" \
    [$gate getName] $excess $gain]
}
puts "clock gates moved up the tree: $moved"

# Balance the leaf groups up to the lanes' flops, the port registers'
# leaves too, since sign-off holds the registers on port paths within
# 50 ps of the registers' mean. Each leaf whose registers are early at both
# SS and FF is due delay buffers, up to the target at SS and at FF. A leaf
# already later than the target is left as it is.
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

# Registers on the row and token ports stop 25 ps short of the others at SS
# (13 ps at FF). Sign-off counts the port budgets from the registers' mean
# arrival and its 5% derates open a gap of about 60 ps at FF between an
# input's early reference and its register's late clock: with the port
# registers at the mean, hold repair left 37 ps open on 266 inputs. At 30 ps
# (16 at FF) the routed egress registers came out 52.4 ps ahead of the port
# registers' mean at SS, against sign-off's 50 ps (run 45): the leaves drift
# about 20 ps from their placement estimate once routed, so 25 ps (13 at FF)
# leaves that room.
set port_early_ps 25.0
set port_early_fast_ps 13.0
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

proc balance_leaves { clock root target fast_target } {
  global port_nets port_early_ps port_early_fast_ps step_ps step_fast_ps leaf_counts counts children
  for { set round 0 } { $round < 5 } { incr round } {
    estimate_parasitics -placement
    set groups [leaf_arrivals $clock]
    set means {}
    set fast_means {}
    dict for { net arrivals } $groups {
      dict set means $net [mean [lmap arrival $arrivals { lindex $arrival 0 }]]
      dict set fast_means $net [mean [lmap arrival $arrivals { lindex $arrival 1 }]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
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
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_tree_cell $inst] && [tree_output $inst] != "NULL" } {
        set net [[tree_output $inst] getNet]
        if { $net != "NULL" } {
          tree_counts $net 0
          incr added [hoist $net 0]
        }
      }
    }
    puts [format "%s leaf balance round %d: %d leaf nets, means %.1f to %.1f ps, %d leaves due delay, %d delay buffers added" \
      $clock $round [dict size $means] $earliest $latest [dict size $leaf_counts] $added]
    if { $added == 0 } {
      break
    }
  }
}

balance_leaves clk $lane_root $target $fast_target

# Balance the ring_clk leaves up to its latest less 10 ps at SS and 6 ps at
# FF. With the tree builder's latency balance off, its registers spread over
# 148 ps at SS.
set ring_groups [leaf_arrivals ring_clk]
set ring_late [tcl::mathfunc::max {*}[lmap arrivals [dict values $ring_groups] { mean [lmap arrival $arrivals { lindex $arrival 0 }] }]]
set ring_fast [tcl::mathfunc::max {*}[lmap arrivals [dict values $ring_groups] { mean [lmap arrival $arrivals { lindex $arrival 1 }] }]]
balance_leaves ring_clk [[[block] findBTerm ring_clk] getNet] [expr { $ring_late - 10.0 }] [expr { $ring_fast - 6.0 }]

# Add delay on the earlier side until the lanes' flops and the top's
# registers are within 15 ps at SS: ahead of the trunk, or ahead of the
# register tree's root. A step adds 25 to 30 ps.
set trunk_input $trunk
set last_offset ""
set offset 0.0
for { set step 0 } { $step < 20 } { incr step } {
  estimate_parasitics -placement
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

# Move each buffer whose registers see more than CLOCK_LEAF_SLEW to the
# centroid of its loads, so that no leaf net keeps a long wire. Delay
# buffers and the tree builder's own buffers alike: in run 57 two wire
# buffers of the tree builder fed lanes' ring_clk pins over 62 and 114 ps
# at SS, where no delay chain was involved.
proc slow_leaves { } {
  global leaf_slew
  set nets {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $slew > $leaf_slew && (![dict exists $nets $net] || [dict get $nets $net] < $slew) } {
      dict set nets $net $slew
    }
  }
  return $nets
}
estimate_parasitics -placement
set slow [slow_leaves]
set moved_buffers 0
dict for { net slew } $slow {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  [$driver getInst] setLocation [expr { int([mean $xs]) }] [expr { int([mean $ys]) }]
  incr moved_buffers
}
estimate_parasitics -placement
set left [slow_leaves]
puts [format "leaf nets over %s ps: %d, buffers moved to their loads: %d, left over: %d" \
  $leaf_slew [dict size $slow] $moved_buffers [dict size $left]]
dict for { net slew } $left {
  puts [format "  leaf %s: %.1f ps at SS" [$net getName] $slew]
}
