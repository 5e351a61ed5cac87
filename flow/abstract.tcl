# Level views for the level above

source [file dirname [info script]]/setup.tcl
set stage $::env(ABSTRACT_STAGE)
read_libraries
read_db $build/$stage.odb

# The views are written without set_driving_cell, which write_timing_model
# would add to every arc. A routed level is timed with its clock tree and
# its extracted parasitics. The parasitics are read before the constraints,
# whose port budgets time the level when they are read (design review T31):
# read after them, on run 54's lane, 164 clock-to-output tables of each
# view came out up to 7.1 ps shorter.
source $platform/setRC.tcl
if { $stage == "6_final" } {
  set ::clock_tree_built 1
  read_spef $build/6_final.spef
  read_sdc $build/abstract.sdc
  set_propagated_clock [all_clocks]
} elseif { $stage == "5_1_grt" } {
  set ::clock_tree_built 1
  read_sdc $build/abstract.sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_sdc $build/abstract.sdc
  estimate_parasitics -placement
}

set corner [lindex $corners 0]
set folder $build/$::env(ABSTRACT_DIR)
file mkdir $folder
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
set view $folder/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# A model's arc from a clock to an output holds one delay, that of the
# output's longest path, which the level above then times hold with too.
# Where an output has a short path beside a long one, the level above reads
# its hold far too well: lane 0's row_credit, fed by its credit flop (200 ps
# from clk at FF) and by the reset synchronizer (394 ps), had a 367 ps arc
# in run 50's FF view, and the top read its hold into the row bus at
# +140.7 ps where flat timing of both netlists read -7.2 ps. The TT and FF
# views are the hold views: each such arc is moved by the difference
# between the output's shortest and longest path from that clock, both
# without the derates that the level above applies itself. The SS view,
# the setup view, keeps the longest path; SS hold across a lane's outputs
# is left to flat timing.
set shifts [dict create]
if { $corner != "ss" } {
  # constraints/common/derates.sdc, undone
  foreach kind { -cell_delay -net_delay } {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  foreach sram { fakeram_256x128 fakeregfile_128x64 } {
    set cells [get_lib_cells -quiet */$sram]
    if { [llength $cells] > 0 } {
      set_timing_derate -early 1.0 -cell_delay $cells
      set_timing_derate -late 1.0 -cell_delay $cells
    }
  }
  foreach port [get_ports *] {
    if { [get_property $port direction] != "output" } {
      continue
    }
    foreach clock [all_clocks] {
      foreach edge { rise fall } table { cell_rise cell_fall } {
        set ends {}
        foreach kind { min max } {
          set found [find_timing_paths -path_delay $kind -from $clock -${edge}_to $port \
                       -group_path_count 1 -endpoint_path_count 1]
          if { [llength $found] == 0 } {
            break
          }
          lappend ends [get_property [lindex [get_property [lindex $found 0] points] end] arrival]
        }
        if { [llength $ends] != 2 } {
          continue
        }
        lassign $ends shortest longest
        set shift [expr { $shortest - $longest }]
        if { $shift < -0.5 } {
          dict set shifts "[get_full_name $port] [get_full_name $clock] $table" $shift
          puts [format "hold view %s: %s %s from %s moved by %.1f ps (shortest path %.1f ps, longest %.1f ps)" \
            $corner [get_full_name $port] $table [get_full_name $clock] $shift $shortest $longest]
        }
      }
    }
  }
  puts "hold view $corner: [dict size $shifts] clock-to-output delay tables moved to their shortest path"
}

# Give every data input a slew limit. The model's input arcs are scalar,
# taken at the BUFx4 drive that the level was closed with, and without a
# limit the level above leaves long nets into these pins unbuffered. 150 ps
# is what a BUFx4 reaches through about 75 um of M4, the segment length
# of the spine budget.
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $view w]
set limited 0
set moved 0
set pin ""
set related ""
set table ""
for { set index 0 } { $index < [llength $lines] } { incr index } {
  set line [lindex $lines $index]
  regexp {^\s*pin\("?([^")]+)"?\)} $line match pin
  regexp {^\s*related_pin\s*:\s*"?([^";]+)"?;} $line match related
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line match table
  if { [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line match head numbers tail]
       && [dict exists $shifts "$pin $related $table"] } {
    set shift [dict get $shifts "$pin $related $table"]
    set numbers [join [lmap value [split $numbers ,] { format %.5f [expr { max(0.0, [string trim $value] + $shift) }] }] ,]
    set line "$head$numbers$tail"
    incr moved
  }
  puts $channel $line
  if { [string trim $line] == "direction : input;" && [string trim [lindex $lines $index+1]] != "clock : true;" } {
    puts $channel "      max_transition : 150;"
    incr limited
  }
}
close $channel
if { $limited == 0 } {
  utl::error FLW 20 "no input pin found in $view"
}
if { $moved != [dict size $shifts] } {
  utl::error FLW 21 "$view: $moved delay tables moved, where [dict size $shifts] were due"
}
puts "input slew limit on $limited pins and buses of $view"
