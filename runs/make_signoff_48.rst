Run 48: ``make signoff`` from a clean checkout
===============================================

Commit ``2f2863e``, cloned into a fresh folder with ``build/`` linked to an
empty folder under ``/var/cache``; the lane at 8 threads and the top at 7,
as the Makefile pins them. Figures below are from this run's reports and
its sign-off ``report.json`` files.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Time
     - Step
   * - 12:35 to 12:44
     - lane synthesis to its global route and early views (9 minutes)
   * - 12:44 to 13:49
     - lane detailed route, 1 h 04 min (9,806 violations after the first
       pass, then 1,387, 836 ... 0)
   * - 13:49
     - the lane's final stage failed on a cut SPEF (``STA-1670``, see the
       fault below); ``make`` let the top's part go on
   * - 13:49 to 14:07
     - top synthesis to global route (18 minutes)
   * - 14:07 to 15:04
     - top detailed route, 57 minutes (12,663 violations after the first
       pass, then 1,261, 601 ... 0); ``make signoff`` ended with exit 2
   * - 15:12 to 15:15
     - with ``a16d714``'s Makefile: ``make LEVEL=scx_lane gds views`` from
       the routed lane
   * - 15:15 to 15:29
     - the lane's part: sign-off and own checks
   * - 15:16 to 15:21
     - top final stage, GDS, views and ``make handoff`` (HANDOFF PASS)
   * - 15:29 to 16:32
     - the top's part: sign-off (40 minutes at ``-j 8``) and own checks

The build up to both routes took 2 h 29 min, and the whole chain about
four hours, where issue item 7 asks for five.

The fault
---------

``signoff-lane-part`` called ``$(MAKE) gds-lane views-lane``, and under the
outer ``-j 2`` the two targets each started a make of the lane: both routed
the lane side by side (two ``5_route start`` lines at 12:44:20) and both ran
its final stage, whose SPEF came out cut. The same two-slot jobserver held
the top back until the lane's part failed, so the levels did not overlap as
planned. ``a16d714`` builds each level's GDS and views from one make of
that level. The routed lane database that the later steps used is the one
written last (13:48:51), by a route of the same inputs at the same thread
count; sign-off's ``drc``, ``lvs`` and ``routing`` pass on it. ``make
signoff`` has still not run in one piece.

Lane
----

``SIGNOFF PASS scx_lane``: 29 checks pass; not applicable: frozen, antenna,
rebuilt, levels, faults. Own checks: SIGNOFF ALL PASS, 7 steps (four-state,
scan shift, IR, floorplan, SLVT, clock report).

- Die 161.136 x 95.04 um = 15,314 um2 (goal at most 15,320 um2); 39,438
  cells placed, 59.7% utilisation.
- Setup +29.7 ps at SS, hold +1.6 ps at FF, every mode; the final stage's
  own report reads the same.
- Clock: registers 250.9 / 286.4 / 341.1 ps at SS (90.2 ps skew), port
  registers 289.1 ps mean (24.4 ps skew, sign-off's port skew 22.6 ps).
- Power 51.5 mW (macros 40.4 mW). Sign-off IR 0.488%; the own IR map at
  1.25 times peak 0.408% VDD and 0.389% VSS (estimate, typical-only SRAM
  views).
- SLVT 3.4% of 39,438 cells.
- Coverage 98.5% of lines and 98.2% of branches; mutants 90%, control
  mutants 85%; bench 208.6 Gb/s sustained, 250.8 Gb/s mixed.

Top
---

``SIGNOFF FAIL scx_top``: 25 checks pass (``equiv``, ``rtl``, ``lvs``,
``drc``, ``routing``, ``ir``, ``goals`` and ``levels`` among them);
``structure`` and ``clocks`` failed only on pending rows that nothing fails
under any more (removed in ``81a8c80``), ``record`` on the figures of
run 33 in ``runs/signoff.csv``; ``slack`` and ``electrical`` open. A
second sign-off of the same databases with ``--record`` and the pending
list of ``81a8c80`` read SIGNOFF OPEN: 27 checks pass, ``slack`` and
``electrical`` open; it wrote the figures below into
``runs/signoff.csv``.

- Die 625.968 x 222.48 um = 139,265 um2 (goal at most 139,300 um2); 47,787
  cells, of which 22,628 buffers.
- Setup -15.2 ps at SS in func on 3 of 20,361 endpoints
  (``m_axis_tready`` into ``u_egress.out_beat[76]``); the test modes pass
  by 757 ps.
- Hold -24.4 ps at FF and -3.3 ps at TT in every mode on 167 of 20,343
  endpoints (152 start at the lanes' ``tok_data``; none is on
  ``ring_clk``; read from the sign-off's FF endpoint table), worst ``gen_lane[2].u_lane/tok_data[35]`` into lane port 2's
  FIFO; +3.7 ps at SS. Removal -1.8 ps at FF in shift and capture
  (``rst_n`` into ``u_clk_reset_sync.stage1``).
- The hold cause, read from the two lane views: the routed lane's FF arc
  from ``clk`` to ``tok_data[35]`` is 205.5 ps at the smallest load and
  slew, the global-route view's 214.7 ps. The top is built on the global-
  route view so that it can be built beside the lane's route, and its hold
  repair therefore leaves about 9 ps too little on every lane output. That
  is 9 ps of the 24.4 ps.
- The global route's repairs ended at +3.3 ps of setup and +15.0 ps of
  hold (3,892 buffers at the hold margin, 1,503 more on ``ring_clk``), but
  the stage's last report, after the 5,395 buffers were legalized (up to
  79.5 um of displacement) and the incremental route ended, reads
  -39.7 ps of setup and -21.2 ps of hold. The stage does not repair again
  after these steps; which of them moved the slack is not known. Run 46
  ended its global route at -8.3 ps and -3.9 ps.
- Slew: 7 pins over 320 ps at SS and 2 at TT and FF, worst
  ``wire16039/A`` 375 ps, the input of a long-wire repeater that drives a
  scan SI; run 45's split-buffer feed and ``row_data[161]`` are gone.
- Clock: ``clk`` registers 534.2 / 582.9 / 682.8 ps at SS (148.6 ps skew),
  port registers 568.4 ps mean (61.8 ps skew; sign-off's port skew
  43.8 ps, passes against 50 ps); ``ring_clk`` 275.9 to 485.5 ps. Sign-off
  ``clocks`` passes.
- Hold buffers by endpoint class (``scripts/hold_buffers.tcl``): after the
  tree 3,140 (scan SI 1,229, port inputs 1,052, lane edge 37, other 822);
  after the global route 8,535 (scan SI 5,848, port inputs 1,104, lane edge
  68, other 1,515). Run 33 had 14,060. Of 9,316 scan neighbours 1,363
  (14.6%) sit on different leaves; their skew at FF has a median of 3.9 ps
  and a 90th percentile of 21 ps.
- Power 338.6 mW (macros 308.9 mW). Sign-off IR 1.254%; the own IR map at
  1.25 times peak 1.228% VDD and 1.007% VSS (estimate). With the lane's
  shares the sums per rail are 1.636% VDD and 1.396% VSS, under 3%.
- SLVT 8.6% of 47,787 cells.
- Coverage 98.9% of lines and 98.7% of branches; mutants 100%, control
  mutants 95%.

Own checks of the top: scan shift through every chain passes (chain
models for the lanes), BIST through the ring on the final netlists passes
(BIST NETLIST PASS), IR, floorplan, SLVT and clock report pass; flat
timing fails:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Setup across a lane edge
     - Hold across a lane edge
     - Slew pins
   * - func
     - SS
     - -51.7
     - -64.9
     - 49.9
     - -14.0
     - 3
   * - func
     - FF
     - 157.8
     - -54.0
     - 340.1
     - -54.0
     - 2
   * - shift
     - SS
     - 756.9
     - -51.6
     - 1056.5
     - -14.0
     - 3
   * - capture
     - SS
     - 756.9
     - -64.9
     - 1056.5
     - -14.0
     - 3

Worst paths: setup ``u_clk_reset_sync.stage2`` into ``s_axis_tready``;
hold at SS ``scan_in[19]`` into ``u_ingress.in_data[93]``'s SI; hold at FF
lane 4's ``u_input.credit_out`` into ``u_row_bus.gen_tap[4].credit``. The
flat netlist times the lane by its own cells and SPEF, and its lane-edge
figures differ from the Liberty view's by tens of picoseconds; that is
listed, not yet explained.

What it decided
---------------

- Item 5 (stitch, ``equiv``, ``rtl``) and the port skew are settled: the
  sign-off's ``structure``, ``equiv``, ``rtl`` and ``clocks`` pass.
- CI (``.ci/run`` with an empty HOME) passed on ``2f2863e`` (14 steps,
  18 min 20 s) and on ``4314991`` (14 steps, about 18 minutes).
- Item 4's IR sum is under 3% on both rails.
- Part of the top's hold miss hangs on the lane view it is built on, and
  part on the global route's last steps. Next fixes, not run: give the
  top's hold repair a margin on lane-output endpoints equal to the lane's
  global-route-to-routed arc change (or build the top's global route on the
  routed lane's views), and repair hold once more after the global route's
  legalization on the parasitics of its end.
