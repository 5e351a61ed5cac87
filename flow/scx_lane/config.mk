# Lane synthesis settings

export DESIGN_NAME = scx_lane
export DESIGN_NICKNAME = scx_lane
export PLATFORM = asap7

VERILOG_FILES ?= $(abspath $(wildcard $(shell jq -r '.files[]' designs/scx_lane.json)))
export VERILOG_FILES

# Synthesize against SS so that ABC sizes for the corner that sets the clock
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map gives ripple FAx1 chains, too slow at 1 GHz in SS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the synchronizer wrappers as modules so the scan swap can find them
export SYNTH_KEEP_MODULES = scx_sync scx_reset_sync

# SRAM views, run-time copies of the platform's
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64
export MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(abspath build/scx_lane/macros/$(m).lef))
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(abspath build/scx_lane/macros/$(m).lib))
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Floorplan
export CORE_HEIGHT = 92.88
export CORE_UTILIZATION = 54
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.2
# Each facing pair of regfiles brings about 430 M4 pins to its channel, with
# a tie cell for every write-mask bit. At 10 um the router found no path
# into the pins of one pair (DRT-0255).
export MACRO_CHANNEL = 16

# Placement
export PLACE_DENSITY = 0.70

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Hold margins. The SRAM data inputs missed hold by 2.5 ps once extracted,
# with the clocks' 10 ps of hold uncertainty and 5 ps of margin at global
# route, so their clock pins get 15 ps more for the repairs. The test modes
# are repaired with the global route's margin.
export MACRO_HOLD_UNCERTAINTY = 25
export TEST_HOLD_MARGIN = 5

# Repair once more after the global route stage's last legalization (see
# flow/global_route.tcl). In run 57 the ring_clk hold repair's 135 buffers
# were legalized after the last repair, the stage ended at +2.2 ps of hold
# and -13.8 ps of setup, and the extracted route missed hold at FF by
# 0.469 ps on one scan hop (design review T36). A second round, hold only,
# runs when the first leaves less than half the margin.
export GRT_FINAL_ROUNDS = 2
