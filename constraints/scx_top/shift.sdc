# scx_top scan shift

# Shift the chains with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common/test.sdc

# rst_n against ring_clk. While test_mode is high, each lane's ring node
# clears its ring_clk reset synchronizer from ring_rst_n (scx_lane_ring), so
# rst_n reaches no ring_clk register. The lane's timing view is written in
# the functional mode and still gives its rst_n pin a recovery check against
# ring_clk, which the crossings' 1 ns bound would time from rst_n's 2.5 ns
# test input delay (run 58: -2.76 ns at SS into each lane's rst_n pin).
# Every clk to ring_clk crossing keeps a bound, so this one gets half the
# test period, the budget of the other test inputs.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
