# Flat timing session

set netlists $::env(FLAT_NETLISTS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tree_built $::env(FLAT_TREE)
set lane_spef $::env(FLAT_LANE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set reports $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set session "$mode $corner"

proc fail {message} {
    global session
    puts "FAIL flat $session: $message"
    exit 1
}

# Gather the input files
set kit [string toupper $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_211120.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}

# The SRAMs have one typical view, read at both corners
foreach sram {fakeram_256x128 fakeregfile_128x64} {
    lappend libraries build/scx_lane/macros/$sram.lib
}
# With the tree built, the copy of the constraints that names the top's
# reference registers (see scripts/flat_timing.sh)
set sdc constraints/scx_top/$mode.sdc
if {$tree_built} {
    set sdc $::env(FLAT_SDC_DIR)/constraints/scx_top/$mode.sdc
}
set inputs [concat $libraries [list $netlists/scx_lane.v $netlists/scx_top.v $netlists/scx_lane.count $sdc]]
if {$lane_spef ne ""} {
    lappend inputs $lane_spef $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}

# Read the views and link the lanes into the top. The kit's SIMPLE
# libraries carry a timing group on an output port (STA-1212).
suppress_msg 1212
puts "flat_timing $session: reading [llength $libraries] Liberty files"
foreach file $libraries {
    read_liberty $file
}
puts "flat_timing $session: linking scx_top with the lane netlist"
read_verilog $netlists/scx_lane.v
read_verilog $netlists/scx_top.v
if {[catch {link_design -no_black_boxes scx_top} message]} {
    fail "link: $message"
}
if {[catch {get_cells *}]} {
    fail "link: scx_top did not link, see the missing cells above"
}

# Check that each lane instance holds the whole lane netlist
set channel [open $netlists/scx_lane.count]
set lane_cells [lindex [read $channel] 1]
close $channel
set lanes [get_cells -filter "ref_name == scx_lane" *]
if {[llength $lanes] == 0} {
    fail "no scx_lane instance in the top"
}
set lane_names {}
foreach lane $lanes {
    set name [get_full_name $lane]
    set pattern [string map {[ \\[ ] \\]} $name]
    set children [llength [get_cells $pattern/*]]
    if {$children != $lane_cells} {
        fail "$name holds $children cells, the lane netlist $lane_cells"
    }
    lappend lane_names $name
}
set leaves 0
set unlinked 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq ""} {
        incr unlinked
    }
}
if {$unlinked > 0} {
    fail "$unlinked cells have no Liberty view"
}
puts "flat_timing $session: [llength $lanes] lanes of $lane_cells cells linked, $leaves leaf cells in all"

# Read the mode's constraints, with the tree's latency once it is built
set ::clock_tree_built $tree_built
if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "flat_timing $session: clocks propagated through the trees"
} else {
    puts "flat_timing $session: ideal clocks, no tree in the databases"
}

# Annotate each level's parasitics, the lane's once for each instance
if {$lane_spef ne ""} {
    read_spef $top_spef
    foreach name $lane_names {
        read_spef -path $name $lane_spef
    }
    puts "flat_timing $session: parasitics from $top_spef and $lane_spef"
    report_parasitic_annotation
} else {
    puts "flat_timing $session: no parasitics, so wire delays are zero and loads are pin capacitance only"
}

# Collect the lane boundary pins
set boundary {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        lappend boundary $pin
    }
}

# Report the worst paths and the worst paths across a lane boundary
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set file $reports/${mode}_${corner}.rpt
puts "flat_timing $session: writing the paths to $file"
report_checks -path_delay max -group_path_count 3 -format full_clock -digits 1 > $file
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $file
report_checks -through $boundary -path_delay max -group_path_count 5 -format full_clock -fields {net} -digits 1 >> $file
report_checks -through $boundary -path_delay min -group_path_count 5 -format full_clock -fields {net} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -violators >> $file

# Count the pins over their slew limit, which only the flat view sees at a
# lane's first cells, since the lane's timing model puts no limit on its pins
set channel [open $file]
set section ""
set slew_violations 0
set worst_slew ""
foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin slew]} {
        if {$slew_violations == 0} {
            set worst_slew "$slew ps at $pin"
        }
        incr slew_violations
    }
}
close $channel
puts "flat_timing $session: $slew_violations pins over their slew limit[expr {$slew_violations ? ", worst $worst_slew" : ""}]"

set slacks [dict create]
foreach kind {setup hold cross_setup cross_hold} {
    set delay [expr {[string match *setup $kind] ? "max" : "min"}]
    if {[string match cross_* $kind]} {
        set path [worst_path [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1]]
    } else {
        set path [worst_path [find_timing_paths -path_delay $delay -group_path_count 1]]
    }
    if {$path eq ""} {
        fail "no $kind path found"
    }
    dict set slacks $kind [get_property $path slack]
    puts [format "flat_timing %s: worst %s %.1f ps, %s to %s" $session [string map {cross_ "across a lane boundary, "} $kind] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

dict with slacks {
    puts [format "RESULT %s %s setup %.1f hold %.1f cross_setup %.1f cross_hold %.1f slew_violations %d" \
        $mode $corner $setup $hold $cross_setup $cross_hold $slew_violations]
    if {min($setup, $hold, $cross_setup, $cross_hold) < 0} {
        puts [format "FAIL flat %s: negative slack, setup %.1f ps, hold %.1f ps" $session $setup $hold]
        exit 1
    }
    puts [format "PASS flat %s: setup %.1f ps, hold %.1f ps" $session $setup $hold]
}
