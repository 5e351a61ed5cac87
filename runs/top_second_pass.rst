Top, second pass (hoisted clock balance)
========================================

The top was built again from synthesis at commit ``80f57f6`` in the main
build, on the lane views that the routed lane of ``9e13afc`` wrote (the
same files a clean checkout of ``767b8bd`` writes, see
:doc:`reproducibility`), at 8 threads beside the clean-checkout run. What
changed from :doc:`top_route`: the hoisted leaf balance with the port
registers' leaves included and a repeater every 150 um on the lane trunk
(:doc:`top_clock_tree`), hold repair repeated up to three times, 15 ps of
hold margin and 20% of slew margin at global route, and a port buffer on
each scan input that the RTL leaves unread (``scan_in[18]`` and
``scan_in[19]`` got one). The legalizer window and hold-buffer limit are
the same as before, now set in ``flow/scx_top/config.mk``.

Stages
------

Figures from each stage's summary in ``build/scx_top/reports`` (estimated
wires until the final stage, which extracts them; SS for setup, FF for
hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Run 27 (9601748) for comparison
   * - Placement
     - -14.7
     - -14.7
     - -24.4 (no tree)
     - 31,694
     - -14.7 setup
   * - Clock tree
     - -61.0
     - -1,604.2
     - +8.2
     - 45,863 (10,190 hold buffers, one repair call sufficed)
     - -47.3 setup, +6.1 hold, 48,452 cells
   * - Global route
     - -36.2
     - -264.2
     - -11.7
     - 49,773 (3,870 more hold buffers)
     - -55.8 setup, -10.9 hold
   * - Final, extracted
     - -37.2
     - -57.5
     - -18.3
     - 49,773
     - -56.3 setup, -14.9 hold, 49,008 cells

Global routing had no overflow (11.08% of the resources used, 517,648 um of
wire). The detailed route took 1 h 34 min at 8 threads, its violations
after each pass 14,303, 1,937, 1,398, 52, 18, 17, 17, 2, 2, 2, 2 and 0.

The worst paths of the final stage: setup at SS from
``gen_port[3].u_lane_port.beat_valid`` into the enable of its beat clock
gate (-37.2 ps), ``s_axis_tvalid`` into the input gate's enable (-13.1 ps,
-63.2 ps in run 28's sign-off) and lane 4's ``scan_out`` to
``scan_out[14]`` (-7.3 ps); hold at FF on ``s_axis_tdata[26]`` into
``in_data[26]`` (-18.3 ps), then row-bus and lane-port paths up to
-8.4 ps. A clock gate is clocked ahead of its registers by its own subtree
(about 100 ps), so a path into its enable has that much less time than a
path into a register.

Clock tree, final
-----------------

From ``build/scx_top/reports/final_clock.txt`` (``flow/clock_report.tcl``,
extracted):

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF min / max (ps)
     - Run 27 at SS, mean and skew
   * - registers
     - 8,967
     - 610.5 / 683.9 / 745.0
     - 134.5
     - 339.9 / 400.3
     - 710.5, 194.8
   * - input port registers
     - 266
     - 644.4 / 672.3 / 705.7
     - 61.3
     - 357.2 / 400.1
     - 609.3, 106.9
   * - output port registers
     - 268
     - 666.7 / 690.2 / 698.0
     - 31.3
     - 360.5 / 376.3
     - 610.4, 99.7

The port registers' means are now 11.6 ps before and 6.3 ps after the
registers' mean at SS, against 101 ps before in run 27.

Whole sign-off (run 33)
-----------------------

``signoff run -j 8 signoff/scx_top.toml --record`` on this top, beside the
clean-checkout run, took 66 minutes (DRC last, at 3,961 s) and ended::

    SIGNOFF OPEN scx_top (not signed off): 23 passed; open: equiv, rtl, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC (258 rules, 0 violations), LVS, routing, IR (1.256% VDD, 1.213% VSS
against the configured 1.9%), power (333.3 mW at TT on the workload),
gatesim, mutants (30 of 30, control 18 of 20) and coverage (98.92% lines,
98.70% branches) pass. Against run 28:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 28 (9601748)
     - Run 33 (80f57f6)
   * - ``clocks``, port skew at SS
     - 101 ps, 525 of 533 port registers over 50 ps: fail
     - 35.5 ps, 0 over: pass (26.3 ps at TT, 29.3 ps at FF)
   * - ``clocks``, clock slew at TT
     - 88 ps at 4 lane-port flops
     - 90.0 ps at 5 lane-port flops (``gen_port[0].u_lane_port.beat_dest[0]``), against 60 ps: open
   * - ``clocks``, latency and skew
     - not recorded
     - 642 ps mean arrival at SS, 127.5 ps skew
   * - ``electrical``
     - 12 pins over their slew limit (the trunk's column 0 buffer 509 ps), ``scan_in[18]`` with no port buffer
     - 2 pins over, both on ``scan_in[6]``'s feed into lane 2 (360 and 356 ps against 320 ps); port buffers pass: open
   * - ``slack``, setup
     - -63.2 ps, 8 endpoints
     - -41.7 ps (``s_axis_tvalid`` into the input gate's enable), 165 endpoints, 1.154 ns in all, most of them ``s_axis_tdata`` into ``in_data``: open
   * - ``slack``, hold
     - -14.9 ps at FF, 53 endpoints
     - -8.4 ps at FF (15 endpoints), -4.0 ps at TT (2): open
   * - ``slack``, removal in the test modes
     - -4.5 ps
     - -14.5 ps (``ring_rst_n`` into ``u_ring_reset_sync``): open
   * - ``equiv``, ``rtl``
     - lane 0's ``scan_in[3]``; 6 undecided registers
     - the same: open

The port registers now sit at the mean, and the inputs pay for it: the
port budgets count from the registers' mean arrival, and the 5% early and
late derates on a 642 ps tree open about 65 ps between an input's
reference and its register's clock, so the input registers took hold
buffers at FF that the same inputs' setup at SS cannot spare. The tree's
latency, set by its gated branches and the lanes' 304 ps inside, is what
limits the ports now. The removal miss grew since the reset synchronizer's
clock moved with the balance and the flow still repairs hold in functional
mode only.

Own checks (``scripts/signoff_all.sh --skip-signoff``)
-------------------------------------------------------

Run on the main build after run 33, on both levels' final databases (the
lane's of run 25): 10 of 12 steps pass. Four-state run (13,018 ``clk``
edges), scan shift of the lane (4 chains) and of the top on its final
netlist (21 chains, the lanes as chains of the walked lengths: 2,699 to
2,700 on the lane chains, 4,481 and 4,482 on ``clk``, 566 on
``ring_clk``), the floorplan checks (13 of 13 each), SLVT (lane 3.4%, top
8.5% of 49,773 cells) and the clock reports pass. The top's IR map at 1.25
times each cell's workload power reads 2.277% on VDD and 1.750% on VSS
against 2.38% (2.314% and 1.825% on run 27). Two steps fail as listed:

* ``ir_lane``: 0.890% VDD and 1.162% VSS against 0.63%, as before (the lane
  was not rebuilt).
* ``flat_timing`` (591 s, 3 sessions at a time)::

    mode     corner   setup_ps    hold_ps    cross_setup     cross_hold    slews
    func     ss       -37.2        0.6           -2.7           52.4        3
    func     ff       129.7      -16.8          188.4           -9.0        2
    shift    ss       739.0      -10.5         1156.9           34.4        3
    shift    ff       880.2      -27.7         1667.1          -27.7        2
    capture  ss       739.0      -10.5         1156.9           34.4        3
    capture  ff       880.2      -27.7         1667.1          -27.7        2

  Against the final databases of run 27 (-61.8 ps setup, -14.9 ps hold,
  -4.7 ps across a lane edge, 9 slews), setup is 24.6 ps better and hold
  1.9 ps worse inside the top and 4.3 ps worse across the lane edge. The
  test modes' worst hold is the removal of ``ring_rst_n`` into lane 0's
  ring reset synchronizer, which the flow does not repair.
