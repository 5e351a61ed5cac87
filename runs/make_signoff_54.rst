Runs 54 and 55: both levels rebuilt from an empty build, the top's edge blockages and the checked ECO route
==========================================================================================================

The machine was new: no build of an earlier session was left, so both
levels were built again from RTL. Run 52 (:doc:`make_signoff_52`) had left
the top with ``drc`` and ``routing`` failing on corner spacings between
nets that the timing ECO routed and kept nets (design review T28) and
``electrical`` open on 4 pins over slew along the die's lower edge (T25).
This record covers:

- run 54: ``make signoff`` begun from an empty build, the lane to its
  sign-off and the top to its timing ECO, where a coding error stopped it;
- the trials that chose the fixes (a development build, and the flow's own
  small example design for the ECO route's check);
- run 55: the top of ``6f40b0d`` (then ``487aef3``) on run 54's lane,
  through the ECO, the final stage, the GDS, the views and the top's
  sign-off.

Every stage ran at the Makefile's thread counts (lane 8, top 7).

Run 54: ``make signoff`` from an empty build
--------------------------------------------

Cloned into ``/work/ms54`` with ``build/`` linked to an empty folder under
``/var/cache``.

- 21:25 to 22:42, ``7922bf8``: ``make gds-lane views-lane``, the first line
  of the ``signoff`` recipe. The lane from synthesis to its global route in
  9 minutes 31 seconds, the detailed route 1 h 04 min (21:34:48 to
  22:39:19), the final stage, GDS and the three views by 22:42:20: 77
  minutes in all. The route ended with one router marker, the M5 spacing
  between ``clk`` and ``ring_clk`` on the lane's lower edge (T20), and the
  final stage read setup +29.7 ps at SS and hold +1.6 ps at FF with 39,438
  cells: run 49's figures to the digit.
- 22:45: the clone was moved to ``d9db4d5`` (below). Each of the lane's
  stage stamps was computed again and compared with the one written by the
  build: all equal, so no lane stage ran again.
- 22:47:34: ``make signoff``. The lane's part, beside the top's build:
  ``SIGNOFF PASS scx_lane: 29 passed`` in 709 s (setup +29.7 ps, hold
  +1.6 ps, ``record`` 19 of 19), and its own checks ``SIGNOFF ALL PASS:
  7 steps`` (four-state, scan shift, IR, floorplan, SLVT 3.4% of 39,438
  cells, clock report).
- The top, 22:47:39 to 23:54:29: synthesis to the global route in 21
  minutes, the global route 4 min 41 s with no incremental end routed again
  (T29), the detailed route 45 minutes with 0 violations. The global
  route's end: setup -0.4 ps, hold +7.8 ps, and 5 pins over slew: four of
  lane port 0's FIFO ``word[22]`` data inputs at 353 ps and ``wire19961/A``
  at 323 ps. They sit on ``net19933``, laid on M2 for 169 um along y 2.3 to
  2.6 um, from a repeater in the channel at x 400.7 um to one at 565.9 um:
  inside lane 2's outline, in a band along its outer edge that the lane's
  view leaves open (its blockages end at 93.983 of its 95.04 um), just above
  the margin that ``d9db4d5`` had blocked. That is T25's fault again, one
  band further in; ``6f40b0d`` blocks the band too.
- 23:08, during the top's clock tree: the clone was moved to ``9a46706``,
  which changes only ``flow/eco_route.py`` and its test, read by no stage
  that had run.
- 23:54 to 00:13, the ECO: 8 cells swapped to SLVT, 31 hold buffers and 40
  new or resized cells, 68 nets to route and 99 kept nets released over the
  new cells. The first round's scratch route reported 0 violations; the
  check of its result found 22 markers between two signal nets that the
  ECO's input lacked (corner spacing, M2 13, M3 8, M4 1), T28's failure,
  and then stopped on a coding error: it looked a marker's net up with its
  name's escapes taken off, where the database holds them
  (``clknet_3_4__leaf_gen_port\[5\]...``). ``487aef3`` mends the lookup.
- 00:13: ``make signoff`` was started again after ``git pull``, which
  brought ``6f40b0d`` in as well; that changed the top's floorplan, so the
  top began again from its floorplan, the same build as run 55. It was
  stopped at 00:14, with the lane's sign-off running again (it ended
  ``SIGNOFF PASS scx_lane: 29 passed`` with the same figures).

So ``make signoff`` did not run in one piece. Its stages as measured here:
the lane 77 minutes to its views, its sign-off and own checks about 17
minutes beside the top's build, the top 67 minutes to its detailed route,
the ECO 55 minutes in run 55 (three rounds, the stop, and the fourth
round by hand), the final stage, GDS, views and hand-off 5 minutes, and
the top's sign-off 34 minutes (run 55, below): about four hours added up.

Trials
------

Development build (``/var/cache/dev54``, from the working tree of
``d9db4d5``): run 54's lane copied at its global route, its global-route
views written (``make LEVEL=scx_lane early-views``) and used as the top's
lane views, the top built from synthesis to its clock tree at 7 threads
(21:46 to 22:04).

- The top's global route stopped at the end of its first incremental
  route with ``GRT-0229`` (usage 65535 against 3,400 at the global-route
  cell (715, 170)), after its first repairs had put 4,265 and 1,507 hold
  buffers in on placement estimates and the legalizer had moved them
  (design review T29).
- The same clock-tree database with the 18 margin blockages deleted
  stopped at the same cell, so the blockages are not the cause.
- With ``flow/global_route_top.tcl``, which routes every net again where an
  incremental end stops so, the stage went on: final round 1 from setup
  -8.9 ps and hold -12.9 ps (194 endpoints calibrated) to +0.1 and +3.8 ps,
  round 2 to +0.1 and +10.1 ps; congestion 33.0% on M2 with no overflow;
  identical with and without the blockages, whose strips no net used on
  those views.

The ECO route's check on the flow's own small example design (the platform's
``gcd``, made in a folder under ``/var/cache`` with its stock settings at 2
threads, nothing of it kept): the wires of every sixth of its routed signal
nets (70 of 431) were destroyed with their guides kept, and
``flow/eco_route.py`` routed them with ``BUILD_DIR`` set to that folder.

- The checker found 5 markers in the input as routed.
- Round 1: the scratch route reported 0 violations; the check found 3
  corner spacings (M2 2, M3 1) between a routed net and a kept one, the
  failure of T28, and released ``_063_``, ``_159_`` and ``net103``.
- Round 2 (73 nets routed): no marker that the input lacked. 22 seconds in
  all.

The checker itself, run on run 54's routed lane (``5_route.odb``, where
the router reported one marker and which sign-off's ``routing`` passes),
took 10 min 38 s at one thread and listed 368 markers, most on one net
(``Lef58EolKeepOut`` 246, ``Metal Spacing`` 62) and 28 corner spacings:
so the route is judged against the ECO's input, marker by marker, and
markers on one net alone are counted and left to sign-off.

Run 55: the top of ``6f40b0d`` on run 54's lane
-----------------------------------------------

Cloned into ``/work/ms55`` at ``6f40b0d`` with ``build/`` linked to a
folder under ``/var/cache`` that held a copy of run 54's lane (stages,
stamps, GDS and views). The top's lines of the ``signoff`` recipe were run
one after the other: ``make route-top`` (which found the lane's views up to
date), ``make final-top``, ``make LEVEL=scx_top gds views``, ``make
handoff``, and ``scripts/signoff_all.sh --part top --jobs 12 --record``,
whose lane part is run 54's, copied.

- 23:13 to 00:17: synthesis to the global route in 19 minutes, beside run
  54's detailed route. 7,109 hold buffers at the tree, 3 and 3 more in the
  capture and shift modes; by endpoint class (``scripts/hold_buffers.tcl``
  on the clock-tree database) scan 3,544, port 943, lane edge 370, other
  2,258, 541 of them reaching more than one class; 32.4% of scan neighbours
  on different clock leaves. The global route: no incremental end routed
  again, setup -0.4 ps and hold +7.8 ps at its end, no pin over its slew,
  capacitance or fanout limit; the 18 strips of ``6f40b0d`` reach 2.137 um
  from the die's edges. The detailed route 45 minutes (42 min 23 s in the
  router), 0 violations.
- 00:17 to 01:13, the ECO, with ``flow/eco_route.py`` of ``487aef3``
  (``git pull`` during the route; the change is in that file alone):

  - guard step: 8 cells to SLVT, 8 endpoints under 30 ps of setup kept from
    hold buffers;
  - edit step: 2 port-leaf delay buffers, 3 slew repeaters on nets read at
    291.6 to 298.5 ps, 41 hold buffers (28 endpoints below the margin in
    the functional pass), 47 new or resized cells and 76 nets to route;
  - route: the checker found 503 markers in the input; round 1 routed 186
    nets (76 and 88 kept nets over the new cells, among others) with 0
    router violations and the check found 32 new markers between two
    signal nets (corner spacing M2 14, M3 17, M4 1) and 4 on one net;
    round 2 (53 more kept nets released, 217 nets) 14 between two nets;
    round 3 (11 more) 5, and the stage stopped, since ``487aef3`` allowed
    three rounds. Each marker left lay between a net routed in the round
    and a kept neighbour.
  - Round 4 was run by hand with the driver's own command and the 67 nets
    that the driver would have released (``ECO_ROUTE_ROUND=4``): 231 nets
    routed, 0 router violations, and the check found no new marker between
    two signal nets (507 markers; the same 4 on one net). ``15dfb5b`` then
    lets the flow run six rounds.
- 01:13 to 01:18: the final stage (``make final-top`` found the ECO up to
  date), GDS, the three views, ``make handoff`` (HANDOFF PASS). The final
  stage's summary: setup +33.1 ps, hold -3.4 ps on 10 ``s_axis_tdata``
  inputs, 51,310 cells, no pin over its slew or capacitance limit. The hold
  figure is the stage's own misreading (design review T30): read with the
  constraints after the extracted parasitics, the same database gives
  setup +28.9 ps at SS and hold +5.4 ps at FF in the functional mode.
- 01:18: sign-off started at ``15dfb5b`` with a pending row for that hold
  miss, stopped at 01:24 once the row was found wrong, and started again
  at ``ab925d1`` (no pending row for the top).

Run 55's sign-off and own checks
--------------------------------

``scripts/signoff_all.sh --part top --jobs 12 --record`` at ``ab925d1``,
01:24 to 02:18, with run 54's lane part copied into the build:

- ``signoff run -j 12 signoff/scx_top.toml --record``, 2,058 s:
  ``SIGNOFF PASS scx_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record``. ``slack`` 60 of 60 (setup +26.6 ps at SS, hold
  +5.4 ps at FF), ``electrical`` 19 of 19, ``clocks`` 24 of 24, ``lvs`` 7
  of 7, ``drc`` 3 of 3 (1,979 s into the run, the longest check),
  ``routing`` 6 of 6, ``ir`` 2 of 2, ``equiv`` 6 of 6, ``rtl`` 7 of 7,
  ``gatesim`` 24 of 24, ``goals`` 2 of 2 (die 139,265 um2). Figures:
  337.32 mW, 584,386 um of wire, 62,069 timed endpoints, 7,405 um2 of cell
  area; ``runs/signoff.csv`` holds them.
- Own checks, ``SIGNOFF ALL PASS: 15 steps`` with the lane's seven:

  - scan shift through all 21 chains of the top's final netlist (the lanes
    as chain models), SCAN SHIFT PASS, 322 s;
  - BIST through the ring on the top's final netlist with the lane's final
    netlist in all six places: every lane passes, and the planted
    hash-table fault is reported by lane 5 alone (BIST NETLIST PASS);
  - flat timing of both netlists, extracted, every mode at SS and FF:
    setup +26.6 ps at SS and hold +1.6 ps at FF (functional and capture),
    +5.4 ps in the shift mode, no pin over slew (FLAT TIMING PASS);
  - IR at 1.25 times peak (154.8 mW: 28.4 mW of cells from the workload,
    126.5 mW of lanes): VDD 0.903% at ``clkbuf_delay_516`` (4.89, 108.27
    um), VSS 0.934% at ``clkbuf_3_2_0_clk`` (84.24, 103.68 um), against
    2.38% (estimate); with the lane's 0.408% and 0.389% the rails sum to
    1.311% and 1.323%, under 3%. The map is ``scx_top_ir_55.png`` (VSS);
  - floorplan 13 of 13, SLVT 7.9% of 51,310 cells, clock report.

.. image:: scx_top_ir_55.png

The routed top of this run is ``scx_top_routed.png`` (the README's
picture, drawn from its GDS by ``flow/gds_image.py``).

CI at ``487aef3``: 15 passed, 0 failed, in 23 minutes at 3 threads with an
empty HOME, beside run 55's ECO; at ``213c329`` (the records of runs 54 and
55, the pending file emptied): 15 passed, 0 failed, in 17 minutes at 6
threads with an empty HOME.

What was not run
----------------

- ``make signoff`` in one piece: the chain above is run 54's lane and run
  55's top, made by the recipe's lines in two clones.
- The fix of design review T27 (the ECO's functional hold pass on the
  functional constraints): it did not matter here, since the ECO and
  sign-off agree that the functional hold is met (+9.1 ps read in the
  shift mode with the test ports at 0 on the worst ``s_axis_tdata`` path,
  +15.3 ps with the functional constraints).
- T30's fix (``flow/final.tcl`` reads the constraints again after the
  parasitics) was made after run 55 and run only on run 55's ECO database
  in a scratch build (``make LEVEL=scx_top`` with the final stage alone):
  summary setup +28.9 ps and hold +5.4 ps, with ``6_final.odb``,
  ``6_final.def`` and ``6_final.v`` equal byte for byte to run 55's. The
  stage's inputs have changed, so the next build runs the final stage of
  both levels again.
- ``signoff run --release`` at either level, since no release was made.
