Run 49: the top on the routed lane's views, final repairs at the global route
==============================================================================

Run 48 (:doc:`make_signoff_48`) left the top's hold 24.4 ps short at FF
and its global route's last report 39.7 ps short of setup and 21.2 ps short
of hold, with nothing after it to repair them. This record covers the trials
that chose the fixes (a development build, ``build`` linked under
``/var/cache``) and the ``make signoff`` of ``127dd12`` from a clean
checkout that followed.

Trials at the top's global route
--------------------------------

The lane was built again to its global route and global-route views (the
same stages and thread count as run 48), and the top from synthesis to its
clock tree on those views at 7 threads. The global route was then run with
the new final rounds of ``flow/global_route.tcl``. The figures up to the
first round's start are those of run 48's record (3,892 hold buffers, then
1,503 on ``ring_clk``; -39.7 ps of setup and -21.2 ps of hold where the old
stage ended); before its repairs the stage read -32.1 ps and -5.0 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - What the final round did
     - Setup after (ps)
     - Hold after (ps)
   * - a
     - ``1da3437`` working tree, first form
     - ``repair_design``, setup repair, and hold repair on the global
       routes themselves; stopped after 22 minutes inside the hold repair
       (286 endpoints; a stack trace showed every inserted buffer
       rerouting the top, ``FastRouteCore::getOverflow3D``)
     - +3.3 before the hold repair
     - not reached
   * - b
     - ``1da3437``
     - two rounds: ``repair_design``, setup on the routes, hold on
       placement estimates with each missing endpoint's clock pin given
       the gap between the estimates (286 endpoints, largest gap 44.8 ps;
       685 buffers; then 21 endpoints, gap 34.3 ps, 46 buffers)
     - +3.3, +3.3
     - -16.3, -10.4
   * - c
     - trial b's database, three more rounds as in b
     - each round's ``repair_design`` put 12 repeaters on the same 12 long
       nets (legalized up to 81.5 um away)
     - -5.3, -37.7, -89.6
     - +10.1, +10.1, +10.1
   * - d
     - trial b's database, rounds without ``repair_design`` (``127dd12``'s
       form for rounds two on)
     - 4 endpoints calibrated (gap 33.6 ps), 8 hold buffers; then a setup
       round (10 cells swapped to a faster Vt)
     - -5.3, +4.1
     - +10.1, +10.1

The worst hold path after trial b was lane 2's ``tok_data[41]`` into its
port FIFO word: the lane's clock pin at 164.1 ps, its output at 384.1 ps,
the FIFO register clocked at 418.9 ps at FF; the next worst was -0.8 ps.

Slew at the global route's end
------------------------------

After trial b, seven pins read over 320 ps of slew at SS on estimated wires
(worst ``wire22270/A`` 408.0 ps, ``wire22272/A`` 405.6 ps), all inputs of
long-wire repeaters from the final rounds' ``repair_design``. Traced on
trial b's database: ``wire22270`` and ``wire22269`` sit on one scan
connection from ``u_ring_node.u_config.bucket_map[6]`` at (13, 76) um, in
the west, to the ``SI`` of lane port 0's FIFO ``word[23]`` at (568, 6) um,
through nine repeaters and setup buffers, several of them on the die's
bottom edge (y of 1 to 2 um) below the lanes; ``wire22280`` is on a
four-load net that runs the same way. So the long nets that the repair
cannot mend are scan hops of about 550 um that the chain order after the
tree (``flow/scan_reorder.tcl``) makes, and the repeaters put on them over
a lane are legalized out to the nearest free row.

Scan links measured on the trials' databases (Manhattan distance from one
flop to the next in the top's two runs of 8,961 links): after the stitch
(placement) the longest is 571.3 um, the 99th percentile 8.5 um, six links
over 100 um and one over 400 um; after the reorder by clock leaf of whole
runs (the clock-tree database) the longest is 625.5 um, the 99th percentile
62.0 um, 29 over 100 um and 17 over 400 um.

Trial e (``flow/scan_reorder.tcl`` with windows, after ``127dd12``): the
reorder works inside windows of consecutive flops at most 60 um across and
up together (``SCAN_REORDER_WINDOW``), keeping each window's ends. On the
same placement: 76 windows; scan neighbours on different leaves 4,925
before, 2,096 after (1,173 with whole runs); links as after the stitch
(longest 571.3 um, 99th percentile 24.0 um, six over 100 um, one over
400 um); 4,628 hold buffers at the tree where whole runs took 3,136. Its
global route (``127dd12``'s rounds): before the rounds setup -36.4 ps and
hold -19.0 ps; after rounds one to three setup +1.8 ps and hold -12.5,
+2.3 and +10.1 ps; two pins over slew, ``wire23307/A`` 408.7 ps and
``wire23305/A`` 365.1 ps, both on the one long link that the stitch itself
makes (``u_ingress.map_used[126]`` at (55, 63) um into lane port 0's FIFO
``word[19]`` at (567, 4) um), whose repeaters stand in the channels between
lanes, 171 um apart, where the 150 um wire-length limit asks for one over
the lane.

Trial f (trial e with ``MAX_WIRE_LENGTH`` 180 um in place of 150 um): the
stage's first ``repair_design`` found 56 slew violations and 9 long wires
(74 buffers), the first final round's 14 and 1 (14 buffers); before the
rounds setup
-33.3 ps and hold -19.8 ps, after rounds one and two setup +1.8 ps and hold
-13.4 and +10.1 ps; no pin over its slew, capacitance or fanout limit at
the stage's end. Not yet through a detailed route.

Flat timing's reference registers
---------------------------------

``scripts/flat_timing.sh`` was run on the lane's and the top's clock-tree
databases of the trials (estimated wires; the lane's global-route views):
the six reference sessions each named one register per clock (``clk``:
``gen_port[3].u_lane_port.fifo_count[0]`` at SS in func and capture,
``u_egress.out_beat[150]`` at FF, ``u_egress.out_beat[255]`` in shift;
``ring_clk``: ``u_ring_node.u_config.cfg_toggle``), and the copies of the
constraints name them. That run's timing sessions were cut short by an edit
of the script while it ran, so it gave no slack figures. The bad case in
``tests/cases/flat_timing_bad`` (no lane views) failed as it should:
``FAIL reference func ss: missing file .../no_views/scx_lane_ss.lib``, with
the two earlier cases failing as before (PASS of the case script).

``make signoff`` of ``127dd12``
-------------------------------

Cloned into a fresh folder with ``build/`` linked to an empty folder under
``/var/cache``; started at 20:41.

- 20:41 to 21:02: the lane from synthesis to its global route (21 minutes;
  run 48 took 9 on its machine, with the same stages and thread count).
- 21:02 to 23:09: the lane's detailed route, 2 h 07 min where run 48's took
  1 h 04 min. Its first passes gave the same counts as run 48's (9,806,
  1,387, 836 violations), then it went on to the 64th pass and ended with
  one router marker: M5 spacing between ``clk`` and ``ring_clk`` at
  (80.66, 0.00) um, where their pins stand one track apart on the lane's
  bottom edge (``route_drc.rpt``; design review T20). Run 48 ended with
  none. Sign-off's ``drc`` and ``routing`` pass on this lane. The final stage's timing equals run 48's to the digit
  (setup +29.7 ps, hold +1.6 ps, 39,438 cells).
- 23:13: the lane's GDS and routed views done; the lane's sign-off and own
  checks started (8 threads), and the top's build beside it.
- 23:15: the top's build of ``127dd12`` was stopped at its floorplan. At
  this machine's pace the chain would have ended after the session, and
  ``127dd12`` lacks the windowed scan reorder and the 180 um repeater
  limit, which the trials showed the top needs for its slew. The routed
  lane's views of this run were copied into the development build, and the
  top was built there on them from ``fcbcfaa`` (below).
- 23:13 to 23:41: the lane's sign-off of ``127dd12``: ``SIGNOFF PASS
  scx_lane``, 29 checks pass (``record`` among them: every figure within 2%
  of run 48's), not applicable: frozen, antenna, rebuilt, levels, faults.
  Setup +29.7 ps, hold +1.6 ps; ``clocks`` took 18 minutes and ``drc``
  20 minutes of the run at ``-j 8`` beside the top's build.
- 23:37 to 23:45: the lane's own checks, SIGNOFF ALL PASS (7 steps):
  four-state, scan shift through all 4 chains of the final netlist, IR
  0.408% VDD and 0.389% VSS at 1.25 times peak (estimate), floorplan
  (13 of 13), SLVT 3.4% of 39,438 cells, clock report. ``make signoff``
  then ended with exit 2, from the stopped top.

The top on run 49's routed lane views (development build)
---------------------------------------------------------

``fcbcfaa`` (windowed scan reorder, 180 um repeater limit, final rounds),
built from synthesis at 7 threads from 23:15 on the routed lane's views of
the run above (its ``abstract`` folder and GDS copied into the development
build), beside the lane's sign-off. Global route from 23:48: before its
repairs setup -45.5 ps and hold -13.2 ps; before the final rounds setup
-17.9 ps and hold -15.4 ps; the first round calibrated 228 clock pins for
242 endpoints (largest gap 37.1 ps) and ended at -30.2 ps of setup and
-5.8 ps of hold after legalization.
The second round's setup repair (from -30.2 ps, 2 endpoints, worst
``scan_out[19]``) then stopped the stage with ``GRT-0229`` ("Vertical edge
usage exceeds the maximum allowed", usage 65535 against 3,400 at the
global-route cell (303, 190)) at 00:13, inside the incremental route that
the repair drives. So ``fcbcfaa``'s top does not get past its global route
on the routed lane's views: the final rounds' repair on the incremental
global route is not safe as written, and a ``make signoff`` of this commit
would stop there.

After that stop, setup is repaired in the first final round only, and the
hold repairs keep 20 ps of setup slack (``GRT_FINAL_SETUP_MARGIN``). The
same global route on the routed lane's views (from the same clock-tree
database, 7 threads, from about 00:18 to 00:32) then ended: round 1 as before (setup
-30.2 ps, hold -5.8 ps after legalization), round 2 with 8 endpoints
calibrated (gap up to 20.9 ps) and hold +10.0 ps, setup -30.2 ps. The
stage's end: setup -30.2 ps at SS on ``scan_out[19]`` in the functional
mode (the chain's last flop, lane port 5's FIFO ``word[19]`` in the east,
reaches the port in the west through a setup buffer and six long-wire
repeaters, 601 ps from its output to the port) and -3.5 ps on ``m_axis_tvalid``; hold +10.0 ps; five
pins over slew, worst 357.2 ps at lane port 0's FIFO ``word[22]`` inputs.
Not routed.
