# Global route

source [file dirname [info script]]/setup.tcl
open_stage 4_cts.odb 1
set_layers
set_wire_rc -clock -layer M5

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
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement { 500 400 }
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing

# Repair antennas where the technology has rules
repair_antennas -iterations 3
check_placement -verbose
global_connect

# Report timing and routing for the decision to route in detail
report_stage grt

save_stage 5_1_grt
