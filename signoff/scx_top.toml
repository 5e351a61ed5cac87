# Brucite-SCX top sign-off

include = "signoff/scx_top.limits.toml"
design = "designs/scx_top.json"

[files]
synth = "build/scx_top/1_synth.v"
odb = "build/scx_top/6_final.odb"
gds = "build/scx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scx_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scx_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scx_top/capture.sdc"]

# Port budgets beyond the specification's. The scan ports get 300 ps in
# functional mode, as at the lane; the test modes give every port half of
# the 10 ns period, and the resets a quarter.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]

[[macro]]
name = "scx_lane"
lef = "build/scx_lane/abstract/scx_lane.lef"
gds = "build/scx_lane/6_final.gds"
lib = { slow = "build/scx_lane/abstract/scx_lane_ss.lib", typical = "build/scx_lane/abstract/scx_lane_tt.lib", fast = "build/scx_lane/abstract/scx_lane_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Resets enter their domains through scx_reset_sync. Each lane takes the
# raw reset pins and synchronizes them itself, which its own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["gen_lane[*].u_lane.rst_n", "gen_lane[*].u_lane.ring_rst_n"]
modes = ["func"]
reason = "every lane clears its own reset synchronizers from the raw pins"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset as a timed input"

# Configuration copy between the ring node and the clk domain. Synthesis
# names these registers after the ports they drive.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config.cfg_toggle", "u_ring_node.u_config.ring_ready", "u_ring_node.u_config.clk_ready", "u_ring_node.u_config.cfg_loaded"]
reason = "single-bit levels and toggles, each through its own scx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config.ring_key_offset", "u_ring_node.u_config.ring_bucket_map"]
reason = "configuration held in ring_clk, copied into clk only after the synchronized toggle has been seen"

# Bumps on a 50 um grid over the die, VDD and VSS alternating. Each bump
# feeds its net's M9 straps where they cross the M8 straps under its 25 um
# pad. The points are written by scripts/check_floorplan.tcl with
# FLOORPLAN_SOURCES=FILE from the top's power grid, which it checks them
# against.
[power.sources]
VDD = [
    ["M9", 44.705, 44.705],
    ["M9", 44.705, 38.455],
    ["M9", 44.705, 32.205],
    ["M9", 44.705, 25.955],
    ["M9", 38.455, 44.705],
    ["M9", 38.455, 38.455],
    ["M9", 38.455, 32.205],
    ["M9", 38.455, 25.955],
    ["M9", 32.205, 44.705],
    ["M9", 32.205, 38.455],
    ["M9", 32.205, 32.205],
    ["M9", 32.205, 25.955],
    ["M9", 25.955, 44.705],
    ["M9", 25.955, 38.455],
    ["M9", 25.955, 32.205],
    ["M9", 25.955, 25.955],
    ["M9", 144.705, 44.705],
    ["M9", 144.705, 38.455],
    ["M9", 144.705, 32.205],
    ["M9", 144.705, 25.955],
    ["M9", 138.455, 44.705],
    ["M9", 138.455, 38.455],
    ["M9", 138.455, 32.205],
    ["M9", 138.455, 25.955],
    ["M9", 132.205, 44.705],
    ["M9", 132.205, 38.455],
    ["M9", 132.205, 32.205],
    ["M9", 132.205, 25.955],
    ["M9", 125.955, 44.705],
    ["M9", 125.955, 38.455],
    ["M9", 125.955, 32.205],
    ["M9", 125.955, 25.955],
    ["M9", 244.705, 44.705],
    ["M9", 244.705, 38.455],
    ["M9", 244.705, 32.205],
    ["M9", 244.705, 25.955],
    ["M9", 238.455, 44.705],
    ["M9", 238.455, 38.455],
    ["M9", 238.455, 32.205],
    ["M9", 238.455, 25.955],
    ["M9", 232.205, 44.705],
    ["M9", 232.205, 38.455],
    ["M9", 232.205, 32.205],
    ["M9", 232.205, 25.955],
    ["M9", 225.955, 44.705],
    ["M9", 225.955, 38.455],
    ["M9", 225.955, 32.205],
    ["M9", 225.955, 25.955],
    ["M9", 344.705, 44.705],
    ["M9", 344.705, 38.455],
    ["M9", 344.705, 32.205],
    ["M9", 344.705, 25.955],
    ["M9", 338.455, 44.705],
    ["M9", 338.455, 38.455],
    ["M9", 338.455, 32.205],
    ["M9", 338.455, 25.955],
    ["M9", 332.205, 44.705],
    ["M9", 332.205, 38.455],
    ["M9", 332.205, 32.205],
    ["M9", 332.205, 25.955],
    ["M9", 325.955, 44.705],
    ["M9", 325.955, 38.455],
    ["M9", 325.955, 32.205],
    ["M9", 325.955, 25.955],
    ["M9", 444.705, 44.705],
    ["M9", 444.705, 38.455],
    ["M9", 444.705, 32.205],
    ["M9", 444.705, 25.955],
    ["M9", 438.455, 44.705],
    ["M9", 438.455, 38.455],
    ["M9", 438.455, 32.205],
    ["M9", 438.455, 25.955],
    ["M9", 432.205, 44.705],
    ["M9", 432.205, 38.455],
    ["M9", 432.205, 32.205],
    ["M9", 432.205, 25.955],
    ["M9", 425.955, 44.705],
    ["M9", 425.955, 38.455],
    ["M9", 425.955, 32.205],
    ["M9", 425.955, 25.955],
    ["M9", 544.705, 44.705],
    ["M9", 544.705, 38.455],
    ["M9", 544.705, 32.205],
    ["M9", 544.705, 25.955],
    ["M9", 538.455, 44.705],
    ["M9", 538.455, 38.455],
    ["M9", 538.455, 32.205],
    ["M9", 538.455, 25.955],
    ["M9", 532.205, 44.705],
    ["M9", 532.205, 38.455],
    ["M9", 532.205, 32.205],
    ["M9", 532.205, 25.955],
    ["M9", 525.955, 44.705],
    ["M9", 525.955, 38.455],
    ["M9", 525.955, 32.205],
    ["M9", 525.955, 25.955],
    ["M9", 94.705, 94.705],
    ["M9", 94.705, 88.455],
    ["M9", 94.705, 82.205],
    ["M9", 94.705, 75.955],
    ["M9", 88.455, 94.705],
    ["M9", 88.455, 88.455],
    ["M9", 88.455, 82.205],
    ["M9", 88.455, 75.955],
    ["M9", 82.205, 94.705],
    ["M9", 82.205, 88.455],
    ["M9", 82.205, 82.205],
    ["M9", 82.205, 75.955],
    ["M9", 75.955, 94.705],
    ["M9", 75.955, 88.455],
    ["M9", 75.955, 82.205],
    ["M9", 75.955, 75.955],
    ["M9", 194.705, 94.705],
    ["M9", 194.705, 88.455],
    ["M9", 194.705, 82.205],
    ["M9", 194.705, 75.955],
    ["M9", 188.455, 94.705],
    ["M9", 188.455, 88.455],
    ["M9", 188.455, 82.205],
    ["M9", 188.455, 75.955],
    ["M9", 182.205, 94.705],
    ["M9", 182.205, 88.455],
    ["M9", 182.205, 82.205],
    ["M9", 182.205, 75.955],
    ["M9", 175.955, 94.705],
    ["M9", 175.955, 88.455],
    ["M9", 175.955, 82.205],
    ["M9", 175.955, 75.955],
    ["M9", 294.705, 94.705],
    ["M9", 294.705, 88.455],
    ["M9", 294.705, 82.205],
    ["M9", 294.705, 75.955],
    ["M9", 288.455, 94.705],
    ["M9", 288.455, 88.455],
    ["M9", 288.455, 82.205],
    ["M9", 288.455, 75.955],
    ["M9", 282.205, 94.705],
    ["M9", 282.205, 88.455],
    ["M9", 282.205, 82.205],
    ["M9", 282.205, 75.955],
    ["M9", 275.955, 94.705],
    ["M9", 275.955, 88.455],
    ["M9", 275.955, 82.205],
    ["M9", 275.955, 75.955],
    ["M9", 394.705, 94.705],
    ["M9", 394.705, 88.455],
    ["M9", 394.705, 82.205],
    ["M9", 394.705, 75.955],
    ["M9", 388.455, 94.705],
    ["M9", 388.455, 88.455],
    ["M9", 388.455, 82.205],
    ["M9", 388.455, 75.955],
    ["M9", 382.205, 94.705],
    ["M9", 382.205, 88.455],
    ["M9", 382.205, 82.205],
    ["M9", 382.205, 75.955],
    ["M9", 375.955, 94.705],
    ["M9", 375.955, 88.455],
    ["M9", 375.955, 82.205],
    ["M9", 375.955, 75.955],
    ["M9", 494.705, 94.705],
    ["M9", 494.705, 88.455],
    ["M9", 494.705, 82.205],
    ["M9", 494.705, 75.955],
    ["M9", 488.455, 94.705],
    ["M9", 488.455, 88.455],
    ["M9", 488.455, 82.205],
    ["M9", 488.455, 75.955],
    ["M9", 482.205, 94.705],
    ["M9", 482.205, 88.455],
    ["M9", 482.205, 82.205],
    ["M9", 482.205, 75.955],
    ["M9", 475.955, 94.705],
    ["M9", 475.955, 88.455],
    ["M9", 475.955, 82.205],
    ["M9", 475.955, 75.955],
    ["M9", 594.705, 94.705],
    ["M9", 594.705, 88.455],
    ["M9", 594.705, 82.205],
    ["M9", 594.705, 75.955],
    ["M9", 588.455, 94.705],
    ["M9", 588.455, 88.455],
    ["M9", 588.455, 82.205],
    ["M9", 588.455, 75.955],
    ["M9", 582.205, 94.705],
    ["M9", 582.205, 88.455],
    ["M9", 582.205, 82.205],
    ["M9", 582.205, 75.955],
    ["M9", 575.955, 94.705],
    ["M9", 575.955, 88.455],
    ["M9", 575.955, 82.205],
    ["M9", 575.955, 75.955],
    ["M9", 44.705, 144.705],
    ["M9", 44.705, 138.455],
    ["M9", 44.705, 132.205],
    ["M9", 44.705, 125.955],
    ["M9", 38.455, 144.705],
    ["M9", 38.455, 138.455],
    ["M9", 38.455, 132.205],
    ["M9", 38.455, 125.955],
    ["M9", 32.205, 144.705],
    ["M9", 32.205, 138.455],
    ["M9", 32.205, 132.205],
    ["M9", 32.205, 125.955],
    ["M9", 25.955, 144.705],
    ["M9", 25.955, 138.455],
    ["M9", 25.955, 132.205],
    ["M9", 25.955, 125.955],
    ["M9", 144.705, 144.705],
    ["M9", 144.705, 138.455],
    ["M9", 144.705, 132.205],
    ["M9", 144.705, 125.955],
    ["M9", 138.455, 144.705],
    ["M9", 138.455, 138.455],
    ["M9", 138.455, 132.205],
    ["M9", 138.455, 125.955],
    ["M9", 132.205, 144.705],
    ["M9", 132.205, 138.455],
    ["M9", 132.205, 132.205],
    ["M9", 132.205, 125.955],
    ["M9", 125.955, 144.705],
    ["M9", 125.955, 138.455],
    ["M9", 125.955, 132.205],
    ["M9", 125.955, 125.955],
    ["M9", 244.705, 144.705],
    ["M9", 244.705, 138.455],
    ["M9", 244.705, 132.205],
    ["M9", 244.705, 125.955],
    ["M9", 238.455, 144.705],
    ["M9", 238.455, 138.455],
    ["M9", 238.455, 132.205],
    ["M9", 238.455, 125.955],
    ["M9", 232.205, 144.705],
    ["M9", 232.205, 138.455],
    ["M9", 232.205, 132.205],
    ["M9", 232.205, 125.955],
    ["M9", 225.955, 144.705],
    ["M9", 225.955, 138.455],
    ["M9", 225.955, 132.205],
    ["M9", 225.955, 125.955],
    ["M9", 344.705, 144.705],
    ["M9", 344.705, 138.455],
    ["M9", 344.705, 132.205],
    ["M9", 344.705, 125.955],
    ["M9", 338.455, 144.705],
    ["M9", 338.455, 138.455],
    ["M9", 338.455, 132.205],
    ["M9", 338.455, 125.955],
    ["M9", 332.205, 144.705],
    ["M9", 332.205, 138.455],
    ["M9", 332.205, 132.205],
    ["M9", 332.205, 125.955],
    ["M9", 325.955, 144.705],
    ["M9", 325.955, 138.455],
    ["M9", 325.955, 132.205],
    ["M9", 325.955, 125.955],
    ["M9", 444.705, 144.705],
    ["M9", 444.705, 138.455],
    ["M9", 444.705, 132.205],
    ["M9", 444.705, 125.955],
    ["M9", 438.455, 144.705],
    ["M9", 438.455, 138.455],
    ["M9", 438.455, 132.205],
    ["M9", 438.455, 125.955],
    ["M9", 432.205, 144.705],
    ["M9", 432.205, 138.455],
    ["M9", 432.205, 132.205],
    ["M9", 432.205, 125.955],
    ["M9", 425.955, 144.705],
    ["M9", 425.955, 138.455],
    ["M9", 425.955, 132.205],
    ["M9", 425.955, 125.955],
    ["M9", 544.705, 144.705],
    ["M9", 544.705, 138.455],
    ["M9", 544.705, 132.205],
    ["M9", 544.705, 125.955],
    ["M9", 538.455, 144.705],
    ["M9", 538.455, 138.455],
    ["M9", 538.455, 132.205],
    ["M9", 538.455, 125.955],
    ["M9", 532.205, 144.705],
    ["M9", 532.205, 138.455],
    ["M9", 532.205, 132.205],
    ["M9", 532.205, 125.955],
    ["M9", 525.955, 144.705],
    ["M9", 525.955, 138.455],
    ["M9", 525.955, 132.205],
    ["M9", 525.955, 125.955],
    ["M9", 94.705, 194.705],
    ["M9", 94.705, 188.455],
    ["M9", 94.705, 182.205],
    ["M9", 94.705, 175.955],
    ["M9", 88.455, 194.705],
    ["M9", 88.455, 188.455],
    ["M9", 88.455, 182.205],
    ["M9", 88.455, 175.955],
    ["M9", 82.205, 194.705],
    ["M9", 82.205, 188.455],
    ["M9", 82.205, 182.205],
    ["M9", 82.205, 175.955],
    ["M9", 75.955, 194.705],
    ["M9", 75.955, 188.455],
    ["M9", 75.955, 182.205],
    ["M9", 75.955, 175.955],
    ["M9", 194.705, 194.705],
    ["M9", 194.705, 188.455],
    ["M9", 194.705, 182.205],
    ["M9", 194.705, 175.955],
    ["M9", 188.455, 194.705],
    ["M9", 188.455, 188.455],
    ["M9", 188.455, 182.205],
    ["M9", 188.455, 175.955],
    ["M9", 182.205, 194.705],
    ["M9", 182.205, 188.455],
    ["M9", 182.205, 182.205],
    ["M9", 182.205, 175.955],
    ["M9", 175.955, 194.705],
    ["M9", 175.955, 188.455],
    ["M9", 175.955, 182.205],
    ["M9", 175.955, 175.955],
    ["M9", 294.705, 194.705],
    ["M9", 294.705, 188.455],
    ["M9", 294.705, 182.205],
    ["M9", 294.705, 175.955],
    ["M9", 288.455, 194.705],
    ["M9", 288.455, 188.455],
    ["M9", 288.455, 182.205],
    ["M9", 288.455, 175.955],
    ["M9", 282.205, 194.705],
    ["M9", 282.205, 188.455],
    ["M9", 282.205, 182.205],
    ["M9", 282.205, 175.955],
    ["M9", 275.955, 194.705],
    ["M9", 275.955, 188.455],
    ["M9", 275.955, 182.205],
    ["M9", 275.955, 175.955],
    ["M9", 394.705, 194.705],
    ["M9", 394.705, 188.455],
    ["M9", 394.705, 182.205],
    ["M9", 394.705, 175.955],
    ["M9", 388.455, 194.705],
    ["M9", 388.455, 188.455],
    ["M9", 388.455, 182.205],
    ["M9", 388.455, 175.955],
    ["M9", 382.205, 194.705],
    ["M9", 382.205, 188.455],
    ["M9", 382.205, 182.205],
    ["M9", 382.205, 175.955],
    ["M9", 375.955, 194.705],
    ["M9", 375.955, 188.455],
    ["M9", 375.955, 182.205],
    ["M9", 375.955, 175.955],
    ["M9", 494.705, 194.705],
    ["M9", 494.705, 188.455],
    ["M9", 494.705, 182.205],
    ["M9", 494.705, 175.955],
    ["M9", 488.455, 194.705],
    ["M9", 488.455, 188.455],
    ["M9", 488.455, 182.205],
    ["M9", 488.455, 175.955],
    ["M9", 482.205, 194.705],
    ["M9", 482.205, 188.455],
    ["M9", 482.205, 182.205],
    ["M9", 482.205, 175.955],
    ["M9", 475.955, 194.705],
    ["M9", 475.955, 188.455],
    ["M9", 475.955, 182.205],
    ["M9", 475.955, 175.955],
    ["M9", 594.705, 194.705],
    ["M9", 594.705, 188.455],
    ["M9", 594.705, 182.205],
    ["M9", 594.705, 175.955],
    ["M9", 588.455, 194.705],
    ["M9", 588.455, 188.455],
    ["M9", 588.455, 182.205],
    ["M9", 588.455, 175.955],
    ["M9", 582.205, 194.705],
    ["M9", 582.205, 188.455],
    ["M9", 582.205, 182.205],
    ["M9", 582.205, 175.955],
    ["M9", 575.955, 194.705],
    ["M9", 575.955, 188.455],
    ["M9", 575.955, 182.205],
    ["M9", 575.955, 175.955],
]
VSS = [
    ["M9", 97.830, 47.830],
    ["M9", 97.830, 41.580],
    ["M9", 97.830, 35.330],
    ["M9", 97.830, 29.080],
    ["M9", 91.580, 47.830],
    ["M9", 91.580, 41.580],
    ["M9", 91.580, 35.330],
    ["M9", 91.580, 29.080],
    ["M9", 85.330, 47.830],
    ["M9", 85.330, 41.580],
    ["M9", 85.330, 35.330],
    ["M9", 85.330, 29.080],
    ["M9", 79.080, 47.830],
    ["M9", 79.080, 41.580],
    ["M9", 79.080, 35.330],
    ["M9", 79.080, 29.080],
    ["M9", 197.830, 47.830],
    ["M9", 197.830, 41.580],
    ["M9", 197.830, 35.330],
    ["M9", 197.830, 29.080],
    ["M9", 191.580, 47.830],
    ["M9", 191.580, 41.580],
    ["M9", 191.580, 35.330],
    ["M9", 191.580, 29.080],
    ["M9", 185.330, 47.830],
    ["M9", 185.330, 41.580],
    ["M9", 185.330, 35.330],
    ["M9", 185.330, 29.080],
    ["M9", 179.080, 47.830],
    ["M9", 179.080, 41.580],
    ["M9", 179.080, 35.330],
    ["M9", 179.080, 29.080],
    ["M9", 297.830, 47.830],
    ["M9", 297.830, 41.580],
    ["M9", 297.830, 35.330],
    ["M9", 297.830, 29.080],
    ["M9", 291.580, 47.830],
    ["M9", 291.580, 41.580],
    ["M9", 291.580, 35.330],
    ["M9", 291.580, 29.080],
    ["M9", 285.330, 47.830],
    ["M9", 285.330, 41.580],
    ["M9", 285.330, 35.330],
    ["M9", 285.330, 29.080],
    ["M9", 279.080, 47.830],
    ["M9", 279.080, 41.580],
    ["M9", 279.080, 35.330],
    ["M9", 279.080, 29.080],
    ["M9", 397.830, 47.830],
    ["M9", 397.830, 41.580],
    ["M9", 397.830, 35.330],
    ["M9", 397.830, 29.080],
    ["M9", 391.580, 47.830],
    ["M9", 391.580, 41.580],
    ["M9", 391.580, 35.330],
    ["M9", 391.580, 29.080],
    ["M9", 385.330, 47.830],
    ["M9", 385.330, 41.580],
    ["M9", 385.330, 35.330],
    ["M9", 385.330, 29.080],
    ["M9", 379.080, 47.830],
    ["M9", 379.080, 41.580],
    ["M9", 379.080, 35.330],
    ["M9", 379.080, 29.080],
    ["M9", 497.830, 47.830],
    ["M9", 497.830, 41.580],
    ["M9", 497.830, 35.330],
    ["M9", 497.830, 29.080],
    ["M9", 491.580, 47.830],
    ["M9", 491.580, 41.580],
    ["M9", 491.580, 35.330],
    ["M9", 491.580, 29.080],
    ["M9", 485.330, 47.830],
    ["M9", 485.330, 41.580],
    ["M9", 485.330, 35.330],
    ["M9", 485.330, 29.080],
    ["M9", 479.080, 47.830],
    ["M9", 479.080, 41.580],
    ["M9", 479.080, 35.330],
    ["M9", 479.080, 29.080],
    ["M9", 597.830, 47.830],
    ["M9", 597.830, 41.580],
    ["M9", 597.830, 35.330],
    ["M9", 597.830, 29.080],
    ["M9", 591.580, 47.830],
    ["M9", 591.580, 41.580],
    ["M9", 591.580, 35.330],
    ["M9", 591.580, 29.080],
    ["M9", 585.330, 47.830],
    ["M9", 585.330, 41.580],
    ["M9", 585.330, 35.330],
    ["M9", 585.330, 29.080],
    ["M9", 579.080, 47.830],
    ["M9", 579.080, 41.580],
    ["M9", 579.080, 35.330],
    ["M9", 579.080, 29.080],
    ["M9", 47.830, 97.830],
    ["M9", 47.830, 91.580],
    ["M9", 47.830, 85.330],
    ["M9", 47.830, 79.080],
    ["M9", 41.580, 97.830],
    ["M9", 41.580, 91.580],
    ["M9", 41.580, 85.330],
    ["M9", 41.580, 79.080],
    ["M9", 35.330, 97.830],
    ["M9", 35.330, 91.580],
    ["M9", 35.330, 85.330],
    ["M9", 35.330, 79.080],
    ["M9", 29.080, 97.830],
    ["M9", 29.080, 91.580],
    ["M9", 29.080, 85.330],
    ["M9", 29.080, 79.080],
    ["M9", 147.830, 97.830],
    ["M9", 147.830, 91.580],
    ["M9", 147.830, 85.330],
    ["M9", 147.830, 79.080],
    ["M9", 141.580, 97.830],
    ["M9", 141.580, 91.580],
    ["M9", 141.580, 85.330],
    ["M9", 141.580, 79.080],
    ["M9", 135.330, 97.830],
    ["M9", 135.330, 91.580],
    ["M9", 135.330, 85.330],
    ["M9", 135.330, 79.080],
    ["M9", 129.080, 97.830],
    ["M9", 129.080, 91.580],
    ["M9", 129.080, 85.330],
    ["M9", 129.080, 79.080],
    ["M9", 247.830, 97.830],
    ["M9", 247.830, 91.580],
    ["M9", 247.830, 85.330],
    ["M9", 247.830, 79.080],
    ["M9", 241.580, 97.830],
    ["M9", 241.580, 91.580],
    ["M9", 241.580, 85.330],
    ["M9", 241.580, 79.080],
    ["M9", 235.330, 97.830],
    ["M9", 235.330, 91.580],
    ["M9", 235.330, 85.330],
    ["M9", 235.330, 79.080],
    ["M9", 229.080, 97.830],
    ["M9", 229.080, 91.580],
    ["M9", 229.080, 85.330],
    ["M9", 229.080, 79.080],
    ["M9", 347.830, 97.830],
    ["M9", 347.830, 91.580],
    ["M9", 347.830, 85.330],
    ["M9", 347.830, 79.080],
    ["M9", 341.580, 97.830],
    ["M9", 341.580, 91.580],
    ["M9", 341.580, 85.330],
    ["M9", 341.580, 79.080],
    ["M9", 335.330, 97.830],
    ["M9", 335.330, 91.580],
    ["M9", 335.330, 85.330],
    ["M9", 335.330, 79.080],
    ["M9", 329.080, 97.830],
    ["M9", 329.080, 91.580],
    ["M9", 329.080, 85.330],
    ["M9", 329.080, 79.080],
    ["M9", 447.830, 97.830],
    ["M9", 447.830, 91.580],
    ["M9", 447.830, 85.330],
    ["M9", 447.830, 79.080],
    ["M9", 441.580, 97.830],
    ["M9", 441.580, 91.580],
    ["M9", 441.580, 85.330],
    ["M9", 441.580, 79.080],
    ["M9", 435.330, 97.830],
    ["M9", 435.330, 91.580],
    ["M9", 435.330, 85.330],
    ["M9", 435.330, 79.080],
    ["M9", 429.080, 97.830],
    ["M9", 429.080, 91.580],
    ["M9", 429.080, 85.330],
    ["M9", 429.080, 79.080],
    ["M9", 547.830, 97.830],
    ["M9", 547.830, 91.580],
    ["M9", 547.830, 85.330],
    ["M9", 547.830, 79.080],
    ["M9", 541.580, 97.830],
    ["M9", 541.580, 91.580],
    ["M9", 541.580, 85.330],
    ["M9", 541.580, 79.080],
    ["M9", 535.330, 97.830],
    ["M9", 535.330, 91.580],
    ["M9", 535.330, 85.330],
    ["M9", 535.330, 79.080],
    ["M9", 529.080, 97.830],
    ["M9", 529.080, 91.580],
    ["M9", 529.080, 85.330],
    ["M9", 529.080, 79.080],
    ["M9", 97.830, 147.830],
    ["M9", 97.830, 141.580],
    ["M9", 97.830, 135.330],
    ["M9", 97.830, 129.080],
    ["M9", 91.580, 147.830],
    ["M9", 91.580, 141.580],
    ["M9", 91.580, 135.330],
    ["M9", 91.580, 129.080],
    ["M9", 85.330, 147.830],
    ["M9", 85.330, 141.580],
    ["M9", 85.330, 135.330],
    ["M9", 85.330, 129.080],
    ["M9", 79.080, 147.830],
    ["M9", 79.080, 141.580],
    ["M9", 79.080, 135.330],
    ["M9", 79.080, 129.080],
    ["M9", 197.830, 147.830],
    ["M9", 197.830, 141.580],
    ["M9", 197.830, 135.330],
    ["M9", 197.830, 129.080],
    ["M9", 191.580, 147.830],
    ["M9", 191.580, 141.580],
    ["M9", 191.580, 135.330],
    ["M9", 191.580, 129.080],
    ["M9", 185.330, 147.830],
    ["M9", 185.330, 141.580],
    ["M9", 185.330, 135.330],
    ["M9", 185.330, 129.080],
    ["M9", 179.080, 147.830],
    ["M9", 179.080, 141.580],
    ["M9", 179.080, 135.330],
    ["M9", 179.080, 129.080],
    ["M9", 297.830, 147.830],
    ["M9", 297.830, 141.580],
    ["M9", 297.830, 135.330],
    ["M9", 297.830, 129.080],
    ["M9", 291.580, 147.830],
    ["M9", 291.580, 141.580],
    ["M9", 291.580, 135.330],
    ["M9", 291.580, 129.080],
    ["M9", 285.330, 147.830],
    ["M9", 285.330, 141.580],
    ["M9", 285.330, 135.330],
    ["M9", 285.330, 129.080],
    ["M9", 279.080, 147.830],
    ["M9", 279.080, 141.580],
    ["M9", 279.080, 135.330],
    ["M9", 279.080, 129.080],
    ["M9", 397.830, 147.830],
    ["M9", 397.830, 141.580],
    ["M9", 397.830, 135.330],
    ["M9", 397.830, 129.080],
    ["M9", 391.580, 147.830],
    ["M9", 391.580, 141.580],
    ["M9", 391.580, 135.330],
    ["M9", 391.580, 129.080],
    ["M9", 385.330, 147.830],
    ["M9", 385.330, 141.580],
    ["M9", 385.330, 135.330],
    ["M9", 385.330, 129.080],
    ["M9", 379.080, 147.830],
    ["M9", 379.080, 141.580],
    ["M9", 379.080, 135.330],
    ["M9", 379.080, 129.080],
    ["M9", 497.830, 147.830],
    ["M9", 497.830, 141.580],
    ["M9", 497.830, 135.330],
    ["M9", 497.830, 129.080],
    ["M9", 491.580, 147.830],
    ["M9", 491.580, 141.580],
    ["M9", 491.580, 135.330],
    ["M9", 491.580, 129.080],
    ["M9", 485.330, 147.830],
    ["M9", 485.330, 141.580],
    ["M9", 485.330, 135.330],
    ["M9", 485.330, 129.080],
    ["M9", 479.080, 147.830],
    ["M9", 479.080, 141.580],
    ["M9", 479.080, 135.330],
    ["M9", 479.080, 129.080],
    ["M9", 597.830, 147.830],
    ["M9", 597.830, 141.580],
    ["M9", 597.830, 135.330],
    ["M9", 597.830, 129.080],
    ["M9", 591.580, 147.830],
    ["M9", 591.580, 141.580],
    ["M9", 591.580, 135.330],
    ["M9", 591.580, 129.080],
    ["M9", 585.330, 147.830],
    ["M9", 585.330, 141.580],
    ["M9", 585.330, 135.330],
    ["M9", 585.330, 129.080],
    ["M9", 579.080, 147.830],
    ["M9", 579.080, 141.580],
    ["M9", 579.080, 135.330],
    ["M9", 579.080, 129.080],
    ["M9", 47.830, 197.830],
    ["M9", 47.830, 191.580],
    ["M9", 47.830, 185.330],
    ["M9", 47.830, 179.080],
    ["M9", 41.580, 197.830],
    ["M9", 41.580, 191.580],
    ["M9", 41.580, 185.330],
    ["M9", 41.580, 179.080],
    ["M9", 35.330, 197.830],
    ["M9", 35.330, 191.580],
    ["M9", 35.330, 185.330],
    ["M9", 35.330, 179.080],
    ["M9", 29.080, 197.830],
    ["M9", 29.080, 191.580],
    ["M9", 29.080, 185.330],
    ["M9", 29.080, 179.080],
    ["M9", 147.830, 197.830],
    ["M9", 147.830, 191.580],
    ["M9", 147.830, 185.330],
    ["M9", 147.830, 179.080],
    ["M9", 141.580, 197.830],
    ["M9", 141.580, 191.580],
    ["M9", 141.580, 185.330],
    ["M9", 141.580, 179.080],
    ["M9", 135.330, 197.830],
    ["M9", 135.330, 191.580],
    ["M9", 135.330, 185.330],
    ["M9", 135.330, 179.080],
    ["M9", 129.080, 197.830],
    ["M9", 129.080, 191.580],
    ["M9", 129.080, 185.330],
    ["M9", 129.080, 179.080],
    ["M9", 247.830, 197.830],
    ["M9", 247.830, 191.580],
    ["M9", 247.830, 185.330],
    ["M9", 247.830, 179.080],
    ["M9", 241.580, 197.830],
    ["M9", 241.580, 191.580],
    ["M9", 241.580, 185.330],
    ["M9", 241.580, 179.080],
    ["M9", 235.330, 197.830],
    ["M9", 235.330, 191.580],
    ["M9", 235.330, 185.330],
    ["M9", 235.330, 179.080],
    ["M9", 229.080, 197.830],
    ["M9", 229.080, 191.580],
    ["M9", 229.080, 185.330],
    ["M9", 229.080, 179.080],
    ["M9", 347.830, 197.830],
    ["M9", 347.830, 191.580],
    ["M9", 347.830, 185.330],
    ["M9", 347.830, 179.080],
    ["M9", 341.580, 197.830],
    ["M9", 341.580, 191.580],
    ["M9", 341.580, 185.330],
    ["M9", 341.580, 179.080],
    ["M9", 335.330, 197.830],
    ["M9", 335.330, 191.580],
    ["M9", 335.330, 185.330],
    ["M9", 335.330, 179.080],
    ["M9", 329.080, 197.830],
    ["M9", 329.080, 191.580],
    ["M9", 329.080, 185.330],
    ["M9", 329.080, 179.080],
    ["M9", 447.830, 197.830],
    ["M9", 447.830, 191.580],
    ["M9", 447.830, 185.330],
    ["M9", 447.830, 179.080],
    ["M9", 441.580, 197.830],
    ["M9", 441.580, 191.580],
    ["M9", 441.580, 185.330],
    ["M9", 441.580, 179.080],
    ["M9", 435.330, 197.830],
    ["M9", 435.330, 191.580],
    ["M9", 435.330, 185.330],
    ["M9", 435.330, 179.080],
    ["M9", 429.080, 197.830],
    ["M9", 429.080, 191.580],
    ["M9", 429.080, 185.330],
    ["M9", 429.080, 179.080],
    ["M9", 547.830, 197.830],
    ["M9", 547.830, 191.580],
    ["M9", 547.830, 185.330],
    ["M9", 547.830, 179.080],
    ["M9", 541.580, 197.830],
    ["M9", 541.580, 191.580],
    ["M9", 541.580, 185.330],
    ["M9", 541.580, 179.080],
    ["M9", 535.330, 197.830],
    ["M9", 535.330, 191.580],
    ["M9", 535.330, 185.330],
    ["M9", 535.330, 179.080],
    ["M9", 529.080, 197.830],
    ["M9", 529.080, 191.580],
    ["M9", 529.080, 185.330],
    ["M9", 529.080, 179.080],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"
