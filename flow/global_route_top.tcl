# Global route of the top: flow/global_route.tcl, with a full route in place
# of an incremental route's end that stops on GRT-0229
#
# On the top, the incremental route's end after the first repairs stopped
# the stage with GRT-0229 ("Vertical edge usage exceeds the maximum
# allowed", usage 65535 against a limit of 3400 at the global-route cell
# (715, 170), inside lane 1), once the repairs had put about 5,800 hold
# buffers in and the legalizer had moved them: the router's count of an
# edge's usage went below zero. The same database stopped there with and
# without the margin blockages of flow/floorplan_top.tcl (design review
# T29). Run 49 had met the same stop in a later round. Where an incremental
# route's end stops so, every net is routed again from scratch: the global
# route of the whole top takes under a minute here, and its routes are the
# ones the incremental end would have given up to the router's own order.
# Any other error stops the stage as before.

rename global_route global_route_stock
proc global_route { args } {
  if { "-end_incremental" ni $args } {
    return [global_route_stock {*}$args]
  }
  if { ![catch { global_route_stock {*}$args } message] } {
    return
  }
  if { ![string match "*GRT-0229*" $message] } {
    error $message
  }
  puts "global route: the incremental route's end stopped ($message); every net is routed again"
  incr ::grt_full_reroutes
  global_route_stock {*}[lsearch -all -inline -not -exact $args -end_incremental]
}
set ::grt_full_reroutes 0

source [file dirname [info script]]/global_route.tcl
puts "global route: $::grt_full_reroutes incremental ends routed again in full"
