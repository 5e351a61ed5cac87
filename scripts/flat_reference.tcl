# Reference registers of the port budgets, as the top alone picks them
#
# The constraints count each port budget from the register nearest the
# mean clock arrival (at_mean_arrival). Sign-off times the top with the
# lanes as macros, so the mean is over the top's own registers. In the flat
# netlist every lane flop is a register too, and the same constraints would
# count the budgets from another register. This session reads the top's
# database with the lanes' timing views, as sign-off does, reads the mode's
# constraints at one corner, and prints the register that each clock's
# budgets count from, for the flat session to use.

set top_db $::env(FLAT_TOP_DB)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_views $::env(FLAT_LANE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set session "$mode $corner"

proc fail {message} {
    global session
    puts "FAIL reference $session: $message"
    exit 1
}

set kit [string toupper $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_211120.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeregfile_128x64} {
    lappend libraries build/scx_lane/macros/$sram.lib
}
lappend libraries $lane_views/scx_lane_$corner.lib
set sdc constraints/scx_top/$mode.sdc
foreach file [concat $libraries [list $top_db $sdc]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {$top_spef ne "" && ![file readable $top_spef]} {
    fail "missing file $top_spef"
}
suppress_msg 1212
foreach file $libraries {
    read_liberty $file
}
read_db $top_db
if {$top_spef ne ""} {
    read_spef $top_spef
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
}
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
    fail "the constraints chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin [get_full_name $::clock_arrival::chosen($key)]
    puts "REFERENCE $clock $pin"
}
