# Global placement

source [file dirname [info script]]/setup.tcl
open_stage 2_3_scan.odb
set_layers

# Drop synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# Place for timing and routability, inside the level's fences if it has any
source [file dirname [info script]]/place_fence.tcl
place_fences
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
remove_fences
estimate_parasitics -placement

# Connect the supplies of the ports' and the placer's buffers
global_connect

# Report
report_worst_slack -max
report_tns -max
report_cell_counts
report_design_area

save_stage 3_1_place_gp
