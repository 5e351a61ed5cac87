# Brucite-SCX

Brucite-SCX is the shuffle-and-compress exchange sender of a query-offload
SmartNIC. It takes 32-byte rows at 1.0 GHz on a 256-bit AXI4-Stream, sends
each row to one of 24 destinations by a CRC-32C hash of a 64-bit key,
compresses each destination's rows in one of six lanes, and merges the
lanes' framed blocks onto a 256-bit AXI4-Stream to the transport. It is built
in ASAP7 as two hardened levels: the lane `scx_lane` (one 256x128 and five
128x64 SRAM macros) placed six times, and the top `scx_top`.

![Routed top of run 58 (make signoff from a clean checkout of 4d4cf0e): six lanes in two mirrored rows about the spine, M2 to M7](runs/scx_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings are in [doc/design_review.rst](doc/design_review.rst).
Integration notes are in [doc/integration.rst](doc/integration.rst), and
the notes for release 1.0, not yet made, in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

The design is not signed off, and release 1.0 is not made: no `make
signoff` of the current design has run to its end at the top.

The RTL changed after its freeze for five faults (design review T33 to
T35, T39 and T41): the lane's staging port serves the scheduler's reads
first while 32 or more words are staged and a row write first while fewer
are, a row that finds the row buffer empty takes its first write from the
edge register, the token link spends a returning credit in the cycle it
arrives, the encoder reserves 3 token-queue words for each issued word
(a word's two chunks add at most 3), the lane's ring node refuses a BIST
start from the moment `rst_n` asserts, and the registers that another
clock domain samples enter reset on one edge. The top's timing ECO fits a
hold buffer to an endpoint whose setup slack is below its guard (T37), the
top's test-mode constraints bound `rst_n` against `ring_clk` (T38), the
ECO's route holds the kept nets beside the nets it routes as fixed wires,
whose corner spacing the router sees (T42), and the ECO's slew repeaters
run before `repair_design` (T43).

- Run 64 (record [runs/make_signoff_64.rst](runs/make_signoff_64.rst)):
  `make signoff` from a clean clone of `2142023`, which holds the ECO
  route's mend of design review T42. The lane signs off as in run 62
  (SIGNOFF PASS, 29 checks; setup +17.3 ps at SS, hold +5.4 ps at FF;
  own checks pass). The run was stopped by hand during the top's detailed
  route, once a trial had shown that its top would fail sign-off's
  `electrical` (T43).
- The trials on run 62's database (same inputs as run 64 up to the ECO's
  route; record in run 64's): the ECO route of `2142023` converged in two
  rounds (3 and then 0 new markers between two nets) in 63 minutes, where
  run 62's took eight rounds and failed. The top built from it, signed
  off with `signoff run` from a checkout of `2142023`: `routing`, `lvs`,
  `slack` (60 of 60), `clocks`, `ir`, `equiv`, `gatesim`, `mutants` and
  the rest that finished pass; `electrical` fails on lane 4's
  `scan_in[2]` (200 ps against 150 ps), where the ECO's `repair_design`
  had put a BUFx2 on a 130 um net. `1c130a3` runs the ECO's slew
  repeaters first, on the extracted wires (T43). The top built with
  `1c130a3`'s ECO on the same route passes `electrical` 19 of 19, `slack`
  60 of 60 (setup +19.1 ps at SS, hold +6.0 ps at FF) and `routing`; the
  other checks were not run on it. Its figures are the top's rows of
  `runs/signoff.csv`, in place of run 58's.
- CI: 17 of 17 steps at `1c130a3` in 45 minutes at 4 threads with an
  empty HOME, beside the trials of run 64's record.

The dispatch and lane rates are in the table below; what stays open is
listed after the ECO paragraphs.

The timing ECO on the routed top (`flow/eco.tcl`, `flow/eco_route.py`,
settings in `flow/scx_top/eco.mk`) is in the chain whole (`ECO = 1`): Vt
swaps for setup that keep every wire, a delay buffer on each port leaf far
ahead of the port registers' mean, slew repeaters, and hold buffers, with a
lane-edge margin, mended in the shift mode and then once more with
`test_mode` and `scan_en` at 0, where OpenSTA times the functional hold
checks that the test modes hide (design review T27). An endpoint with less
than `ECO_SETUP_GUARD` (30 ps) of setup slack gets a hold buffer of its own,
fitted to that slack: the slowest of the buffer's Vt twins that leaves
`ECO_SETUP_KEEP` (5 ps) of it at SS stays, and where none does, the
endpoint is left and reported (T37).
Its changed nets are routed in a scratch copy in which no kept net can
move (design review T22): the kept nets within 1 um of the guides of the
nets to route keep their wires as FIXED wires, which the router checks in
full, and the rest become special wires, against which it does not count
corner spacing (T28, T42). Kept nets whose M1 or M2 wires cross a new cell
are routed again with the changed nets, and each later round routes again,
from the round before, the nets on both sides of each marker between two
nets that the router's checker finds in the result and not in the ECO's
input. The lane's TT and FF views carry each output's shortest
clock-to-output path, which the top times hold with (T24); the SS view
keeps the longest.

The lane's timing ECO (`flow/scx_lane/eco.mk`) is no longer needed and is
left out of the chain (`ECO_scx_lane := 0` in the Makefile); it ran at
`3b73068` on run 57's lane (`make LEVEL=scx_lane ECO=1 final`), where its
route did not converge (T36).

[signoff/pending](signoff/pending) is empty. What stays open: one `make
signoff` of one commit that gives SIGNOFF PASS at both levels, with the
top's own checks, `--release` run and `make handoff` (run 64 was stopped
before the top's sign-off; the top's trials on run 62's route, with
`2142023`'s ECO and then `1c130a3`'s, are not such a run); a routed top
with a fitted hold buffer (T37's mend was run on run 58's top by the ECO's
edit step; the tops of runs 60 and 62 and the trials needed none); the
five-hour goal for `make signoff` (run 58: 5 h 06 min; run 64's lane took
93 minutes and its top reached its detailed route 2 hours in; the ECO's
route now takes about an hour in two rounds, where run 62's took 2 h 24
min in eight); the deeper form of design review T27 (the ECO's functional
hold pass on the functional constraints themselves); and the redesign of
the top's clock tree that design review T2 leaves open.

The RTL is frozen as of commit `c5064fc`; a later RTL change needs a reason
from a report, a review or a failing test (see the specification's RTL
freeze section).

Figures below name the commit that produced them and the run or record
under `runs/` that holds the report lines. The RTL-check runs are `signoff
run --only lock,design,bench,coverage,mutants` at both levels. The SRAMs have a typical timing
view only, so every figure that touches them is an estimate, and figures
before routing use estimated wires.

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Sustained row payload (bench `workload`) | at least 200 Gb/s | 221.2 Gb/s (0.864 rows a cycle); 208.6 Gb/s before the lane repairs | 3eb5d7b, RTL-check runs, runs/make_signoff_62.rst; e35d565, runs/bench_six_lanes.rst |
| Mixed literal and match rows (bench `mixed`, rows whose chunks 0 and 2 are random bytes and whose chunks 1 and 3 hold two fixed 8-byte values) | at least 200 Gb/s | 251.6 Gb/s (236.7 Gb/s at e1fa26e, before T39's repair) | 3eb5d7b, RTL-check runs, runs/make_signoff_62.rst; e1fa26e, run 57, runs/make_signoff_57.rst |
| Lane rate, four destinations busy (tests `lane_rate_compressible`, `lane_rate_random`, `lane_rate_starts`) | 0.25 rows a cycle; 0.82 token words a cycle | 0.250 rows a cycle at the lowest lane (seeds 1 to 8); lowest lane 0.952 to 0.967 token words a cycle over seeds 1 to 16, and lowest stream 0.945 over `lane_rate_starts` stream seeds 1 to 40 (8 streams each). On the RTL before a890453: 0.798 and 0.817 at `lane_rate_random` seeds 13 and 16, and `lane_rate_starts` fails at stream seeds 28, 31 and 38 (T41) | a890453 and 3eb5d7b, scratch Verilator runs of the bench (not `signoff` runs), doc/verification.rst and runs/make_signoff_62.rst |
| Dispatch rate, compressible rows, reset map (test `dispatch_rate`) | at least 0.97 rows a cycle with 6 lanes | 0.984 rows a cycle in the bench run; 0.980 to 0.985 over seeds 1 to 8 (0.911 to 0.918 at seeds 1 to 4 on the RTL before 0bb95c7); 0.992 and 0.993 at seeds 1 and 2 with 8 lanes (scratch build) | 3eb5d7b, RTL-check runs, runs/make_signoff_62.rst; a890453, scratch runs, doc/verification.rst; 0bb95c7, design review T39 |
| Cells, six lanes and the top | about 192,000 | 212,047 logic cells over both levels (6 x 30,369 lane, run 62, + 29,833 top, run 58; sign-off `size`); at synthesis lane 33,021 and top 32,405; placed and routed lane 40,429 (run 62) and top 55,328 (run 58) with buffers | a890453, run 62, runs/make_signoff_62.rst; 4d4cf0e, run 58, runs/make_signoff_58.rst |
| Lane setup and hold, routed and extracted, sign-off | 0 ps at SS and FF | run 62: setup +17.3 ps at SS, hold +5.4 ps at FF, every mode: pass. Run 61 (before a890453): +16.9 ps and +5.5 ps | a890453, run 62, runs/make_signoff_62.rst; dfb8b82, run 61, runs/make_signoff_60.rst |
| Lane clock tree (sign-off `clocks`) | port registers near their mean arrival | run 62: port skew 24.0 ps against 50 ps, clock slew 31.4 ps, mean register arrival 257.9 ps at SS (sign-off); passes | a890453, run 62, runs/make_signoff_62.rst |
| Lane DRC, LVS, routing | clean | run 62: sign-off `drc`, `lvs` and `routing` pass; the router left one marker to its last pass (T20), which sign-off's deck does not flag | a890453, run 62, runs/make_signoff_62.rst |
| Top setup and hold, placed with the lanes' routed views | within 5% of 1.0 ns | -14.7 ps setup (ideal clocks) | 9601748, run 27, runs/top_route.rst |
| Top after its clock tree and at global route | 0 ps | run 58: 6,277 hold buffers at the tree, setup -34.4 ps and hold +5.8 ps at the tree stage's end; global route end -23.6 ps setup, +10.0 ps hold. Run 56 (50024bb): 6,442 hold buffers, +0.2 ps and +9.7 ps | 4d4cf0e, run 58, runs/make_signoff_58.rst; 50024bb, run 56, runs/make_signoff_56.rst |
| Top setup and hold, routed and extracted, sign-off `slack` | 0 ps at SS and FF | trial on run 62's route with the ECO of 1c130a3 (not a `make signoff`): setup +19.1 ps at SS, hold +6.0 ps at FF, `slack` 60 of 60: pass (the same with 2142023's ECO). Run 58: setup +9.3 ps at SS; hold -8.3 ps at FF on two egress endpoints that the ECO's setup guard left (T37), and setup -2.76 ns in the test modes on `rst_n` (T38): fail | 1c130a3 and 2142023, trials, runs/make_signoff_64.rst; 4d4cf0e, run 58, runs/make_signoff_58.rst |
| Top DRC, LVS, routing | clean | trial on run 62's route with the ECO of 2142023: sign-off `drc` (0 violations), `lvs` and `routing` pass; the ECO route in two rounds, the router's checker finding 3 and then 0 new markers between two nets, where run 62's found 38, 15, 21, 10, 6, 3, 2 and 1 in eight and failed (T42). Run 58: `drc`, `lvs` and `routing` pass | 2142023, trial, runs/make_signoff_64.rst; 4d4cf0e, run 58, runs/make_signoff_58.rst |
| Top clock tree | port registers near their mean arrival, clock slew at most 60 ps | run 58: sign-off `clocks` passes, 24 of 24 items: port skew 34.1 ps against 50 ps, worst clock slew 29.4 ps, mean arrival 635.7 ps at SS (the tree moves every buffer of a leaf over 55 ps to its loads, T32). Run 56: 21 of 24, one clock pin at 74.955 ps | 4d4cf0e, run 58, runs/make_signoff_58.rst; 50024bb, run 56, runs/make_signoff_56.rst |
| Lane utilization at start | 54% | 54.0% at the floorplan, 60.2% once routed (run 62) | a890453, run 62, runs/make_signoff_62.rst, floorplan check and sign-off `placement` |
| Lane outline | about 1.6:1 | 1.70:1 (161.136 x 95.04 um, 15,314 um2 against at most 15,320; the width is the 1.728 um step nearest the synthesized area at 54% utilization, T40). Run 60: 162.864 um wide, 15,479 um2, sign-off `goals` fails | a890453, run 62, runs/make_signoff_62.rst, sign-off `goals`; 55a9b1e, run 60, runs/make_signoff_60.rst; derivation 38ce113, runs/lane_outline.rst |
| Top outline | about 3:1 | 2.81:1 at run 62's floorplan (625.968 x 222.48 um, 139,265 um2 against at most 139,300; the width follows the lane's); run 62's top was not signed off. Run 58 (signed-off outline check): 2.79:1, 620.784 x 222.48 um, 138,112 um2 | a890453, run 62, runs/make_signoff_62.rst (floorplan log); 4d4cf0e, run 58, runs/make_signoff_58.rst, sign-off `goals` |
| Top channels | at most 12 um | 10.03 um | 4d4cf0e, run 58, runs/make_signoff_58.rst, floorplan check |
| SLVT share | at most 25% | lane 4.0% of 40,429 cells (run 62); top 8.3% of 55,328 cells (run 58), routed | a890453, run 62, runs/make_signoff_62.rst; 4d4cf0e, run 58, runs/make_signoff_58.rst; `scripts/check_vt.tcl` |
| Static IR drop at 1.25 x peak, lane | 0.63% | 0.322% VDD, 0.345% VSS (estimate, typical-only SRAM views); sign-off `ir` passes (0.488%) | a890453, run 62, runs/make_signoff_62.rst |
| Static IR drop at 1.25 x peak, top | 2.38%, and the two levels under 3% per rail | run 58: 1.195% VDD, 1.096% VSS (estimate); with the lane 1.517% VDD and 1.519% VSS: pass; sign-off `ir` passes (1.277%) | 4d4cf0e, run 58, runs/make_signoff_58.rst |
| Flat timing, top with six lanes, extracted | no negative slack | run 58: setup +14.6 ps at SS; hold -8.3 ps at FF in the functional and capture modes on the same egress pair (T37), no pin over slew: FLAT TIMING FAIL. Run 56: +12.4 ps and +1.6 ps, pass | 4d4cf0e, run 58, runs/make_signoff_58.rst; 50024bb, run 56, runs/make_signoff_56.rst |
| Scan chains, final netlists | every chain shifts | lane 4 chains (run 62, 322 s) and top 21 chains (run 58, the top with chain models for the lanes) pass | a890453, run 62, runs/make_signoff_62.rst; 4d4cf0e, run 58, runs/make_signoff_58.rst |
| Memory BIST on the final netlist | passes | `scripts/bist_netlist.sh` on the top's final netlist with the lane's final netlist in all six places: BIST NETLIST PASS; sign-off `gatesim` passes at both levels | 4d4cf0e, run 58, runs/make_signoff_58.rst |
| Coverage | 90% of lines and branches | lane 98.5% and 98.0%, top 98.9% and 98.6%; in CI | 3eb5d7b, RTL-check runs, runs/make_signoff_62.rst |
| Mutants | 85% of 30, 70% of 20 control | lane 90% (27 of 30) and 90% of control, top 100% and 95% of control; survivors listed with reasons in doc/verification.rst | 3eb5d7b, RTL-check runs, runs/make_signoff_62.rst |
| Four-state run | no unknown control output after reset | passes, 13,018 clk edges (run 48); passes in the own checks of run 62's lane and in CI at 3eb5d7b | 2f2863e, run 48, runs/make_signoff_48.rst; a890453, run 62, and 3eb5d7b, CI, runs/make_signoff_62.rst; `scripts/fourstate.sh`, doc/verification.rst |
| Sign-off | SIGNOFF PASS at every level | not met: no `make signoff` of one commit has passed at both levels with the current design. Run 64 (2142023, `make signoff`): lane SIGNOFF PASS, 29 checks, `record` among them; stopped by hand in the top's detailed route. The top on run 62's route, trials: with 2142023's ECO, SIGNOFF FAIL, 28 checks pass, `electrical` (T43) and `record` (cell area against run 58's) fail; with 1c130a3's ECO, `electrical` 19 of 19 and `slack` 60 of 60 pass (checks run listed in the record). Run 58: lane SIGNOFF PASS and `--release` passes; top SIGNOFF FAIL (T37, T38) | 2142023, run 64 and trial, 1c130a3, trial, runs/make_signoff_64.rst; 4d4cf0e, run 58, runs/make_signoff_58.rst |

## Tests

You run every command from the repository root. CI runs `bash .ci/run`,
which installs what is missing, runs the steps below in order, keeps each
step's log in `build/ci/`, and closes with `N passed, N failed`. It took
31 to 43 minutes at 6 and 8 threads on a 15-core 2.0 GHz machine beside
routing and sign-off runs (14 passed at c3a0276, 33d710b, eb51392, 076301f
and 908ba3a, and at a7270f6 in 38 minutes of steps at 8 threads beside the
top's detailed route; 14 passed at 115a650 in 31 minutes and at 01f5d9c in 30 minutes, at 6 threads with an empty HOME beside the top's build, and at 6c56350 in 28 minutes at 8 threads; 14 passed with an empty HOME at 60c039c in 32 minutes at 8 threads and at edba171 in 33 minutes at 6 threads beside sign-off runs; 14 passed with an empty HOME at c9f37fc in about 55 minutes at 3 threads beside run 51's sign-off, and the commits after it change the Makefile only in the ECO's rules, whose parse `make -n` checked; 14 passed with an empty HOME at 48dae27 in about 40 minutes and at f9ea0d3 in about 38 minutes, at 3 threads beside runs 52 and 53; 15 passed, with the ECO route check's step, with an empty HOME at 487aef3 in 23 minutes at 3 threads on a faster 15-core machine beside run 55's ECO, and at 213c329 in 17 minutes at 6 threads; 15 passed at 65bb47b in 19 minutes at 6 threads with an empty HOME beside run 56's lane build; 17 passed, with the ring reset bench and its bad case, at e1fa26e in 47 minutes at 4 threads with an empty HOME beside run 57's lane build; 17 passed at 4d4cf0e in 31 minutes, at 63ab0f8 in 32 minutes and at 500cc47 in 32 minutes, at 4 threads with an empty HOME beside run 58; 17 passed at 591cb35 in 35 minutes, at 55a9b1e in 36 minutes and at dfb8b82 in 47 minutes, at 4 threads with an empty HOME beside runs 59 to 61; 17 passed at 3eb5d7b in 42 minutes at 4 threads with an empty HOME beside run 62; 17 passed at 1c130a3 in 45 minutes at 4 threads with an empty HOME beside the trials of run 64); set `THREADS` to use another count.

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
| `bash tests/cases/eco_check_bad/run.sh` | the timing ECO route's comparison of the router checker's reports: it names a planted new marker between two nets and its nets, counts one on one net apart, and fails on an unparsed line and on a missing report |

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
| `make LEVEL=scx_lane eco`, then `make gds-lane views-lane ECO=1` | the timing ECO on the routed lane (hold and removal buffers, then an incremental route), and the final stage from its database; not part of `make signoff` for the lane |
| `make LEVEL=scx_top eco` | the top's timing ECO on its routed database: the Vt-swap step (`5_2_eco_vt.odb`, also `make LEVEL=scx_top eco-vt`), the edits (`5_2_eco_edit.odb`) and the route of the changed nets around the kept wires, those within `ECO_ROUTE_NEAR` (1 um) of the nets' guides held as fixed wires and the rest as special wires (`flow/eco_route.py`, `5_2_eco.odb`), each round judged by the router's checker on the whole result against the ECO's input, with the nets on both sides of a new marker between two nets routed again from that round's result in the next (up to `ECO_ROUTE_ROUNDS`, 10 at the top); part of `make signoff` through `flow/scx_top/eco.mk` (`ECO = 1`), with the final stage started from its database |
| `BUILD_DIR=build/scx_top ECO_ROUTE_SELFTEST=100000 openroad -python flow/eco_route.py` | the ECO route's wire copy, checked on every net of a routed database: shapes and encodings equal, and unequal for two different nets and for a copy without a RECT patch |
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
