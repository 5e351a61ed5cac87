# Scan chain order by clock leaf

# Follow a net through buffers to the scan inputs of flops it feeds
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      lappend loads $inst
    } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc leaf_of { inst } {
  return [[$inst findITerm CLK] getNet]
}

# Walk each chain from its scan input and cut it into runs of the level's
# own flops, which end at a lane pin, a port or the chain's end
set segments {}
foreach term [[block] getBTerms] {
  if { ![string match {scan_in\[*} [$term getName]] } {
    continue
  }
  set net [$term getNet]
  set run {}
  set visited 0
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [lindex $loads 0]
    lappend run $inst
    set net [[$inst findITerm QN] getNet]
    if { [incr visited] > 100000 } {
      utl::error FLW 40 "chain of [$term getName] does not end"
    }
  }
  if { [llength $run] > 3 } {
    lappend segments $run
  }
}

# Count scan neighbours clocked from different leaves
proc split_pairs { runs } {
  set count 0
  foreach run $runs {
    for { set index 1 } { $index < [llength $run] } { incr index } {
      if { [leaf_of [lindex $run $index]] != [leaf_of [lindex $run $index-1]] } {
        incr count
      }
    }
  }
  return $count
}
set before [split_pairs $segments]

# Cut a run into windows of consecutive flops whose bounding box is at most
# limit um across and up together
proc scan_windows { run limit } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set windows {}
  set current {}
  foreach inst $run {
    lassign [$inst getLocation] x y
    if { [llength $current] > 0 } {
      set nx0 [expr { min($x0, $x) }]
      set nx1 [expr { max($x1, $x) }]
      set ny0 [expr { min($y0, $y) }]
      set ny1 [expr { max($y1, $y) }]
      if { double($nx1 - $nx0 + $ny1 - $ny0) / $dbu <= $limit } {
        lappend current $inst
        lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
        continue
      }
      lappend windows $current
    }
    set current [list $inst]
    lassign [list $x $x $y $y] x0 x1 y0 y1
  }
  if { [llength $current] > 0 } {
    lappend windows $current
  }
  return $windows
}

# Order the inner flops of each window leaf by leaf, the leaves in the order
# of their flops' mean place in the window, keeping the window's first and
# last flop and so the links between windows. Neighbours on one leaf share
# their clock path, so a scan hold check between them needs no buffer. The
# windows (SCAN_REORDER_WINDOW um, 60 by default) bound each new link:
# ordered as whole runs (up to run 48), the top's one scan link over 400 um
# after the stitch became 17, and their repeaters, legalized out of the
# lanes, broke the slew limit (run 49's trials).
set window_limit 60
if { [info exists ::env(SCAN_REORDER_WINDOW)] } {
  set window_limit $::env(SCAN_REORDER_WINDOW)
}
proc order_by_leaf { window } {
  if { [llength $window] < 4 } {
    return $window
  }
  set inner [lrange $window 1 end-1]
  set places {}
  set index 0
  foreach inst $inner {
    dict lappend places [leaf_of $inst] $index
    incr index
  }
  set keyed {}
  dict for { leaf indices } $places {
    lappend keyed [list [expr { double([tcl::mathop::+ {*}$indices]) / [llength $indices] }] $indices]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach index [lindex $item 1] {
      lappend order [lindex $inner $index]
    }
  }
  return [concat [list [lindex $window 0]] $order [list [lindex $window end]]]
}
set reordered {}
set old_nets {}
set window_count 0
foreach run $segments {
  set new_run {}
  foreach window [scan_windows $run $window_limit] {
    lappend new_run {*}[order_by_leaf $window]
    incr window_count
  }
  for { set index 1 } { $index < [llength $new_run] } { incr index } {
    set pin [[lindex $new_run $index] findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect [[[lindex $new_run $index-1] findITerm QN] getNet]
  }
  lappend reordered $new_run
}

# Remove the buffers left without a load on the old scan nets, walking back
# from each net that lost a scan input
set buffers_removed 0
set destroyed {}
foreach net [lsort -unique $old_nets] {
  while { ![dict exists $destroyed $net] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr buffers_removed
    set net $input
  }
}
puts [format "scan reorder: %d runs of %d flops in %d windows of %s um, neighbours on different leaves %d before, %d after, %d buffers removed" \
  [llength $segments] [tcl::mathop::+ {*}[lmap run $segments { llength $run }]] $window_count $window_limit $before \
  [split_pairs $reordered] $buffers_removed]
