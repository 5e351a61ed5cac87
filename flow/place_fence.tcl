# Fences for global placement
#
# PLACE_FENCE lists "zone:pattern,pattern,..." entries. Every instance whose
# name matches a pattern, and every logic cell that the connectivity ties to
# them (see below), is placed by global placement inside the zone. The
# fences hold for global placement only: they are removed before the
# database is saved, so that the legalizer, the clock tree and the repairs
# place their cells freely.
#
# Zones, from the lanes' outlines: "east" is the core east of the last lane
# column, "west" the core west of the first, each the core's full height.
#
# Synthesis keeps the names of registers but not of logic cells, so the
# logic cells are given a side by their neighbours: a cell joins a fence
# when most of its neighbours, over nets of at most 32 pins, are fenced
# there. Rounds repeat until no cell changes, at most 20.

proc fence_zone { zone } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[block] getCoreArea]
  set lane_x0 ""
  set lane_x1 ""
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] getName] != "scx_lane" } {
      continue
    }
    set box [$inst getBBox]
    if { $lane_x0 == "" || [$box xMin] < $lane_x0 } {
      set lane_x0 [$box xMin]
    }
    if { $lane_x1 == "" || [$box xMax] > $lane_x1 } {
      set lane_x1 [$box xMax]
    }
  }
  if { $lane_x0 == "" } {
    utl::error FLW 40 "no lane found for the fence zone $zone"
  }
  # Keep the fence a row's width off the lanes' halos
  set gap [expr { round(2.0 * $dbu) }]
  switch -- $zone {
    east { return [list [expr { $lane_x1 + $gap }] [$core yMin] [$core xMax] [$core yMax]] }
    west { return [list [$core xMin] [$core yMin] [expr { $lane_x0 - $gap }] [$core yMax]] }
  }
  utl::error FLW 41 "unknown fence zone $zone"
}

proc fence_neighbours { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] > 32 } {
      continue
    }
    foreach other $iterms {
      set neighbour [$other getInst]
      if { $neighbour != $inst } {
        lappend found $neighbour
      }
    }
  }
  return $found
}

proc place_fences { } {
  global fence_groups fence_regions
  set fence_groups {}
  set fence_regions {}
  if { ![info exists ::env(PLACE_FENCE)] || $::env(PLACE_FENCE) == "" } {
    return
  }

  # Seed the sides from the patterns
  set side [dict create]
  set zones {}
  foreach entry $::env(PLACE_FENCE) {
    if { ![regexp {^(\w+):(.+)$} $entry -> zone patterns] } {
      utl::error FLW 42 "PLACE_FENCE entry $entry is not zone:patterns"
    }
    lappend zones $zone
    set patterns [split $patterns ,]
    set seeded 0
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          dict set side $inst $zone
          incr seeded
          break
        }
      }
    }
    if { $seeded == 0 } {
      utl::error FLW 43 "PLACE_FENCE zone $zone matches no instance"
    }
    puts "fence $zone: $seeded instances by name"
  }

  # Registers and cells named by their module keep no side by votes. Other
  # placeable cells, not fenced by name, vote.
  set free {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [dict exists $side $inst] || [$inst isFixed] } {
      continue
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    if { [$master isSequential] } {
      dict set side $inst none
      continue
    }
    lappend free $inst
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set changed 0
    foreach inst $free {
      set votes [dict create]
      set total 0
      foreach neighbour [fence_neighbours $inst] {
        if { [dict exists $side $neighbour] } {
          dict incr votes [dict get $side $neighbour]
          incr total
        }
      }
      if { $total == 0 } {
        continue
      }
      set best ""
      set most 0
      dict for { zone count } $votes {
        if { $count > $most } {
          set best $zone
          set most $count
        }
      }
      if { 2 * $most <= $total } {
        set best none
      }
      if { ![dict exists $side $inst] || [dict get $side $inst] != $best } {
        dict set side $inst $best
        incr changed
      }
    }
    puts "fence round $round: $changed cells changed side"
    if { $changed == 0 } {
      break
    }
  }

  # Build a region and a group for each zone
  foreach zone [lsort -unique $zones] {
    lassign [fence_zone $zone] x0 y0 x1 y1
    set region [odb::dbRegion_create [block] fence_$zone]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region fence_$zone]
    set members 0
    set area 0.0
    dict for { inst where } $side {
      if { $where == $zone } {
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box_area [expr { double($x1 - $x0) * ($y1 - $y0) }]
    puts [format "fence %s: %d instances, %.0f um2 of cells in %.0f um2 (%.2f)" $zone $members \
      [expr { $area / $dbu / $dbu }] [expr { $box_area / $dbu / $dbu }] [expr { $area / $box_area }]]
    lappend fence_groups $group
    lappend fence_regions $region
  }
}

proc remove_fences { } {
  global fence_groups fence_regions
  foreach group $fence_groups {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region $fence_regions {
    odb::dbRegion_destroy $region
  }
  set fence_groups {}
  set fence_regions {}
}
