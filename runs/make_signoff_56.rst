Run 56: ``make signoff`` from a clean checkout, in one piece
============================================================

The first ``make signoff`` to run whole: a clone of ``50024bb`` (the level
views with the parasitics read before the constraints, design review T31)
into ``/work/ms56``, with ``build/`` linked to an empty folder under
``/var/cache``, started at 03:06:44 on the 15-core machine of runs 54 and
55, at the Makefile's thread counts (lane 8, top 7, sign-off 8). Beside it
ran CI at ``65bb47b`` (03:09 to 03:28, 6 threads) and the two levels'
``signoff run --release`` (below), so the times are those of a loaded
machine.

- The lane, 03:06:44 to 04:19:42 (73 minutes): synthesis to the global
  route in 9 minutes, the detailed route 61 minutes (03:15:39 to
  04:16:50) with one router marker (T20, as in runs 48, 49 and 54), the
  final stage, GDS and the three views (each corner in a session of its
  own, the parasitics read before the constraints, T31) by 04:19:42. The
  final stage read setup +29.7 ps at SS and hold +1.6 ps at FF.
- The lane's part, beside the top's build: ``SIGNOFF PASS scx_lane: 29
  passed`` in 719 s (setup +29.7 ps, hold +1.6 ps, ``record`` 19 of 19),
  then its own checks: four-state (13,018 ``clk`` edges), scan shift of 4
  chains on the final netlist (293 s), IR 0.408% VDD and 0.389% VSS at
  1.25 times peak (estimate), floorplan 13 of 13, SLVT 3.4% of 39,438
  cells, clock report; every figure equal to run 54's.
- The top, 04:19:44 to 05:42:29, beside the lane's sign-off and, from
  04:43 to 04:58, the lane's release run: synthesis to the global route in
  23 minutes; 6,440 hold buffers at the tree, 2 more in the capture mode
  and none in the shift mode. By endpoint class (``scripts/hold_buffers.tcl``
  on the clock-tree database, which counts 6,442): scan 3,314, port 984,
  lane edge 336, other 1,808, 464 of them reaching more than one class;
  31.1% of scan neighbours on different clock leaves, with a clock skew
  between neighbours at FF of 3.4 ps median, 23.5 ps at the 90th
  percentile and 103.1 ps at most. The global route (5 min 33 s, no
  incremental end routed again): setup +0.2 ps and hold +9.7 ps at its
  end. The detailed route 60 minutes (56 min 24 s in the router), 0
  violations; run 55's took 45 minutes with the machine otherwise idle.
- The ECO, 05:42:33 to 07:11:40 (89 minutes): the guard step swapped no
  cell; the edit step put in 1 port-leaf delay buffer, 2 slew repeaters
  and 30 hold buffers (17 in the shift mode, 13 in the functional pass),
  68 nets to route. The checker found 578 markers in the input. The six
  rounds routed 159, 185, 197, 204, 209 and 211 nets, each with 0 router
  violations, and the check of each found 28, 15, 7, 5, 2 and 0 new markers
  between two signal nets (corner spacings on M2 and M3, and end-of-line
  keep-outs), none on one net. Every kept net released was a different
  one: the markers moved, round by round, to another neighbour of the
  rerouted nets. The last round allowed (``ECO_ROUTE_ROUNDS = 6``) was the
  one that cleared it.
- 07:11:40 to 07:17:30: the final stage, GDS, the three views and ``make
  handoff`` (HANDOFF PASS). The final stage's summary, with the constraints
  read after the parasitics (T30): setup +14.2 ps, hold +4.7 ps, 50,555
  cells, 4,057 of them SLVT.
- 07:17:30 to 08:07:57: the top's part of the sign-off, ``scripts/signoff_all.sh
  --part top --jobs 8``. ``signoff run -j 8 signoff/scx_top.toml``:
  ``SIGNOFF FAIL scx_top (not signed off): 29 passed; failed: clocks``.
  ``slack`` 60 of 60 (setup +12.4 ps at SS, hold +4.7 ps at FF),
  ``electrical`` 19 of 19, ``lvs`` 7 of 7, ``drc`` 3 of 3 (2,982 s into
  the run), ``routing`` 6 of 6, ``ir`` 2 of 2, ``equiv`` 6 of 6, ``rtl`` 7
  of 7, ``gatesim`` 24 of 24, ``goals`` 2 of 2, ``record`` 19 of 19.
  Figures: 337.02 mW, 587,560 um of wire, 7,342.2 um2 of cell area,
  62,069 timed endpoints. ``clocks`` 21 of 24: one clock pin over the
  60 ps slew limit at TT in each mode, ``gen_port[0].u_lane_port.local_rst_n$_DFF_P_/CLK``
  at 74.955 ps (1 of 9,327 pins). Its net, ``clknet_clkbuf_delay_234``,
  runs about 125 um from the BUFx16f ``clkbuf_delay_234`` at (526.3,
  97.5) um to the flop at (574.1, 20.3) um; in the clock-tree database
  the chain ``clkbuf_delay_1346``, ``1345``, ``234`` already stood at that
  place, away from its one flop (design review T32). Runs 50 to 55 passed the check with the same script
  on other placements. The miss is now a row of ``signoff/pending``; with
  it, ``signoff run --only clocks`` on run 56's top (08:30 to 08:47) gives
  ``SIGNOFF PARTIAL scx_top (not signed off): 0 passed; open: clocks``. No
  whole sign-off has run with the row.
- The top's own checks, 08:07:57 to 08:28:05: scan shift through all 21
  chains (the lanes as chain models, 328 s); BIST NETLIST PASS (153 s);
  flat timing of both netlists, extracted, FLAT TIMING PASS: setup
  +12.4 ps at SS and hold +1.6 ps at FF (functional and capture), +4.7 ps
  in the shift mode, no pin over slew; IR at 1.25 times peak (193 mW in
  the solver, each lane drawing 21.075 mW) VDD 1.105% at
  ``FILLER_191_10471`` (566.57, 52.65 um), VSS 0.941% at
  ``clkbuf_3_2_0_clk`` (84.56, 103.68 um), against 2.38% (estimate); with
  the lane's 0.408% and 0.389% the rails sum to 1.513% and 1.330%, under
  3%; floorplan 13 of 13; SLVT 8.0% of 50,555 cells; clock report. The
  chain's last line: ``SIGNOFF ALL FAIL: 1 of 15 steps failed`` (the top's
  sign-off), at 08:28:05, 5 h 21 min after the start; ``make`` exited
  with status 2.

Release runs
------------

- Lane, 04:43 to 04:58, ``signoff run -j 8 signoff/scx_lane.toml
  --release --out build/release/scx_lane`` on run 56's lane: ``SIGNOFF
  PASS scx_lane: 29 passed``, ``report.json`` with ``release`` true.
- Top, 07:18 to 08:11, ``signoff run -j 7 signoff/scx_top.toml --release
  --out build/release/scx_top``: ``SIGNOFF FAIL``, ``clocks`` failed on the
  same pin, every other check passed.

Release 1.0 was not made: the top is not signed off.

Time
----

The lane took 73 minutes to its views; the top 83 minutes from synthesis
to the end of its detailed route (64 in run 55, unloaded), the ECO 89
minutes (55 in run 55, which allowed three rounds and had a fourth run by
hand), the final stage to the hand-off 6 minutes, and the top's sign-off
run 50 minutes (34 in run 55 at 12 threads). The chain reached the top's
own checks at 08:07:57, 5 h 01 min after it started, and ended at
08:28:05, 5 h 21 min, against the five-hour goal. What
took the time: the ECO route's six rounds, each routing every released net
again from scratch and checking the ECO's input again (about 6 minutes a
round), and the release runs beside the chain.

Trial: the order of parasitics and constraints in the level views
-----------------------------------------------------------------

Before run 56, in a scratch worktree with a copy of run 54's routed lane
(``6_final.odb``, ``6_final.spef``, ``abstract.sdc``), ``flow/abstract.tcl``
was run for SS, TT and FF, each corner in a session of its own, three
ways: the constraints before the SPEF (the script as it was), the SPEF
before the constraints, and the constraints read again after the SPEF.
The first gave SS views byte for byte equal to run 54's. The second and
third were equal to each other, and differed from the first in the 164
clock-to-output tables of each corner (82 outputs), longer by 10.6 to
15.7 ps at SS, 7.6 to 10.6 ps at TT and 5.8 to 8.6 ps at FF; the LEF and
every input table were the same. ``50024bb`` took the second order
(design review T31).

Cut
---

A CI run at ``a9f6087`` (1 thread, empty HOME), started at 08:32 beside
the clocks check above, had passed its first five steps when the session
stopped, and was cut there.
