# Top synthesis settings

export DESIGN_NAME = scx_top
export DESIGN_NICKNAME = scx_top
export PLATFORM = asap7

VERILOG_FILES ?= $(abspath $(wildcard $(shell jq -r '.files[]' designs/scx_top.json)))
export VERILOG_FILES

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The lane is hardened: synthesis sees a black box, later stages its abstract.
# The slang reader still resolves the SRAM wrappers among the sources, so it
# gets the SRAM views too, although no SRAM is left in the top. Slang names
# modules by instance, so the synchronizers are not kept as modules here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = scx_lane
SRAM_LIBS = $(foreach m,fakeram_256x128 fakeregfile_128x64,$(abspath build/scx_top/macros/$(m).lib))
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# The top is built on the routed lane's views (see the Makefile). The
# shared derates name the SRAM cells, so their views are read here too,
# although the lanes hold every SRAM.
LANE_VIEWS = $(abspath build/scx_lane/abstract)
export MACRO_LEFS = $(LANE_VIEWS)/scx_lane.lef
export MACRO_LIBS_SS = $(LANE_VIEWS)/scx_lane_ss.lib $(SRAM_LIBS)
export MACRO_LIBS_FF = $(LANE_VIEWS)/scx_lane_ff.lib $(SRAM_LIBS)
export MACRO_LIBS_TT = $(LANE_VIEWS)/scx_lane_tt.lib $(SRAM_LIBS)
export MACRO_GDS = $(abspath build/scx_lane/6_final.gds)

# Floorplan
export LANE_CHANNEL = 10
export SPINE_HEIGHT = 30
export WEST_ZONE = 60
export EAST_ZONE = 60
export MACRO_HALO = 1.2

# Placement
# The lane ports, merge and egress gather in the east half of the spine. At
# 0.70 they formed one block there, and the global route took nets of 45 um
# around 630 um of detours over lane 5 on M7 (-1,296 ps at global route)
export PLACE_DENSITY = 0.50
# The lane ports, the merge and the egress are fenced into the east zone for
# global placement (flow/place_fence.tcl). Placed freely they formed one
# block in the east half of the spine, where up to 1,040 nets crossed one
# vertical cut of a 30 um strip whose horizontal layers are the only ones
# below M7 (run 41), and the global route detoured nets over the lanes on
# M7. In the fence the six 262-bit beat buses to the merge stay inside the
# east zone, and the spine carries the row bus and the 69-bit token buses.
export PLACE_FENCE = east:gen_port*,u_merge*,u_egress*
# Repair buffers on the nets into the lane pins can land over a lane, 176
# rows from the nearest free row: the legalizer looks 500 um across and
# 400 um up and down
export DPL_MAX_DISPLACEMENT = 500 400

# Clock tree. The top balances its own leaves against the lanes' flops
# (flow/cts_top.tcl), so the tree builder's latency balance is off. Leaf
# nets whose clock slew at SS passes CLOCK_LEAF_SLEW (ps) are cut into
# groups CLOCK_LEAF_SPAN (um) across. A clock gate may be fed from a tree
# net whose driver is up to GATE_FEED_UM (um) away.
export CTS_INSERTION_DELAY = 0
export CLOCK_LEAF_SLEW = 55
export CLOCK_LEAF_SPAN = 50
export GATE_FEED_UM = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Margins for the gap between estimated and extracted parasitics. With the
# defaults (10 ps of hold at the tree, 5 at global route, no slew margin)
# the routed top missed hold by 14.9 ps at FF, and 12 pins, lane inputs
# among them, were over their slew limits at SS. Hold repair runs up to
# three times, since one call can stop with endpoints open (RSZ-0064).
export CTS_HOLD_MARGIN = 10
export HOLD_REPAIR_ROUNDS = 3
# The top's gated branches stay about 50 ps apart at FF: hold repair may
# take up to half the cell count in buffers
export HOLD_MAX_BUFFER_PERCENT = 50
export GRT_HOLD_MARGIN = 15
# The global route's hold repair reads placement estimates: on the routes,
# each hold buffer made the router look for congested nets again, and 20
# minutes did not see ten of about 3,900 endpoints repaired (run 45)
export GRT_HOLD_PARASITICS = placement
export GRT_SLEW_MARGIN = 20
# Slew, setup and hold are repaired again on the global routes after the
# legalization (flow/global_route.tcl), up to four rounds. Run 49, on the
# lane's global-route views: hold -21.2 ps before the rounds, -16.3 and
# -10.4 ps after the first two; two more rounds on that database, without
# repair_design, read +10.1 ps of hold and +4.1 ps of setup
export GRT_FINAL_ROUNDS = 4
export GRT_FINAL_HOLD_MARGIN = 10
export GRT_FINAL_SETUP_MARGIN = 20

# Scan inputs that the RTL leaves unread get a port buffer at the stitch
# (scan_in[18] met its chain's first flop from the pin)
export SCAN_IN_BUFFERS = 1

# The top's scan ports stand in the west channels, by lane column (see
# flow/floorplan_top.tcl): the flops are cut into bands by y, and each chain
# runs out and back along a band of its own, so that it ends near its ports
# (see flow/scan_stitch.tcl)
export SCAN_CHAIN_LOOP = 1

# Order the chains by clock leaf once the tree is built (flow/scan_reorder.tcl)
export SCAN_REORDER = 1

# Test modes are repaired for the misses that only they time (the resets
# into their bypassed synchronizers). At 15 ps, above the functional
# repair's 10 ps, the repair topped up 4,168 functional endpoints (run 41).
export TEST_HOLD_MARGIN = 5

# Long nets get a repeater at least every 180 um. Repaired for slew alone,
# the feed of scan_in[6] into lane 2 reached 360 ps against 320 ps once
# extracted (run 45), so a limit stays. At 150 um it asked for a repeater
# over a lane on nets from one lane channel to the next (171 um apart),
# which the legalizer moved into a channel or to the die's edge, leaving
# 200 um wires into them: 2 to 7 pins over slew at the global route's end,
# up to 408.7 ps (run 49, trials b and e); at 180 um none (trial f).
export MAX_WIRE_LENGTH = 180

# The die's margin and the lanes' open band along their outer edges are closed
# to M2, M3 and M4 for routing (flow/floorplan_top.tcl): run 50 laid 166 um
# nets on M2 and M4 there, under lane 2, where no row can take a repeater,
# and they read 327 to 432 ps of slew against 320 ps once extracted (design
# review T25). M6 stays open there.
export EDGE_BLOCK_LAYERS = M2 M3 M4
