Run 51: the timing ECO routed on run 50's top, with hold views of the lane
=========================================================================

Run 50 (:doc:`make_signoff_50`) left the routed top with 5 hold and
removal endpoints, 4 slew pins and one port-skew miss, and no ECO that
could be routed (design review T22). This run adds the ECO's own route
(``flow/eco_route.py``), the port-leaf, slew and lane-edge parts of the
ECO, and lane views whose TT and FF arcs carry each output's shortest
path (T24), and signs off the top of run 50 after that ECO.

How the run was made
--------------------

The stages up to the top's detailed route are run 50's: a worktree of
branch ``eco51`` with run 50's ECO build copied into an empty folder
under ``/var/cache``. ``make LEVEL=scx_top gds views`` at each commit
below redid only what changed:

- ``scripts/stamp.sh`` now names each input relative to the checkout, so
  the copied build serves another worktree. The copied stamps were
  rewritten once to that form (their dates kept). ``flow/place.tcl``
  changed between ``8146e23`` and this branch only in where the placement
  picture is written (``60c039c``), which does not touch the database; the
  copied ``place`` stamp was given its new hash rather than placing again.
  With that, make found synthesis to the detailed route up to date and
  began at the ECO.
- The lane is run 49's (``127dd12``). Its views were written again from
  run 49's final lane database by the abstract stage of ``c9f37fc`` alone
  (``4_abstract_ss``, ``_tt``, ``_ff``, 10:37 to 10:40); the lane's other
  stages were not run. The top's floorplan stage then ran again (it reads
  the lane's Liberty) and wrote a database of the same content, so the
  stages after it stayed up to date.
- Thread counts: the top at 7, the ECO's scratch route at 7.

Run 51a, first full ECO (``88b70a6``, run 49's lane views)
----------------------------------------------------------

- Guard step: 21 Vt swaps to SLVT, as in run 50 (its ``5_2_eco_vt.odb``
  is byte for byte run 50's ECO one).
- Port skew: 529 port registers on 65 leaf nets; three egress leaves of 9,
  6 and 8 registers 34.9, 26.0 and 29.5 ps ahead of the mean of the late
  arrivals at SS got a delay buffer each.
- Slew: ``repair_design`` put 2 buffers in 4 nets; one repeater halfway
  along each of the two nets still over.
- Hold (shift mode, 3 ps margin): 10 buffers in three rounds.
- 17 new cells, 30 changed nets. The scratch route released the 50 kept
  nets whose M1 or M2 wires cross a new cell and routed 80 nets: 55
  violations after the first pass, 0 after the third (10:03 to 10:15).
- ``signoff run -j 6 --only slack,electrical,clocks`` (no sign-off):
  ``clocks`` port skew passes (the pending row then fails the check, since
  nothing fails under it); setup +17.7 ps; one hold endpoint at
  -0.002 ps at FF (``u_egress.skid0[179]`` into ``u_egress.out_beat[179]``,
  a register behind a port-leaf buffer); 2 pins over slew, 339 ps at
  ``wire19894/A`` and 330 ps at the halfway repeater's input.

Two earlier forms of the scratch route were stopped and changed before
this: routed in the session that made the special wires, the router ended
with 2 shorts on M2 through 64 passes (kept nets over new cells) and then
stopped on "double free or corruption" (signal 6).

Run 51b (``c9f37fc``, hold views of the lane)
---------------------------------------------

- Lane views: 164 delay tables moved at TT and at FF (``row_credit`` by
  -164.2 ps at FF and -200.3 ps at TT).
- Guard step, 12:10 to 12:13: 21 swaps, as before.
- Edit step, 12:13 to 12:15: the same three port-leaf buffers; 2
  ``repair_design`` buffers; 4 slew repeaters (3 pieces on the 432 ps net,
  2 on the nets into ``wire19887/A`` and ``wire19894/A``); 14 endpoints
  under the margins before the ECO, among them lane 0's and lane 3's
  ``row_credit`` into the row bus, which the new FF view times at their
  shortest path; 21 hold buffers in four rounds; 30 new cells, 51 changed
  nets.
- Scratch route, 12:15 to 12:33: 82 kept nets released, 133 nets routed;
  103 violations after the first pass, 0 after the fourth; 13 min 38 s in
  the router, 7.6 GB at its peak.
- Final stage, GDS and views, 12:33 to 12:44. ``make handoff``: HANDOFF
  PASS.
- Sign-off: ``signoff run -j 11 signoff/scx_top.toml --record`` from
  12:58, beside ``scripts/signoff_all.sh --part top --skip-signoff
  --jobs 3`` (the own checks) and a CI run at 3 threads.

Sign-off of run 51b
-------------------

``signoff run -j 11 signoff/scx_top.toml --record`` on the final database
of ``c9f37fc`` (run 49's lane views rewritten as hold views), 12:58 to
about 14:55, with the pending rows for the top's ``slack``, ``electrical``
and ``clocks`` taken out. It ended after the work was first landed; its
verdict:

.. code-block:: text

    SIGNOFF FAIL scx_top (not signed off): 24 passed; failed: routing, drc, lvs,
    slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  lvs          6 of 7 items passed, 1827 s
          fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS:
               on M2 at 621.294 27.657 um, on M2 at 621.294 55.575 um and 8 more
    FAIL  electrical   10 of 19 items passed, 3445 s
          fail slew/func/SS: 4 pins over; worst eco_slew_025705/A 0.347 ns (at most 0.32),
               wire19877/A 0.333 ns (at most 0.32)
    FAIL  slack        57 of 60 items passed, 3449 s
          fail hold/func/FF: -0.005558 ns, gen_lane[4].u_lane/tok_data[39] to
               gen_port[4].u_lane_port.gen_fifo[0].word[39]$_DFF_P_/D; 11 of 20343 endpoints miss,
               by 0.02375 ns in all
    FAIL  drc          2 of 7 items passed, 4983 s
          fail gds/wires: the same 10 pieces
          fail rule/M2.S.6: 203; rule/M3.S.6: 1515; rule/V1.M2.EN.2: 35154;
               rule/V1.S.3: 9 (the deck on 290 of the die's 1449 windows)
    FAIL  routing      5 of 18 items passed, 6996 s
          fail rules/Min_Area/M2: 25592, Min_Area/M3: 1747, Min_Area/M4: 1163,
               Min_Area/M5: 192, Corner_Spacing/M2 to M6: 229, 1912, 515, 7, 1,
               and a few end-of-line and spacing markers on M3
    PASS  clocks       24 of 24 items passed (port skew among them), 5200 s
    PASS  ir, sdc, constrained, exceptions, power, corners, parasitics, levels, goals,
          equiv, rtl, structure, gatesim, bench, coverage, mutants, crossings, grid,
          placement, macros, size, design, lock

Cell area 7,398 um2, wire 585,370 um, 337.3 mW; setup +17.7 ps, hold
-5.6 ps. It rewrote ``runs/signoff.csv`` in the run's worktree; that file
is not committed from this run.

- ``drc`` and ``routing``: run 50's route passed both. The markers lie all
  over the die, on kept nets, and are of the kinds that wire ends without
  their extensions make (minimum area, via enclosure, corner spacing): the
  same re-encoding of every wire as below, which the final DEF writes with
  ends of no extension. Not isolated by a run; the mend of ``169fba4``
  covers it if that is the cause.
- ``lvs``: the missing pieces lie on nets that the ECO did not route. Their
  wires in ``5_2_eco_vt.odb`` are encoded otherwise than in
  ``5_route.odb`` (read for five of them), and the final DEF writes them
  as chains of vias that end in a 3 nm piece without extension. The guard
  step extracts the route before it writes its database (design review
  T26). ``169fba4`` applies the swaps to ``5_route.odb`` instead; checked in
  pieces on this build (the same 21 swaps, 0 masters differing from the
  guard's database, 0 wires differing from the route's), not signed off.
- ``slack``: setup passes at every corner. The hold misses are lane
  outputs into the lane ports' FIFOs at FF, whose FF arcs moved about 9 ps
  to their shortest path in the new views; the ECO held paths that start
  in a lane to 10 ps and still left them, and the difference between its
  reading and sign-off's was not looked into.
- ``electrical``: the 166 um net on M2 got two repeaters; the first one's
  input still reads 347 ps.

Own checks of the top's part
----------------------------

``scripts/signoff_all.sh --part top --skip-signoff --jobs 3`` beside the
sign-off: scan shift through the 21 chains (717 s, pass), BIST through the
ring on the final netlists (314 s, BIST NETLIST PASS), floorplan 13 of 13,
SLVT 7.9% of 51,193 cells, clock report: pass. ``ir_top`` failed at once:
it reads the sign-off's power run, which had not ended (not run again).
Flat timing (997 s, FLAT TIMING FAIL):

.. code-block:: text

    mode     corner   setup_ps    hold_ps    cross_setup     cross_hold    slews
    func     ss        17.7       18.5           53.0           51.5        4
    func     ff       156.0       -1.9          337.4           -1.9        4
    shift    ss       725.3       27.4         1122.6           73.2        4
    shift    ff       869.4        6.7         1629.2           23.0        4
    capture  ss       725.3       18.5         1122.6           51.5        4
    capture  ff       869.4       -1.9         1629.2           -1.9        4

The worst hold is lane 4's ``u_token_tx.tok_data[25]`` into lane port 4's
FIFO (``word[25]``) at FF; run 50's -7.2 ps (lane 0's ``row_credit``) is
gone, as is ``scan_in[19]``'s -13.0 ps.

The ECO route's wire copy
-------------------------

``ECO_ROUTE_SELFTEST=100000`` on run 50's ``5_route.odb``: all 50,997
nets copied with equal shapes and equal encodings, and the comparison found
two different nets and a copy without its RECT patch unequal.

CI
--

``.ci/run`` with an empty HOME at 3 threads on a clean checkout of
``c9f37fc``, beside the sign-off: 14 passed, 0 failed (13:02 to about
13:58). ``169fba4`` and the record commit after it change the Makefile
only in the ECO's rules; ``make -n ci-place`` and ``make -n LEVEL=scx_top
eco`` parse it.
