Runs
====

The lane (``scx_lane``) is placed once and its views are used six times in
the top (``scx_top``). You build both with ``make place``, at 8 threads. A
run repeats exactly: two runs of one lane netlist gave the same cells and
slack to the last digit.

Every run below is on the RTL in the working tree at the time, which was
still changing. Setup is timed at SS with the 5% derates, 10% on the SRAMs
and 30 ps of uncertainty, and hold at FF. Up to placement the clocks are
ideal and the overflow comes from a global route that is not kept. From the
clock tree on, the clocks are propagated and the port budgets count from
the registers' mean clock arrival. Parasitics are estimated from placement
or the global route until the final stage, which extracts them. The SRAMs
have a typical view only, and the top times its lanes by the lane's timing
model, so all figures are estimates. Area is cell and macro area, the
lanes' outlines included at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - lane
     - global placement
     - +97.0
     - 0
     - -5.3
     - not run
     - not routed
     - 8,828
     - :doc:`lane_scan_ties`
   * - 2
     - lane
     - placement
     - +63.4
     - 0
     - -5.3
     - not run
     - not routed
     - 8,204
     - :doc:`lane_scan_sizing`
   * - 3
     - lane
     - placement
     - +105.1
     - 0
     - -5.0
     - 0
     - not routed
     - not kept
     - :doc:`lane_scan_sizing`
   * - 4
     - lane
     - placement
     - +90.0
     - 0
     - -4.5
     - 0
     - not routed
     - 7,960
     -
   * - 5
     - top
     - placement
     - +0.1
     - 0
     - -1.6
     - 0
     - not routed
     - 96,743
     - :doc:`top_scan_ties`
   * - 6
     - top
     - placement
     - +11.3
     - 0
     - -1.5
     - 0
     - not routed
     - 96,743
     - :doc:`top_scan_ties`
   * - 7
     - lane
     - placement
     - +94.8
     - 0
     - -4.8
     - 0
     - not routed
     - 7,962
     -
   * - 8
     - top
     - placement
     - +28.4
     - 0
     - -1.5
     - 0
     - not routed
     - 96,743
     -
   * - 9
     - lane
     - placement
     - +86.9
     - 0
     - -4.5
     - 0
     - not routed
     - 7,960
     - :doc:`lane_outline`
   * - 10
     - top
     - placement
     - +4.5
     - 0
     - -1.6
     - 0
     - not routed
     - 96,548
     - :doc:`lane_outline`
   * - 11
     - lane
     - placement, chains stitched
     - +104.4
     - 0
     - -10.9
     - 0
     - not routed
     - 8,014
     - -
   * - 12
     - lane
     - clock tree
     - +25.1
     - 0
     - +7.4
     - not run
     - not routed
     - 8,800
     - :doc:`lane_clock_tree`
   * - 13
     - lane
     - global route, detailed route stopped
     - -3.6
     - -4.9
     - -0.7
     - 0
     - DRT-0255
     - 8,805
     - :doc:`lane_routing`
   * - 14
     - lane
     - placement, 16 um pin channels
     - +80.2
     - 0
     - -11.1
     - 0
     - not routed
     - 8,010
     - :doc:`lane_routing`
   * - 15
     - lane
     - clock tree
     - +33.0
     - 0
     - +7.2
     - not run
     - not routed
     - 8,795
     - :doc:`lane_clock_tree`
   * - 16
     - lane
     - global route, detailed route stopped
     - +4.9
     - 0
     - +3.1
     - 0
     - DRT-0255
     - 8,796
     - :doc:`lane_routing`
   * - 17
     - lane
     - placement, SRAMs on the tracks
     - +72.8
     - 0
     - -11.2
     - 0
     - not routed
     - 8,011
     - :doc:`lane_routing`
   * - 18
     - lane
     - clock tree
     - +26.2
     - 0
     - +7.7
     - not run
     - not routed
     - 8,768
     - :doc:`lane_clock_tree`
   * - 19
     - lane
     - global route
     - +15.1
     - 0
     - +4.5
     - 0
     - detailed route running
     - 8,768
     - :doc:`lane_routing`
   * - 20
     - top
     - placement, chains stitched
     - -437.1
     - -437.1
     - -2.0
     - 0
     - not routed
     - not kept
     - :doc:`top_scan_out`
   * - 21
     - top
     - placement, chains stitched
     - +18.2
     - 0
     - -1.6
     - 0
     - not routed
     - 97,300 (taps left out)
     - :doc:`top_scan_out`
   * - 22
     - top
     - clock tree trials on run 21's placement (six trials)
     - -26.8 to not reached
     - see record
     - +8.2 or failing
     - not run
     - not routed
     - not kept
     - :doc:`top_clock_tree`
   * - 23
     - lane
     - detailed route, 64 passes (commit ``9e13afc``)
     - +15.5 at global route
     - 0
     - +3.8 at global route
     - 0
     - 1 router marker (clock port nets' spacing rule)
     - not kept
     - :doc:`lane_routing`
   * - 24
     - lane
     - repair stage on the routed database, two tries
     - +56.4
     - 0
     - -2.5
     - 0
     - about 600 router markers, stopped
     - not kept
     - :doc:`lane_routing`
   * - 25
     - lane
     - GDS, whole sign-off (commit ``9e13afc``)
     - +56.4
     - 0
     - -2.5 (removal -50.8 in the test modes)
     - 0
     - 0
     - 8,705.5 (cells 5,896.6, macros 2,809.0)
     - :doc:`lane_signoff`
   * - 26
     - top
     - placement, stopped (DPL-0036 on one repair buffer over a lane)
     - not reached
     - not reached
     - not reached
     - not run
     - not routed
     - not kept
     - :doc:`top_route`
   * - 27
     - top
     - GDS (commit ``9601748``), clock tree with lane trunk
     - -56.3 (clock tree -47.3, global route -55.8)
     - -218.7
     - -14.9
     - 0
     - 0 router violations
     - 49,008 cells and six lanes
     - :doc:`top_route`
   * - 28
     - top
     - whole sign-off of run 27 (62 minutes)
     - -63.2
     - see record
     - -14.9
     - 0
     - 0 (DRC clean)
     - 49,008 cells and six lanes
     - :doc:`top_route`
   * - 29
     - top
     - clock tree trials on run 27's placement (two, 8 threads)
     - -61.3 and -61.2
     - -85.6 (second)
     - -56.0 and -56.1, one hold repair call stopped (RSZ-0064); +5.4 after a second call
     - not run
     - not routed
     - not kept
     - :doc:`top_clock_tree`
   * - 30
     - lane
     - clock tree reruns, reproducibility (8 threads)
     - not judged
     - not judged
     - not judged
     - not run
     - not routed
     - not kept
     - :doc:`reproducibility`
   * - 31
     - lane and top
     - ``make signoff`` from a clean checkout of ``767b8bd`` (own build folder, 8 threads)
     - see record
     - see record
     - see record
     - 0
     - see record
     - see record
     - :doc:`clean_signoff`
   * - 32
     - top
     - GDS (commit ``80f57f6``), hoisted clock balance
     - -37.2 (clock tree -61.0, global route -36.2)
     - -57.5
     - -18.3
     - 0
     - 0 router violations
     - 49,773 cells and six lanes
     - :doc:`top_second_pass`
   * - 33
     - top
     - whole sign-off of run 32 (66 minutes)
     - -41.7
     - -1,154
     - -8.4 (removal -14.5 in the test modes)
     - 0
     - 0 (DRC clean)
     - 49,773 cells and six lanes
     - :doc:`top_second_pass`
   * - 34
     - lane
     - ``make signoff`` from a clean checkout of ``264498c`` on a new machine, stopped after the lane; lane GDS, views and whole sign-off (SIGNOFF OPEN, 27 pass, ``slack`` open)
     - +56.4
     - 0
     - -2.5 (removal -50.8 in the test modes)
     - 0
     - 0 router violations
     - 38,872 cells, as run 25
     - :doc:`clean_signoff`
   * - 35
     - lane
     - timing ECO on run 34's route (``c3a0276``): 264 buffers, stopped in the third router pass on DRT-1231
     - not timed
     - not timed
     - +10 or more in the stage's own timing before routing (was -50.1 removal, -2.5 hold)
     - not run
     - 962, then 625 markers
     - 39,136 cells
     - :doc:`lane_eco`
   * - 36
     - lane
     - timing ECO again (``33d710b``), with the nets of 6,201 neighbouring cells routed again; stopped in the second router pass
     - not timed
     - not timed
     - as run 35 before routing
     - not run
     - 10,085 markers after the first pass
     - 39,136 cells
     - :doc:`lane_eco`
   * - 37
     - top
     - clock tree and global route of this checkout's placed top (HEAD's tree scripts, the before trial); global route stopped in hold repair
     - -61.0 (tree), -33.4 (global route, before hold repair)
     - -1,604.2 (tree)
     - +8.2 (tree), -17.8 before repair at global route
     - 0
     - not routed
     - 45,863 cells after the tree
     - :doc:`top_tree_redesign`
   * - 38
     - top
     - clock tree from the lanes down (tree builder's balance off, gates moved up, leaves padded to the lanes' flops) and global route
     - -23.2 (tree), +1.9 (global route, before hold repair)
     - -30.8 (tree)
     - +7.9 (tree), -20.8 before repair at global route
     - 0
     - not routed
     - 49,221 cells after the tree
     - :doc:`top_tree_redesign`
   * - 39
     - lane
     - whole sign-off (``09205c6``): hold and removal repaired in the capture and shift modes after the tree, SRAM clock pins at 25 ps of hold uncertainty; SIGNOFF PASS once the emptied pending rows were removed and the figures recorded
     - +25.5
     - 0
     - +4.0 (every mode); removal +13.1 in the test modes
     - 0
     - 1 router marker (M5 spacing of the clock ports' nets); sign-off DRC and routing pass
     - 39,307 cells
     - :doc:`lane_test_mode_hold`
   * - 40
     - top
     - global route (``c7de003``) on the lane's global-route views, with the new clock gate enables, loop chains and 150 um repeats; stopped
     - -22.1 (tree), -1,295.5 (global route after repair)
     - -322.0 (tree)
     - +6.1 (tree), -538.4 (global route after repair)
     - 0
     - not routed
     - 51,550 cells
     - :doc:`top_spine_density`
   * - 41
     - top
     - global route (``1fe7115``) with the tree from the lanes down, chains ordered by clock leaf after the tree and placement density 0.50
     - -11.9 (placement), -74.9 (tree, row inputs)
     - -1,362.0 (tree)
     - +7.7 (tree)
     - see the record
     - not routed
     - 9,466 hold buffers at the tree (13,048 in run 40)
     - :doc:`top_spine_density`
   * - 42
     - top
     - clock tree stage alone on run 41's placement (``7c38f29``'s settings, test-mode hold margin 5 ps), 4 threads
     - -74.9 (tree)
     - not kept
     - +5.1 (capture), +7.7 (functional)
     - not run
     - not routed
     - 5,321 hold buffers at the tree
     - :doc:`top_spine_density`
   * - 43
     - top
     - global route, a trial of the east fence on run 41's scan database (7 threads); stopped in the repairs
     - -56.1 (placement), -42.0 (tree), -57.6 (global route before repair)
     - not kept
     - +8.1 (tree), -14.9 (global route before repair)
     - 0 (11 extra iterations)
     - not routed
     - worst cut 594 nets (1,040 in run 41)
     - :doc:`top_east_fence`
   * - 44
     - top
     - global route (``39ed49e``, the east fence) from synthesis; the same databases as run 43; the repairs stopped with ``GRT-0228``
     - -56.1 (placement), -42.0 (tree)
     - -116.6 (tree)
     - +8.1 (tree)
     - 0 (11 extra iterations)
     - not routed
     - 4,632 hold buffers at the tree
     - :doc:`top_east_fence`
   * - 45
     - top
     - detailed route (``6dc43a7``'s scan ports by column, ``a7270f6``'s global route), 7 threads, a build folder of its own
     - +7.9 (placement), -35.7 (tree), 0.0 (global route)
     - 0.0 (global route)
     - -4.8 (global route)
     - 0 (11 extra iterations)
     - see the record
     - 47,215 cells at global route
     - :doc:`top_east_fence`
   * - 46
     - top
     - detailed route (``2d9132d``) on run 39's lane views, 7 threads; the timing ECO after it was stopped in its first route pass; databases lost with the machine before the final stage
     - +7.9 (placement), -35.7 (tree), -8.3 (global route)
     - see the record
     - -3.9 (global route)
     - 0
     - 0 after the route
     - 48,697 cells, 9,406 hold buffers at global route
     - :doc:`top_hold_closure`
   * - 47
     - lane
     - detailed route (``2d9132d``) in a clone, lost with the machine before it ended
     - +14.5 (global route)
     - 0.0
     - see the record
     - 0
     - not finished
     - 131 slow-clock hold buffers
     - :doc:`top_hold_closure`
   * - 48
     - both
     - ``make signoff`` from a clean checkout of ``2f2863e``; the lane's final stage re-run with ``a16d714``'s Makefile; both signed off by the command
     - lane +29.7, top -15.2 (sign-off, SS)
     - top 3 endpoints
     - lane +1.6, top -24.4 (sign-off)
     - 0
     - 0 at both levels; sign-off ``drc`` passes
     - lane 15,314, top 139,265
     - :doc:`make_signoff_48`

   * - 49
     - both
     - ``make signoff`` from a clean checkout of ``127dd12`` (the top on the routed lane's views): the lane's part whole; the top stopped at its floorplan; the top's global route trials a to f on the lane's global-route views, and the top on run 49's routed lane views to its global route in a development build (``fcbcfaa`` stopped with ``GRT-0229``; ``fd6b463`` ended)
     - lane +29.7 (sign-off); top global route end +1.8 (trial f), -30.2 (routed lane views, ``fd6b463``)
     - lane 0.0
     - lane +1.6 (sign-off); top global route end +10.1 (trial f), +10.0 (routed lane views)
     - 0
     - lane: one router marker, sign-off ``drc`` passes
     - lane 15,314
     - :doc:`make_signoff_49`
   * - 50
     - top
     - the top's part of ``make signoff`` from a clean checkout of ``8146e23`` (chains ending at their ports) on run 49's routed lane: routed, signed off by the command (OPEN ``slack`` and ``electrical``, FAIL ``clocks`` on port skew); the ECO's Vt-swap step on the route (development worktree of the ECO commits); two ECO routes stopped
     - -9.1 (sign-off, SS); +9.2 after the Vt swaps (the step's own timing)
     - 3 endpoints, -13.1 in all
     - -5.9 (sign-off; -6.5 at TT, removal -7.0 in the test modes)
     - 0
     - 0 (router)
     - top 139,265
     - :doc:`make_signoff_50`

   * - 51
     - top
     - run 50's routed top through the whole timing ECO (Vt swaps, port-leaf delay buffers, slew repeaters, hold buffers; the changed nets routed around the kept wires), on lane views whose TT and FF arcs carry each output's shortest path; signed off without a verdict in the session (``lvs``, ``slack``, ``electrical`` fail)
     - setup passes at every corner (sign-off); +17.7 (flat, SS)
     - 0
     - -5.6 (sign-off, FF, 11 endpoints); -1.9 (flat, FF)
     - 0
     - 0 (ECO route, 133 nets)
     - top 139,265
     - :doc:`make_signoff_51`
   * - 52
     - top
     - run 50's routed top through the whole timing ECO of ``48dae27`` (the Vt swaps applied to the route's own database; hold mended in the shift mode and with the test ports at 0; long nets over slew given M4 to M7), signed off at ``c121ddf``: SIGNOFF FAIL, 26 passed, ``drc`` and ``routing`` on ECO-routed corner spacings (T28), ``electrical`` open
     - +20.2 (sign-off, SS); +20.2 (flat, SS)
     - 0
     - +1.3 (sign-off, FF); +1.6 (flat, FF)
     - 0
     - 0 (ECO route, 663 nets); sign-off ``routing`` 65 corner spacings and one M4 cluster
     - top 139,265
     - :doc:`make_signoff_52`
   * - 53
     - top
     - run 50's routed top through the ECO of ``bdccc64`` (run 51's slew repair with both hold passes), to GDS; ``signoff run --only slack,electrical,clocks``: ``slack`` and ``clocks`` pass, ``electrical`` open (4 pins, 347 ps); not signed off whole
     - +18.4 (sign-off, SS)
     - 0
     - +1.3 (sign-off, FF)
     - 0
     - 0 (ECO route, 629 nets); sign-off ``routing`` not run
     - top 139,265
     - :doc:`make_signoff_52`
   * - 54
     - lane
     - ``make signoff`` from an empty build on a new machine (``7922bf8`` to its views, signed off at ``d9db4d5``): ``SIGNOFF PASS``, 29 checks, own checks pass; route 1 h 04 min with one router marker (T20)
     - +29.7 (sign-off, SS)
     - 0
     - +1.6 (sign-off, FF)
     - 0
     - 1 (router); sign-off ``drc``, ``routing`` pass
     - lane 15,314
     - :doc:`make_signoff_54`
   * - 54
     - top
     - same chain, margin blocked (``d9db4d5``): routed with 0 violations; the ECO stopped on a coding error in its new check after round 1 (22 new corner spacings found)
     - -0.4 (global route)
     - -0.4
     - +7.8 (global route)
     - 0
     - 0 (router)
     - top 139,265
     - :doc:`make_signoff_54`
   * - 55
     - top
     - ``6f40b0d`` (edge band blocked) on run 54's lane, ECO of ``487aef3`` in four rounds, final, GDS, views; ``SIGNOFF PASS scx_top``, 29 checks, at ``ab925d1``
     - +26.6 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0; sign-off ``drc``, ``lvs``, ``routing`` pass
     - top 139,265
     - :doc:`make_signoff_54`
   * - 56
     - lane
     - ``make signoff`` in one piece from a clean checkout of ``50024bb``: ``SIGNOFF PASS``, 29 checks, own checks pass, ``--release`` passes; route 61 min with one router marker (T20)
     - +29.7 (sign-off, SS)
     - 0
     - +1.6 (sign-off, FF)
     - 0
     - 1 (router); sign-off ``drc``, ``routing`` pass
     - lane 15,314
     - :doc:`make_signoff_56`
   * - 56
     - top
     - same chain: ECO in six route rounds, final, GDS, views, hand-off; ``SIGNOFF FAIL scx_top``, 29 checks pass, ``clocks`` fails on one clock pin at 74.955 ps against 60 ps at TT (T32); own checks 14 of 15 steps pass; the chain 5 h 21 min
     - +12.4 (sign-off, SS)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0; sign-off ``drc``, ``lvs``, ``routing`` pass
     - top 139,265
     - :doc:`make_signoff_56`
   * - 57
     - lane
     - ``make signoff`` from a clean checkout of ``e1fa26e`` (three RTL repairs): route 2 h 07 min; ``SIGNOFF FAIL scx_lane``, 27 checks pass, ``slack`` fails on one scan hop at FF and ``record`` on the changed bench figures; own checks pass
     - +27.6 (sign-off, SS)
     - 0
     - -0.5 (sign-off, FF; -0.469 ps)
     - 0
     - 2 (router); sign-off ``drc``, ``lvs``, ``routing`` pass
     - lane 15,150
     - :doc:`make_signoff_57`
   * - 57
     - lane
     - ECO trials on the route (``flow/scx_lane/eco.mk``): 3 hold buffers; beside the top, round 6's check killed for memory; alone at ``3b73068``, 3 new M3 corner spacings after round 6, the stage stops
     - not timed
     - not timed
     - not timed
     - 0
     - 3 new corner spacings (ECO route check, round 6)
     - lane 15,150
     - :doc:`make_signoff_57`
   * - 57
     - top
     - same chain, on run 57's routed lane: global route; detailed route stopped after 29 minutes so that the lane's ECO could run alone
     - -21.4 (global route)
     - -87.4
     - +10.1 (global route)
     - 0
     - not finished
     - top 139,265
     - :doc:`make_signoff_57`
   * - 58
     - lane
     - ``make signoff`` from a clean checkout of ``4d4cf0e`` (the global route repaired after its last legalization): route 59 min; ``SIGNOFF PASS scx_lane``, 29 checks; own checks pass
     - +37.6 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 1 (router); sign-off ``drc``, ``lvs``, ``routing`` pass
     - lane 15,150
     - :doc:`make_signoff_58`
   * - 58
     - top
     - same chain, on run 58's routed lane: ECO in six route rounds; ``SIGNOFF FAIL scx_top``, 28 checks pass (``clocks`` among them), ``slack`` fails on two egress hold endpoints (T37) and on ``rst_n`` in the test modes (T38), ``record`` on changed figures; chain 5 h 06 min
     - +9.3 (sign-off, SS)
     - 0
     - -8.3 (sign-off, FF)
     - 0
     - 0 (router); sign-off ``drc``, ``lvs``, ``routing`` pass
     - top 138,112
     - :doc:`make_signoff_58`
   * - 60
     - lane
     - ``make signoff`` from a clean clone of ``55a9b1e`` (RTL ``0bb95c7``, T39; the ECO's fitted hold buffer, T37): route 67 min; ``SIGNOFF FAIL scx_lane``, 27 checks pass, ``goals`` fails on the die (15,479 um2 against 15,320, T40) and ``record`` on the changed figures
     - +53.9 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 2 to the router's last pass; sign-off ``drc``, ``lvs``, ``routing`` pass
     - lane 15,479
     - :doc:`make_signoff_60`
   * - 60
     - top
     - same chain, on run 60's lane: route 68 min, 0 violations; ECO 57 hold buffers, none left by the setup guard; the ECO route's rounds found 34, 22, 16, 6, 3 and 2 new markers, and the run was stopped in round 7 at the session's end, not signed off
     - -14.5 (global route)
     - -14.5 (global route)
     - +5.5 (global route)
     - 0
     - 0 (router)
     - top 140,419
     - :doc:`make_signoff_60`
   * - 61
     - lane
     - the lane alone from a clean clone of ``dfb8b82`` (the core's width at the nearest step, T40), beside run 60's top; ``scripts/signoff_all.sh --part lane --record``: ``SIGNOFF PASS scx_lane``, 28 checks (``record`` not applicable while recording); own checks pass; a second sign-off without ``--record``: ``SIGNOFF PASS scx_lane``, 29 checks
     - +16.9 (sign-off, SS)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 1 to the router's last pass; sign-off ``drc``, ``lvs``, ``routing`` pass
     - lane 15,314
     - :doc:`make_signoff_60`
   * - 62
     - lane
     - ``make signoff`` from a clean clone of ``a890453`` (RTL: the three-word queue reservation, T41): route 75 min; ``SIGNOFF PASS scx_lane``, 29 checks, ``record`` among them; own checks pass
     - +17.3 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 1 to the router's last pass; sign-off ``drc``, ``lvs``, ``routing`` pass
     - lane 15,314
     - :doc:`make_signoff_62`
   * - 62
     - top
     - same chain, on run 62's lane: route 52 min, 0 violations; ECO 62 hold buffers, none left by the setup guard; the ECO route's eight rounds found 38, 15, 21, 10, 6, 3, 2 and 1 new markers, and the stage failed with one left (T42), which stopped the chain after 5 h 14 min; not signed off
     - +17.7 (detailed route, before the ECO)
     - 0
     - -2.1 (detailed route, before the ECO)
     - 0
     - 0 (router); 1 new marker left by the ECO route
     - top 139,265
     - :doc:`make_signoff_62`
   * - 64
     - lane
     - ``make signoff`` from a clean clone of ``2142023`` (the ECO route's fixed neighbours, T42): route 74 min, the same wire length and vias as run 62; ``SIGNOFF PASS scx_lane``, 29 checks, ``record`` among them; own checks pass; the run was stopped by hand in the top's detailed route
     - +17.3 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 1 to the router's last pass; sign-off ``drc``, ``lvs``, ``routing`` pass
     - lane 15,314
     - :doc:`make_signoff_64`
   * - 64 (trial)
     - top
     - run 62's route with the ECO of ``2142023`` (trial, not a ``make signoff``): ECO route in two rounds (3, then 0 new markers between two nets), 63 min; ``SIGNOFF FAIL``, 28 checks pass, ``electrical`` (lane 4's ``scan_in[2]``, 200 ps against 150 ps, T43) and ``record`` (cell area) fail. With the ECO of ``1c130a3``: ``electrical`` 19 of 19 and ``slack`` 60 of 60 pass
     - +19.1 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - sign-off ``drc`` (0), ``lvs``, ``routing`` pass
     - top 139,265
     - :doc:`make_signoff_64`

Run 64 (:doc:`make_signoff_64`) signed off the same lane again with the ECO route's mend (T42) and was stopped in the top's route; trials of its top on run 62's route found T43 and tried its mend. Run 62 (:doc:`make_signoff_62`) built both levels with the lane's token-queue reservation (T41): the lane signs off, and the top stopped in its timing ECO's route (T42). Run 60 (:doc:`make_signoff_60`) built both levels with the dispatch-rate repair (T39) and the ECO's fitted hold buffer (T37); its lane's die broke its limit (T40), and run 61 built the lane alone with the floorplan's rounding mended, which signs off; the top has not been built on it. Run 58 (:doc:`make_signoff_58`) built both levels after the RTL repairs and the global route fix of design review T36: the lane is signed off, the top is not. Run 57 (:doc:`make_signoff_57`) built the lane after the RTL repairs, whose tests are in :doc:`repair_tests`; its top was stopped before sign-off. Run 56 (:doc:`make_signoff_56`) was the state of both levels before those repairs: the first ``make signoff`` in one piece. Runs 54 (the lane, SIGNOFF PASS) and 55 (the top, SIGNOFF PASS) were the state of both levels before it, each from its own build. Pictures are written into the build (the place picture into ``build/LEVEL/reports``, the IR maps into ``build/own/ir``) and copied here from the run that they are named after. Runs 40 and 41
judged the top's fixes at global route and did not route it. Runs 35 and 36,
the lane's timing ECO, did not route clean, so the flow leaves the ECO out.
Bench runs that decided the lane
count's throughput are in :doc:`bench_six_lanes`. Runs 20 and 21 are the top on the RTL
with its registered reset copies (585331b); run 21 was made from a clean
clone with the stitch fix of :doc:`top_scan_out`. The CI placement checks failed once on
a real fault and once on inputs broken on purpose, in
:doc:`ci_unconnected_buffers` and :doc:`ci_bad_inputs`. The hand-off views
of run 34's lane are recorded in :doc:`own_handoff`.

Lane
----

.. image:: scx_lane_place.png

The staging macro fills the west end against the back edge, over a strip of
rows at the spine edge. The hash table and the four history banks stand
along the back edge in pairs that face a shared pin channel 16 um wide, all
on the routing tracks. Logic fills the rest, with the token queues to the
east. The cell figures below are from the first synthesis; the die and
utilization are from run 17.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 31,734
     - 32,935
   * - Cells without buffers, inverters and ties
     - 25,347
     - 25,363
   * - Flops (scan flops after the swap)
     - 8,125
     - 8,125
   * - Clock gates
     - 84
     - 84
   * - Cell area (um2)
     - 4,463
     - 5,153
   * - SLVT share
     - 14.6%
     - 9.9%
   * - Die (um)
     -
     - 161.136 x 95.040, 1.70:1
   * - Utilization
     -
     - 53.5% at the floorplan

The synthesis cell area leaves out the scan swap. Counted at the scan
twins' size it is 5,061 um2, which sets the lane's width at 54%. The
routed lane of run 25 has 38,872 cells and fills 59.4% of its core
(:doc:`lane_signoff`).

Top
---

.. image:: scx_top_place.png

The top has six lanes, in two mirrored rows of three about a 30.24 um
spine, with 10 um channels and 60 um zones at the west and east ends. The
top's own logic sits in the spine and the two end zones. At run 10 the die
was 620.784 x 222.480 um (2.79:1), and the global route used 9.6% of M2 to
M7 with no overflow. The routed top of runs 27 to 33 is 625.97 x 222.48 um
(2.81:1), and its global route in run 32 used 11.08% with no overflow. The
figures below are of the top before its clock tree. The routed top of run
32 has 49,773 cells of its own, 8.5% of them SLVT (:doc:`top_second_pass`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells of its own
     - 30,630
     - 33,073
   * - Cells without buffers, inverters and ties
     - 23,793
     - 23,793
   * - Flops
     - 9,314
     - 9,306 scan and 8 synchronizer stages
   * - SLVT share
     - 17.6%
     - 11.7%

Longest paths
-------------

These paths set the slack at each level once the clock tree is built. They
are in the RTL, so they are listed here for its owners.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack (ps)
     - Cause
   * - lane
     - ``u_compressor.u_match.c10_match``
     - ``u_compressor.u_token_queue.g_entry[*].u_entry_gate.u_icg`` (clock-gate enable)
     - +25.1 after the tree, +15.8 at global route, +56.4 routed and
       extracted (run 25)
     - 11 levels from the match result to the enables of 64 queue-entry
       clock gates. The gates are clocked about 160 ps before the
       launching register, because each drives its own branch of 65 flops,
       and the enable loses that time.
   * - top
     - ``u_clk_reset_sync.stage2``
     - ``m_axis_tvalid``
     - +18.2 with ideal clocks (run 21)
     - ``s_axis_tready`` and ``m_axis_tvalid`` are ANDed with the reset
       synchronizer output, which must cross the top to both edges. The
       registered reset copies took the unit resets off this path.

On the routed top (run 33) the worst setup path is ``s_axis_tvalid`` into
the enable of the input clock gate ``u_ingress.u_in_gate`` (-41.7 ps). The
gate is clocked about 100 ps ahead of its registers by its own subtree, so
the enable has that much less time (:doc:`top_second_pass`).

Not run
-------

Since run 21 the lane has been routed (run 23) and signed off (run 25), and
the top has been routed and signed off on the routed lane's views (runs 27,
28, 32 and 33). Power and IR drop of both levels are in :doc:`own_ir` and
the top's second-pass record.

Not run so far: a timing ECO of the lane that routes clean, and any
sign-off of an ECO database. The top was not built from the clean checkout
of ``264498c``, because run 34 stopped after the lane, and that run's own
checks were not run. No ``make signoff`` has yet reached its ``SIGNOFF
ALL`` line, since run 31 was stopped during its own checks.
