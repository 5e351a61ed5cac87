# Brucite-SCX

Brucite-SCX is the shuffle-and-compress exchange sender of a query-offload
SmartNIC. It takes 32-byte rows at 1.0 GHz on a 256-bit AXI4-Stream, sends
each row to one of 24 destinations by a CRC-32C hash of a 64-bit key,
compresses each destination's rows in one of six lanes, and merges the
lanes' framed blocks onto a 256-bit AXI4-Stream to the transport. It is built
in ASAP7 as two hardened levels: the lane `scx_lane` (one 256x128 and five
128x64 SRAM macros) placed six times, and the top `scx_top`.

![Routed top: six lanes in two mirrored rows about the spine, M2 to M7](runs/scx_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings are in [doc/design_review.rst](doc/design_review.rst).
Integration notes are in [doc/integration.rst](doc/integration.rst), and
the notes for release 1.0, not yet made, in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

The design is not signed off. Both levels are built from RTL to GDS at full
size with six lanes, scan stitched and clock trees built.

The lane is signed off: rebuilt at `09205c6` with hold and removal
repaired in every mode before routing (run 39), its whole sign-off reads
SIGNOFF PASS, and again with `--release` (29 checks pass; setup +25.5 ps at SS, hold +4.0 ps at FF,
removal +13.1 ps in the test modes), and its own checks pass (four-state,
scan shift, IR 0.406% VDD and 0.388% VSS against its 0.63% share,
floorplan, SLVT share, clock report). It was built in the main build, not
from a clean checkout.

The top was routed again in run 45 (the flow of `a7270f6`, built from
synthesis at 7 threads in a build folder of its own, on the lane's
global-route views of run 39): the lane ports, the merge and the egress
are fenced into the east zone for global placement, which took the spine's
worst cut from 1,040 nets to 594 and ended the detours of runs 40 and 41,
and each lane column's scan ports stand in the channel west of the column.
The detailed route ended with 0 violations after 2 h 18 min (612,902 um of
wire, 47,215 cells). The final stage's own report on extracted wires reads
-36.7 ps of setup at SS (three endpoints, lane 0's `tok_valid` into lane
port 0's FIFO count, 430 um away across the spine) and -20.3 ps of hold at
FF. BIST through the ring passes on its final netlist with the routed
lane's netlist in all six lane places. The scan shift passes on 20 of its
21 chains; the ring chain (20) reads unknown at `scan_out[20]`, and the
sign-off's `structure` check fails on the same net: the stitch left the
name `scan_out[20]` on the net of the chain's driver, which a netlist
reader takes for the port's bit (fixed in the flow at `56d490e`, not
rebuilt). Its sign-off was run by groups beside each other for lack of
time (see [runs/top_east_fence.rst](runs/top_east_fence.rst)): `equiv` now
passes but for its stale pending row, and the rest is in the record. The
hold buffers at the tree came down from 13,048 (run 40) to 4,022, and the
top's registers tick at 582.0 ps mean at SS against the lanes' flops at
about 575 to 590 ps, so the tree is still that deep: the lanes' trunk takes
about 280 ps and the lane's own tree 304 ps. The top is not
signed off. Its last whole sign-off stays run 33 (`80f57f6`): SIGNOFF
OPEN, 23 checks pass.

`make signoff` now builds the top on the lane's views from its global
route, beside the lane's detailed route, and gathers the hand-off views
(`make handoff`). It has not yet been run in one piece from a clean
checkout; `make signoff` of `767b8bd` (run 31) and of `264498c` (run 34)
rebuilt the lane exactly, and neither reached the end of the own checks.

A timing ECO stage on the routed database (`flow/eco.tcl`, runs 35, 36
and 46) is kept out of both levels' chains (`ECO_scx_lane` and
`ECO_scx_top` are 0), since its route has not ended clean: even 24 rerouted
nets on run 46 made the router sweep the whole top again (381 violations
at 70% of its first pass after 19 minutes), see
[runs/top_hold_closure.rst](runs/top_hold_closure.rst). The lane of run 39
needs none.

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
| Sustained row payload (bench `workload`) | at least 200 Gb/s | 208.6 Gb/s | e35d565, runs/bench_six_lanes.rst; again in the lane's sign-off at 9e13afc |
| Mixed literal and match rows (bench `mixed`) | at least 200 Gb/s | 250.8 Gb/s | e35d565, runs/bench_six_lanes.rst |
| Cells, six lanes and the top | about 192,000 | 204,135 logic cells over both levels (sign-off of run 28); 222,500 at synthesis with buffers (lane 32,026, top 30,363, runs/signoff.csv); placed and routed 285,600 with buffers (lane 39,307 in run 39, top 49,773 with 14,060 hold buffers in run 33) | 9e13afc, 9601748, 80f57f6 and 09205c6, runs 25, 28, 33 and 39, runs/lane_signoff.rst, runs/top_route.rst, runs/top_second_pass.rst, runs/lane_test_mode_hold.rst |
| Lane setup and hold, routed and extracted, sign-off | 0 ps at SS and FF | setup +25.5 ps at SS, hold +4.0 ps at FF, removal +13.1 ps in the test modes, every mode and corner: pass (run 34 at 264498c: hold -2.5 ps, removal -50.8 ps) | 09205c6, run 39, runs/lane_test_mode_hold.rst |
| Lane clock tree (sign-off `clocks`) | port registers near their mean arrival | 265.4 ps mean arrival at SS, port skew 22.4 ps against 50 ps, clock slew 37.0 ps at TT: pass | 09205c6, run 39, runs/lane_test_mode_hold.rst |
| Lane DRC, LVS, routing | clean | pass: DRC 0 violations (258 rules), LVS, routing; one router marker left (M5 spacing of the clock port nets), which sign-off holds to the LEF spacing | 09205c6, run 39, runs/lane_test_mode_hold.rst |
| Top setup and hold, placed with the lanes' routed views | within 5% of 1.0 ns | -14.7 ps setup (ideal clocks) | 9601748, run 27, runs/top_route.rst |
| Top after its clock tree and at global route | 0 ps | run 45 (east fence, scan ports by column): placement +7.9 ps; clock tree -35.7 ps setup, -18.6 ps hold after legalization; global route 0.0 ps setup and -4.8 ps hold at FF after repair, no overflow, 688,749 um of wire. Run 41 before the fence: global route -1,352 ps before repair, nets detoured out of a full spine. Hold buffers at the tree 13,048 (run 40), 5,321 (run 42), 4,022 (run 45) | 6dc43a7 and a7270f6, run 45, runs/top_east_fence.rst; 1fe7115, run 41, and 7c38f29, run 42, runs/top_spine_density.rst |
| Top setup and hold, routed and extracted, sign-off `slack` | 0 ps at SS and FF | run 45 (timing group alone): setup passes in every mode and corner (+16.7 ps); hold -20.3 ps at SS, -9.1 ps at FF (20 to 29 `ring_clk` scan neighbours), removal -10.6 ps in the test modes: open. Run 33: setup -41.7 ps, hold -8.4 ps | 6dc43a7 and a7270f6, run 45, runs/top_east_fence.rst; 80f57f6, run 33, runs/top_second_pass.rst |
| Top DRC, LVS, routing | clean | run 45: 0 router violations after 7 passes (2 h 18 min at 7 threads); sign-off `lvs` (7 of 7) and `routing` (6 of 6) pass; `drc` was cut unfinished by the stop. Run 33: pass | 6dc43a7 and a7270f6, run 45, runs/top_east_fence.rst; 80f57f6, run 33, runs/top_second_pass.rst |
| Top clock tree | port registers near their mean arrival | run 45, flow's clock report: clk registers 523.5 / 582.0 / 670.3 ps at SS (146.8 ps skew), port registers 566.6 ps mean (77.1 ps skew), `ring_clk` 329.8 to 493.0 ps; sign-off `clocks`: port skew 52.4 ps against 50 ps (18 of 533 port registers), the lane-port clock slew passes: open. Run 33: port skew 35.5 ps against 50 ps, clock slew 90 ps against 60 ps at 5 lane-port flops: open | 6dc43a7 and a7270f6, run 45, runs/top_east_fence.rst; 80f57f6, runs 32 and 33, runs/top_second_pass.rst |
| Lane utilization at start | 54% | 52.9% at global placement (59.4% once routed) | 9e13afc, floorplan check and run 25, runs/lane_signoff.rst |
| Lane outline | about 1.6:1 | 1.70:1 (161.1 x 95.04 um) | 38ce113, runs/lane_outline.rst |
| Top outline | about 3:1 | 2.81:1, derived in the specification | 80f57f6, floorplan check (13 of 13 pass), runs/top_second_pass.rst |
| Top channels | at most 12 um | 10.03 um | 80f57f6, floorplan check, runs/top_second_pass.rst |
| SLVT share | at most 25% | lane 3.4% routed, top 8.5% routed | lane 09205c6, run 39, runs/lane_test_mode_hold.rst; top 80f57f6, run 33, `scripts/check_vt.tcl`, runs/top_second_pass.rst |
| Static IR drop at 1.25 x peak, lane | 0.63% | 0.406% VDD, 0.388% VSS at 1.25 times each cell's workload power, pass; sign-off `ir` 0.485% VDD and 0.488% VSS at 1.0 times against 0.5% | 09205c6, run 39 (own checks of `--part lane`), runs/lane_test_mode_hold.rst; the map's correction in runs/lane_ir_compare.rst |
| Static IR drop at 1.25 x peak, top | 2.38% | 2.277% VDD, 1.750% VSS at 1.25 times each cell's workload power, extracted; an upper bound, since the map then counted each of the top's own cells twice (runs/lane_ir_compare.rst) | 80f57f6, own checks of run 33, runs/top_second_pass.rst |
| Flat timing, top with six lanes, extracted | no negative slack | setup -37.2 ps (SS, a lane port's beat-gate enable), -2.7 ps across a lane edge; hold -16.8 ps (FF, a row input), -9.0 ps across a lane edge; -27.7 ps of reset removal in the test modes; 3 pins over slew: open | 80f57f6, own checks after run 33 on its final databases and run 25's lane, runs/top_second_pass.rst |
| Scan chains, final netlists | every chain shifts | lane 4 chains pass; top run 45: 20 of 21 chains pass, the ring chain (20) reads unknown at `scan_out[20]` from a net name that the stitch left (the same database with that net renamed passes on all 21 chains; the stitch renames it since 56d490e): open | lane 09205c6, run 39, runs/lane_test_mode_hold.rst; top run 45, runs/top_east_fence.rst |
| Memory BIST on the final netlist | passes | lane sign-off `gatesim`: `bist` and `bist_fault` pass; `scripts/bist_netlist.sh` on run 45's final top netlist with run 39's final lane netlist in all six lane places: every lane passes, the planted fault is reported by lane 5, which holds it | 09205c6, run 39; top run 45 (a7270f6's flow), runs/top_east_fence.rst |
| Coverage | 90% of lines and branches | lane 98.5% and 98.2%, top 98.9% and 98.7%; in CI | lane 09205c6, run 39; top 80f57f6, run 33, and 5c702ac (98.92%, 98.72%, bench run of the RTL change); runs/lane_test_mode_hold.rst, runs/top_second_pass.rst |
| Mutants | 85% of 30, 70% of 20 control | lane 27 of 30, 17 of 20; top 30 of 30, 19 of 20 at 5c702ac (18 of 20 in run 33); survivors listed with reasons | lane 09205c6, run 39; top 80f57f6, run 33, and 5c702ac; doc/verification.rst |
| Four-state run | no unknown control output after reset | passes, 13,018 clk edges, in CI at eb51392, 076301f and 908ba3a and in the own checks of run 39 | 05415a4, `scripts/fourstate.sh`; 09205c6, run 39; doc/verification.rst |
| Sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS, 28 checks pass, and 29 with `--release` (main build); top: not signed off. Run 45 by groups: 22 checks pass (LVS, routing and the sign-off's IR among them), `equiv` and `rtl` pass but for stale pending rows, `structure`, `slack`, `clocks` (port skew 52.4 ps against 50 ps) and `electrical` open, `record` fails on run 33's figures in runs/signoff.csv, `drc` cut unfinished (see the record); its last whole run is run 33 at 80f57f6, SIGNOFF OPEN, 23 checks pass | lane 09205c6, run 39, runs/lane_test_mode_hold.rst; top run 45, runs/top_east_fence.rst, and 80f57f6, run 33, runs/top_second_pass.rst |

## Tests

You run every command from the repository root. CI runs `bash .ci/run`,
which installs what is missing, runs the steps below in order, keeps each
step's log in `build/ci/`, and closes with `N passed, N failed`. It took
31 to 43 minutes at 6 and 8 threads on a 15-core 2.0 GHz machine beside
routing and sign-off runs (14 passed at c3a0276, 33d710b, eb51392, 076301f
and 908ba3a, and at a7270f6 in 38 minutes of steps at 8 threads beside the
top's detailed route); set `THREADS` to use another count.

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
| `make signoff` | both levels from a clean checkout to GDS and their views: the lane to its global route and the views of it (`make early-views-lane`), then the lane's detailed route and sign-off (`scripts/signoff_all.sh --part lane`, 8 threads) beside the top's build on those views (7 threads), then the top's GDS and views, `make handoff`, and the top's sign-off and the checks across both levels (`--part top`), whose last line counts both parts (hours) |
| `make handoff` | copies both levels' views and mode constraints into `build/handoff/LEVEL/` with a listing of each file's size, SHA-256 and reader; fails on a missing or empty file (`HANDOFF_BUILD` names another build root) |
| `make gds-lane views-lane`, `make gds-top views-top` | one level to GDS and its LEF and Liberty views (each corner in a session of its own); the top is built on the lane's global-route views, and its GDS and views need the routed lane's |
| `bash scripts/bist_netlist.sh` | the top bench's BIST runs through the ring on the top's final netlist with every lane from the lane's final netlist |
| `make LEVEL=scx_lane eco`, then `make gds-lane views-lane ECO=1` | the timing ECO on the routed lane (hold and removal buffers, then an incremental route), and the final stage from its database; not yet part of `make signoff` |
| `make place` | both levels from synthesis to placement, in `build/` |
| `make place-lane`, `make place-top` | one level |
| `python3 model/gen_cases.py` | writes the bench's cases in `tests/cases/` |
| `bash scripts/scan_shift.sh` | scan shift simulation through every chain of a stitched database |
| `bash scripts/flat_timing.sh` | flat timing of the top with its six lanes, every mode, SS and FF |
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
