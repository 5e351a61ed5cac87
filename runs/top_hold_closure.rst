Top: hold, removal, port skew and slew after run 45
===================================================

Run 45 (:doc:`top_east_fence`) routed the top clean and passed setup at
sign-off, and left four classes open: hold on ``ring_clk`` scan
neighbours, removal of ``rst_n`` in the test modes, port skew on the
egress registers, and slew at two pins. This record follows their causes,
the timing ECO tried on run 45's routed database, and run 46, which
rebuilt the top with the fixes.

What run 45 left
----------------

From run 45's sign-off (timing group, SS unless named):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Cause found
   * - hold, every mode
     - -20.3 ps (-9.1 at FF), ``ring_bucket_map[307]`` into
       ``ring_bucket_map[27]``'s ``SI``; 29 endpoints
     - The two flops hang on ``ring_clk`` leaves 89 ps apart once
       routed (390.9 and 480.3 ps). The global route repaired hold to
       +15 ps on placement estimates; the routed tree, which crosses the
       die on few buffers (645 um of wire to the average sink at the
       tree), opened about 35 ps more.
   * - removal, test modes
     - -10.6 ps, ``rst_n`` into ``u_clk_reset_sync.stage1``
     - The test-mode repair read the SDC before any parasitics. The SDC
       picks each port budget's reference register from the arrivals it
       sees then: on the extracted route the same constraints gave
       -0.3 ps read before the parasitics, -13.3 ps read after them with
       SS and FF loaded, and -10.63 ps with SS alone, sign-off's figure.
   * - clock port skew
     - 52.4 ps against 50 ps, ``u_egress.out_beat[293]`` at 490.5 ps
       against a mean of 543 ps; 18 of 533 port registers
     - The tree script holds port leaves 30 ps early; routed, they drift
       about 20 ps further.
   * - slew
     - ``clkbuf_split_1/A`` 386 ps against 320 ps;
       ``gen_lane[5].u_lane/row_data[161]`` 189 ps against 150 ps
     - The split buffer stood 290 um from its feed's driver
       (``clknet_2_3_0_ring_clk``, driven from (224, 194) um, the buffer
       at (45, 85) um). The row-data pin is a long feed into the far
       lane.

The timing ECO on run 45 (stopped)
----------------------------------

``flow/eco.tcl`` had only run on the lane (:doc:`lane_eco`). It was run on
a copy of run 45's routed database at 7 threads, beside run 46's first
stages, with the routed lane's Liberty views, the stage's margin then at
10 ps and its constraints still read before the parasitics:

- The functional step extracted the route (47,040 nets) in under two
  minutes and listed 220 endpoints below 30 ps of setup slack, which get
  no buffer.
- In the capture mode, ``repair_design`` put one buffer on the
  ``row_data[161]`` feed (the clock net at ``clkbuf_split_1`` is not
  its to mend), and 133 endpoints were below 10 ps: both
  ``u_clk_reset_sync`` stages (-0.3 and +1.2 ps), the ``ring_clk`` scan
  neighbours (-20.3 ps down), scan inputs and flop data. Three rounds
  put 138 buffers in, and no endpoint was left below the margin.
- The new cells kept a free site on each side (``ECO_PADDING``); the
  legalizer moved none by more than 2.1 um. 258 nets were routed again
  (119 had wires).
- The detailed router's first pass took 42 min 8 s and left 939 markers
  (M1 spacing 201, M2 spacing 255, M3 shorts 172); its second pass had
  683 at 70% after 23 min 30 s. No pin lost its access point
  (``DRT-1231``) in either pass. It was stopped there, at 05:50, to free
  the cores: at this pace the ECO's route costs about as much as the
  top's full route, and run 46 was to be routed without needing it.

What it showed: the stage finds and mends the same endpoints that
sign-off fails, but any change costs the top a detailed route of an hour
or more on this machine, so the misses are best mended before routing,
and the ECO kept for a few endpoints with a small margin (now 1 ps).

Fixes in run 46
---------------

- ``ed05c6e``: split groups far from their feed's driver are fed through
  repeaters at most ``GATE_FEED_UM`` apart; port leaves 25 ps early at SS
  (13 ps at FF).
- ``564161e``: the test-mode hold repair and the global route estimate the
  wires before they read the SDC (``flow/open_estimated.tcl``); at the
  global route, clocks at least four times slower than the fastest get
  45 ps more hold margin; the ECO reads the extracted wires before the SDC
  (1 ps margin).
- The slow-clock repair set the fast clocks' endpoints false for hold and
  lifted that exception afterwards with ``unset_path_exceptions``, which
  lifted the crossings' own ``set_false_path -hold`` as well. Nothing
  after it in the stage repairs timing, so the database was not touched by
  it, but the stage's last reports read -147.0 ps of hold on the
  ``ring_clk`` to ``clk`` crossings. The stage now writes the constraints
  before, and puts every hold exception back after.

Run 46 (``2d9132d``, main build, 7 threads)
-------------------------------------------

The top alone, on the lane views of run 39. Figures are from the flow's
own reports; the run's databases were lost with the machine before its
final stage, so it has no sign-off.

- Placement: setup +7.9 ps.
- Clock tree (``564161e``): 3 leaf nets split, 5 buffers (2 repeaters).
  ``clk`` registers 557.5 / 611.1 / 703.6 ps (min / mean / max) at SS,
  port registers about 600 ps mean, ``ring_clk`` 355.4 / 479.1 /
  492.7 ps. After the tree: setup -35.7 ps, hold -19.1 ps; 3,971 hold
  buffers (scan SI 1,351, port inputs 1,031, lane edge 34, other 1,555).
  Test modes: ``ring_clk`` reset removal -13.7 ps mended, ``clk`` reset
  +5.7 ps at FF.
- Global route: before repair setup -53.5 ps, hold -10.7 ps; hold repair
  3,939 buffers, slow-clock repair of ``ring_clk`` at 60 ps 1,500 buffers
  on 716 endpoints. After: setup -8.3 ps (``s_axis_tdata`` into
  ``u_ingress``), hold -3.9 ps on estimated wires; 48,697 cells, 9,406
  hold buffers in all (scan SI 5,957, port inputs 1,040, lane edge 91,
  other 2,318). The stage's in-run reports read -147 ps of hold, the
  exception fault above; the database was rebuilt with ``2d9132d``'s
  script and came out byte-identical.
- Detailed route: 2 h 04 min, 11,535 violations after the first pass,
  then 1,253, 697 ... 0.
- ECO (capture mode, routed lane views, extracted): 94 endpoints under
  30 ps of setup guarded; 6 slew violations (``row_data[161]`` 196 ps
  against 150 ps, the rest 329 to 365 ps against 320 ps) got 4 buffers and
  1 resize; 7 endpoints under 1 ps: ``u_clk_reset_sync`` removal -5.2 and
  -3.9 ps at FF, lane-port scan SI -3.3, -2.1, -1.8 ps at FF, 2 egress
  endpoints at 0.3 and 0.7 ps; 6 hold buffers. 11 cells new or resized,
  24 nets rerouted. The router's first pass held 381 violations at 70%
  after 19 minutes and was stopped: too slow to land. No ``ring_clk``
  endpoint was short (T15) and the split feeds' slew was gone (T12).

Decision: the ECO stays out of both chains (``ECO_scx_top`` = 0). What the
route leaves (about -5 ps of removal and -3 ps of hold at FF, the slew
pins above) goes to sign-off as it is and stays listed.

Run 47 (``2d9132d``, the lane in a clone, 8 threads) reached its detailed
route with +14.5 ps of setup at the global route (run 39: +14.7 ps) and
131 slow-clock hold buffers on ``ring_clk``; it and run 46's databases were
lost with the machine before either ended. Run 48 (:doc:`make_signoff_48`)
rebuilt both levels.
