# Brucite-SCX lane sign-off

include = "signoff/scx_lane.limits.toml"
design = "designs/scx_lane.json"

[files]
synth = "build/scx_lane/1_synth.v"
odb = "build/scx_lane/6_final.odb"
gds = "build/scx_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scx_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scx_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scx_lane/capture.sdc"]

# Port budgets. The spine links are derived from the top's station and
# wire in the lane's functional constraints; the test modes give every
# port half of the 10 ns period, and the resets a quarter.
[[timing.port]]
name = ["row_*", "tok_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "lane_id*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["row_*", "tok_*", "scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Resets enter their domains through scx_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears its own domain's two-flop reset synchronizer, and rst_n also clears one in ring_clk so that the ring node refuses a BIST start as soon as rst_n asserts"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers and gives the clear of the ring node's rst_n synchronizer to ring_rst_n, and the tester drives each reset as a timed input"

# BIST start and status between the ring node and the clk domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.clk_ready", "u_ring.report_toggle", "u_ring.start_request", "u_ring.report_ack"]
reason = "single-bit levels and toggles, each through its own scx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.report_clk"]
reason = "idle and BIST status, held in clk until the synchronized report toggle takes them into ring_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"
