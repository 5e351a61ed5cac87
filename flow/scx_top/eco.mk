# Timing ECO on the top's routed database (flow/eco.tcl, flow/eco_route.py)
#
# Run 50's sign-off timing of the routed top (before any ECO) left setup
# 9.1 ps short at SS on 3 endpoints (u_merge.beat_taken[2] into lane port
# 2's beat registers), hold and removal up to 7.0 ps short on 5 endpoints
# (scan_in[18] and scan_in[19] into their chains' first flops, one scan
# neighbour in the egress, ring_rst_n into u_ring_reset_sync), 4 pins over
# their slew limits, and one egress leaf's port registers 54.8 ps ahead of
# the port registers' mean against sign-off's 50 ps. Every one of the hold
# and removal endpoints is timed in the shift mode, which the ECO therefore
# repairs in; setup is mended by Vt swaps that keep the routes
# (ECO_SETUP_VT).
#
# The whole ECO is in the chain (ECO = 1): the Vt-swap step, then the port
# leaves' delay buffers, slew repeaters and hold buffers, whose changed nets
# flow/eco_route.py routes around the kept wires.
ECO := 1
ECO_SDC := constraints/scx_top/shift.sdc
export ECO_SETUP_VT = 1
# The ECO's removal slack read 2.7 ps worse than sign-off's on run 45; on
# run 51's first ECO an egress register behind a port-leaf delay buffer
# read clean at the 3 ps margin and -0.002 ps at sign-off
export ECO_HOLD_MARGIN = 6
# Port registers' leaves more than 25 ps ahead of their mean at SS, as the
# ECO reads the late arrivals, get a delay buffer: run 50's three earliest
# egress leaves read 26.0 to 34.9 ps ahead here, and the earliest of them
# 54.8 ps ahead at sign-off
export ECO_PORT_EARLY = 25
# Endpoints whose worst hold path starts in a lane are held to 10 ps: flat
# timing of both netlists read run 50's lane 0 credit_out into the row bus
# at -7.2 ps at FF, where the top on the lane's view read it clean
export ECO_LEVEL_HOLD_MARGIN = 10
# Hold is mended a second time with test_mode and scan_en at 0: in the
# shift mode, scan flops' data pins and the registers behind clock gates
# have no hold check in OpenSTA, and run 51's sign-off read lane 4's
# tok_data into lane port 4's FIFO words at -5.6 ps at FF in the functional
# mode
export ECO_FUNC_CASE = test_mode scan_en
# The ECO's route is checked whole after each round, and the next round
# routes again the nets on both sides of each new marker between two nets,
# from the round before (flow/eco_route.py). Kept nets within
# ECO_ROUTE_NEAR (um) of a guide of a net to route are held with fixed
# wires, whose corner spacing the router checks, and the rest as special
# wires, against which it counts none (design review T42). On run 62's
# input the route took two rounds, 63 minutes in all at 7 threads
export ECO_ROUTE_NEAR = 1
export ECO_ROUTE_ROUNDS = 10
