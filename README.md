# Brucite-SCX

Brucite-SCX is the shuffle-and-compress exchange sender of a query-offload
SmartNIC. It takes 32-byte rows at 1.0 GHz on a 256-bit AXI4-Stream, sends
each row to one of 24 destinations by a CRC-32C hash of a 64-bit key,
compresses each destination's rows in one of six lanes, and merges the
lanes' framed blocks onto a 256-bit AXI4-Stream to the transport. It is built
in ASAP7 as two hardened levels: the lane `scx_lane` (one 256x128 and five
128x64 SRAM macros) placed six times, and the top `scx_top`.

![Routed top of run 33 (80f57f6): six lanes in two mirrored rows about the spine, M2 to M7](runs/scx_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings are in [doc/design_review.rst](doc/design_review.rst).
Integration notes are in [doc/integration.rst](doc/integration.rst), and
the notes for release 1.0, not yet made, in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

The design is not signed off: the lane is, the top is not. Both levels are
built from RTL to GDS at full size with six lanes, scan stitched and clock
trees built.

Run 48 ran `make signoff` from a clean checkout of `2f2863e` (record:
[runs/make_signoff_48.rst](runs/make_signoff_48.rst)). A Makefile fault
made two makes of the lane route it side by side and cut its SPEF, so the
lane's final stage and the steps after it were run by hand with the fixed
Makefile of `a16d714`; `make signoff` has therefore still not run in one
piece. The chain took about four hours (lane route 1 h 04 min, top route
57 min, the top's sign-off 40 minutes).

- Lane: SIGNOFF PASS, 29 checks pass; setup +29.7 ps at SS and hold
  +1.6 ps at FF in every mode; own checks pass (four-state, scan shift, IR
  0.408% VDD and 0.389% VSS at 1.25 times peak, floorplan, SLVT 3.4%,
  clock report). Die 15,314 um2 against the 15,320 um2 goal.
- Top: not signed off. 25 checks pass, among them `equiv`, `rtl`,
  `structure` (but for a stale pending row, since removed), `lvs`, `drc`,
  `routing`, `ir`, `clocks` (port skew 43.8 ps against 50 ps) and `goals`
  (die 139,265 um2 against 139,300 um2). Open: `slack` (setup -15.2 ps at
  SS on 3 endpoints, hold -24.4 ps at FF on 167 endpoints, 152 of them lane outputs,
  removal -1.8 ps at FF) and `electrical` (7 pins over slew at SS, worst
  375 ps against 320 ps). About 9 ps of the hold miss comes from the lane
  view the top is built on: the lane's global-route view gives its outputs
  9 ps more delay at FF than the routed lane has; the rest is not yet
  placed (see `scx_top:slack:*` in signoff/pending). Own checks: scan shift through
  all 21 chains, BIST through the ring on the final netlists, IR (1.228%
  VDD, 1.007% VSS; with the lane 1.636% and 1.396% per rail, under 3%),
  floorplan, SLVT 8.6% and clock report pass; flat timing fails (setup
  -51.7 ps, hold -64.9 ps at SS on a scan input and -54.0 ps at FF across a
  lane edge).

Since run 48 (record: [runs/make_signoff_49.rst](runs/make_signoff_49.rst),
run 49), the top is built on the routed lane's views rather than its
global-route views (`1da3437`); the top's global route repairs slew, setup
and hold again after its legalization (`127dd12`); the scan chains are
reordered by clock leaf only inside 60 um windows (`bf99c22`); and the
long-wire repeater limit is 180 um (`71fd641`). Judged at the top's global
route on the lane's global-route views, the stage now ends at +1.8 ps of
setup and +10.1 ps of hold with no pin over its slew limit, where run 48's
ended at -39.7 ps, -21.2 ps and 7 pins. None of these has yet been through
the top's detailed route and sign-off, so the top's figures below are still
run 48's. Flat timing now counts the port budgets from the top's own
reference registers (`1da3437`, design review T19), not yet run on final
databases.

Run 49 ran `make signoff` from a clean checkout of `127dd12`. Its lane part
passed: SIGNOFF PASS scx_lane (29 checks, setup +29.7 ps, hold +1.6 ps, the
same figures as run 48) and SIGNOFF ALL PASS in the own checks. Its lane
route took 2 h 07 min on this machine where run 48's took 1 h 04 min, so
the serial chain could not end within the session, and its top was stopped
at the floorplan; the top was then built from `fcbcfaa` in a development
build on that run's routed lane views: its global route stopped in the
second final round's setup repair with `GRT-0229` (an edge usage of 65535
in the incremental route), so at `fcbcfaa` the top does not build past
its global route on the routed lane's views (run record, design review
T18). With setup repaired in the first final round only (`fd6b463`), the
stage ends at -30.2 ps of setup (the `scan_out[19]` path from the chain's
last flop in the east to its port in the west), +10.0 ps of hold and five
pins over slew; not routed.

A timing ECO stage on the routed database (`flow/eco.tcl`, runs 35, 36
and 46) is kept out of both levels' chains (`ECO_scx_lane` and
`ECO_scx_top` are 0), since its route has not ended clean: even 24 rerouted
nets on run 46 made the router sweep the whole top again (381 violations
at 70% of its first pass after 19 minutes), see
[runs/top_hold_closure.rst](runs/top_hold_closure.rst).

Open items stand in [signoff/pending](signoff/pending).

The RTL is frozen as of commit `c5064fc`; a later RTL change needs a reason
from a report, a review or a failing test (see the specification's RTL
freeze section).

Figures below name the commit that produced them and the run or record
under `runs/` that holds the report lines. The SRAMs have a typical timing
view only, so every figure that touches them is an estimate, and figures
before routing use estimated wires.

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Sustained row payload (bench `workload`) | at least 200 Gb/s | 208.6 Gb/s | e35d565, runs/bench_six_lanes.rst; again in both levels' sign-off of 2f2863e, run 48, runs/make_signoff_48.rst |
| Mixed literal and match rows (bench `mixed`) | at least 200 Gb/s | 250.8 Gb/s | e35d565, runs/bench_six_lanes.rst; again in both levels' sign-off of 2f2863e, run 48 |
| Cells, six lanes and the top | about 192,000 | 205,886 logic cells over both levels (6 x 29,376 + 29,630, sign-off); at synthesis lane 32,026 and top 32,138; placed and routed 284,415 with buffers (6 x 39,438 + 47,787, the top with 8,535 hold buffers) | 2f2863e, run 48, runs/make_signoff_48.rst, runs/signoff.csv |
| Lane setup and hold, routed and extracted, sign-off | 0 ps at SS and FF | setup +29.7 ps at SS, hold +1.6 ps at FF, every mode and corner: pass (run 39 at 09205c6: +25.5 ps, +4.0 ps) | 2f2863e, run 48, runs/make_signoff_48.rst |
| Lane clock tree (sign-off `clocks`) | port registers near their mean arrival | registers 286.4 ps mean at SS, port skew 22.6 ps against 50 ps: pass | 2f2863e, run 48, runs/make_signoff_48.rst |
| Lane DRC, LVS, routing | clean | pass: router 0 violations, sign-off `drc`, `lvs`, `routing` | 2f2863e, run 48, runs/make_signoff_48.rst |
| Top setup and hold, placed with the lanes' routed views | within 5% of 1.0 ns | -14.7 ps setup (ideal clocks) | 9601748, run 27, runs/top_route.rst |
| Top after its clock tree and at global route | 0 ps | run 48: placement -9.0 ps setup; clock tree -32.6 ps setup, +7.4 ps hold; global route repair to +3.3 ps setup and +15.0 ps hold, then the stage's last report after legalization and the incremental route's end -39.7 ps setup and -21.2 ps hold: open. Hold buffers 3,140 at the tree (run 45: 4,022; run 40: 13,048). Run 49, global route only, not routed: on the lane's global-route views the stage's end +1.8 ps setup, +10.1 ps hold, no pin over slew (trial f, 71fd641); on run 49's routed lane views -30.2 ps setup (`scan_out[19]`), +10.0 ps hold, 5 pins over slew (fd6b463): open | 2f2863e, run 48, runs/make_signoff_48.rst; run 45, runs/top_east_fence.rst; 71fd641 and fd6b463, run 49, runs/make_signoff_49.rst |
| Top setup and hold, routed and extracted, sign-off `slack` | 0 ps at SS and FF | setup -15.2 ps at SS (3 endpoints, `m_axis_tready` into the egress); hold -24.4 ps at FF, -3.3 ps at TT (167 lane-output endpoints); removal -1.8 ps at FF in the test modes: open. Run 45: hold -20.3 ps; run 33: setup -41.7 ps | 2f2863e, run 48, runs/make_signoff_48.rst |
| Top DRC, LVS, routing | clean | pass: router 0 violations (57 min at 7 threads), sign-off `drc`, `lvs`, `routing` | 2f2863e, run 48, runs/make_signoff_48.rst |
| Top clock tree | port registers near their mean arrival | clk registers 534.2 / 582.9 / 682.8 ps at SS, port registers 568.4 ps mean; sign-off `clocks` passes (port skew 43.8 ps against 50 ps). Hold buffers 3,140 after the tree, 8,535 after the global route (run 33: 14,060) | 2f2863e, run 48, runs/make_signoff_48.rst |
| Lane utilization at start | 54% | 52.9% at global placement (run 25); 59.7% once routed (run 48) | 9e13afc, run 25, runs/lane_signoff.rst; 2f2863e, run 48 |
| Lane outline | about 1.6:1 | 1.70:1 (161.136 x 95.04 um, 15,314 um2 against the 15,320 um2 goal) | 2f2863e, run 48, floorplan check and sign-off `goals`, runs/make_signoff_48.rst; derivation 38ce113, runs/lane_outline.rst |
| Top outline | about 3:1 | 2.81:1 (625.968 x 222.48 um, 139,265 um2 against the 139,300 um2 goal), derived in the specification | 2f2863e, run 48, floorplan check (13 of 13 pass) and sign-off `goals`, runs/make_signoff_48.rst |
| Top channels | at most 12 um | 10.03 um | 2f2863e, run 48, floorplan check, runs/make_signoff_48.rst |
| SLVT share | at most 25% | lane 3.4%, top 8.6%, routed | 2f2863e, run 48, `scripts/check_vt.tcl`, runs/make_signoff_48.rst |
| Static IR drop at 1.25 x peak, lane | 0.63% | 0.408% VDD, 0.389% VSS (estimate, typical-only SRAM views); sign-off `ir` 0.488% at 1.0 times: pass | 2f2863e, run 48, runs/make_signoff_48.rst |
| Static IR drop at 1.25 x peak, top | 2.38%, and the two levels under 3% per rail | 1.228% VDD, 1.007% VSS (estimate); with the lane 1.636% VDD and 1.396% VSS: pass; sign-off `ir` 1.254%: pass | 2f2863e, run 48, runs/make_signoff_48.rst |
| Flat timing, top with six lanes, extracted | no negative slack | setup -51.7 ps at SS (`u_clk_reset_sync.stage2` into `s_axis_tready`); hold -64.9 ps at SS (`scan_in[19]` into a row input's SI), -54.0 ps at FF across a lane edge (lane 4's credit into the row bus); 2 to 3 pins over slew: open | 2f2863e, run 48, runs/make_signoff_48.rst |
| Scan chains, final netlists | every chain shifts | lane 4 chains and top 21 chains pass (the top with chain models for the lanes) | 2f2863e, run 48, runs/make_signoff_48.rst |
| Memory BIST on the final netlist | passes | `scripts/bist_netlist.sh` on the top's final netlist with the lane's final netlist in all six places: every lane passes, and the planted hash-table fault is reported by lane 5 alone, which holds it (BIST NETLIST PASS); lane sign-off `gatesim` passes | 2f2863e, run 48, runs/make_signoff_48.rst |
| Coverage | 90% of lines and branches | lane 98.5% and 98.2%, top 98.9% and 98.7%; in CI | 2f2863e, run 48 (both levels' sign-off `coverage`), runs/make_signoff_48.rst |
| Mutants | 85% of 30, 70% of 20 control | lane 90% and 85% of control, top 100% and 95% of control; survivors listed with reasons | 2f2863e, run 48 (sign-off `mutants`); doc/verification.rst |
| Four-state run | no unknown control output after reset | passes, 13,018 clk edges, in CI and in the own checks | 2f2863e, run 48, runs/make_signoff_48.rst; `scripts/fourstate.sh`, doc/verification.rst |
| Sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS, 29 checks pass (again in run 49 at 127dd12, `record` within 2% of run 48's figures, runs/make_signoff_49.rst); top: SIGNOFF OPEN, 27 checks pass, `slack` and `electrical` open (second sign-off of run 48's databases with `--record`, after the stale pending rows were removed; the first read SIGNOFF FAIL with 25 passing) | 2f2863e, run 48, runs/make_signoff_48.rst |

## Tests

You run every command from the repository root. CI runs `bash .ci/run`,
which installs what is missing, runs the steps below in order, keeps each
step's log in `build/ci/`, and closes with `N passed, N failed`. It took
31 to 43 minutes at 6 and 8 threads on a 15-core 2.0 GHz machine beside
routing and sign-off runs (14 passed at c3a0276, 33d710b, eb51392, 076301f
and 908ba3a, and at a7270f6 in 38 minutes of steps at 8 threads beside the
top's detailed route; 14 passed at 115a650 in 31 minutes and at 01f5d9c in 30 minutes, at 6 threads with an empty HOME beside the top's build, and at 6c56350 in 28 minutes at 8 threads); set `THREADS` to use another count.

| Command | What it checks |
| --- | --- |
| `signoff run signoff/scx_lane.toml --only lock,design,bench,coverage,mutants` | locked limits, design description, bench runs, coverage and mutants of the lane |
| `signoff run signoff/scx_top.toml --only lock,design,bench,coverage,mutants` | the same for the top |
| `make ci-place` | the lane through global placement, with the flow's placement checks |
| `signoff run signoff/scx_lane.toml --early build/scx_lane/3_1_place_gp.odb` | the lane's constraints in every mode, and its taps |
| `make abstract-lane synth-top`, then `signoff run signoff/scx_top.toml --early build/scx_top/1_synth.v` | the top's constraints, with the placed lane's views |
| `openroad -exit -no_init -db build/scx_lane/3_1_place_gp.odb scripts/check_floorplan.tcl` | utilization, aspect, keep-outs, pin sides, macro orientation, routing layers, scan flops and ports |
| `bash tests/cases/floorplan_bad/run.sh` | the floorplan check fails on a deliberately bad floorplan |
| `python3 model/selftest.py`, `python3 model/gen_cases.py --check` | the reference model's self-test, and that the committed cases are the generator's |
| `bash scripts/fourstate.sh` | four-state Icarus run: no control output unknown after reset |
| `openroad -exit -no_init -db build/scx_lane/3_1_place_gp.odb scripts/check_vt.tcl`, `bash tests/cases/vt_bad/run.sh` | SLVT share at most 25%, and the check fails on an SLVT-swapped lane |

The floorplan check takes a floorplan or placed database of either level,
reads `flow/LEVEL/config.mk` (or `FLOORPLAN_SETTINGS`), and shows a miss
listed in `signoff/pending` as `floorplan/LEVEL/ITEM` as open. At the top it
also compares the bump feed points in `signoff/scx_top.toml` with the power
grid; with `FLOORPLAN_SOURCES=FILE` it writes them to `FILE` instead.

## Tools

The project needs the installed tools below and no others:

| Tool | Used for |
| --- | --- |
| `signoff` | the project's sign-off (only `SIGNOFF PASS` is signed off) |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis with Yosys |
| OpenROAD | floorplan, power grid, scan swap, placement and the later stages |
| Yosys, Verilator, Icarus Verilog | synthesis, the testbench, the four-state run |
| KLayout | layout pictures and GDS |
| Python 3 (standard library) | the reference model and case generator |

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: bench and mutants at both levels, the lane through global placement, early sign-off of both levels, the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS and their views: the lane to its GDS and routed views (8 threads), then the lane's sign-off and own checks (`scripts/signoff_all.sh --part lane`, 8 threads) beside the top's build on the routed lane's views (7 threads), then the top's GDS and views, `make handoff`, and the top's sign-off and the checks across both levels (`--part top`), whose last line counts both parts (hours) |
| `make handoff` | copies both levels' views and mode constraints into `build/handoff/LEVEL/` with a listing of each file's size, SHA-256 and reader; fails on a missing or empty file (`HANDOFF_BUILD` names another build root) |
| `make gds-lane views-lane`, `make gds-top views-top` | one level to GDS and its LEF and Liberty views (each corner in a session of its own); the top is built on the routed lane's views, so its floorplan onwards waits for the lane's GDS and views |
| `bash scripts/bist_netlist.sh` | the top bench's BIST runs through the ring on the top's final netlist with every lane from the lane's final netlist |
| `make LEVEL=scx_lane eco`, then `make gds-lane views-lane ECO=1` | the timing ECO on the routed lane (hold and removal buffers, then an incremental route), and the final stage from its database; not yet part of `make signoff` |
| `make place` | both levels from synthesis to placement, in `build/` |
| `make place-lane`, `make place-top` | one level |
| `python3 model/gen_cases.py` | writes the bench's cases in `tests/cases/` |
| `bash scripts/scan_shift.sh` | scan shift simulation through every chain of a stitched database |
| `bash scripts/flat_timing.sh` | flat timing of the top with its six lanes, every mode, SS and FF; port budgets count from the reference registers that the top alone gives (`scripts/flat_reference.tcl`) |
| `openroad -db DB scripts/ir_map.tcl` | static IR drop and map at 1.25 times peak power; `IR_INSTANCE_POWER` takes each cell's power from a sign-off power run |

The hand-off views of a level are in `build/LEVEL/` once `make gds-LEVEL
views-LEVEL` has run: `6_final.gds`, `abstract/LEVEL.lef`,
`abstract/LEVEL_{ss,tt,ff}.lib`, the netlist `6_final.v` (and `6_final_pg.v`
with supplies) and `6_final.spef`. `make handoff` gathers them with the
constraints of each mode (`constraints/LEVEL/{func,shift,capture}.sdc` and
the common files they source) into `build/handoff/LEVEL/`, and
`bash tests/cases/handoff_bad/run.sh` shows it failing on a missing and an
empty view.

A stage is rebuilt when the content of its inputs changes. Each stage writes
a database under `build/LEVEL/`, and the next stage starts from it.
`build/` is not part of the repository.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file (`common/` wrappers, `lane/`, `top/`) |
| `tb/` | testbench and the simulation models of the two SRAM macros |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases and the own checks' bad cases |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review, verification, integration notes and release notes |
| `runs/` | run table, run records, pictures and report excerpts |
