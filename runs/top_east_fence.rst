Top: the lane ports in the east zone
====================================

Runs 40 and 41 (:doc:`top_spine_density`) showed a global route that
detoured nets out of a full spine. This record follows the fix: the lane
ports, the merge and the egress are fenced into the east zone for global
placement (``flow/place_fence.tcl``, ``PLACE_FENCE`` in
``flow/scx_top/config.mk``), and the runs that judged it.

Where the demand was
--------------------

The lanes block M1 to M6 over their outlines and M7 is vertical, so
between the two end zones the spine's 30.24 um hold the only horizontal
tracks: M2, M4 and M6. Counted from the placed nets' bounding boxes, the
nets that cross one vertical cut of the die (signal nets, clock nets
apart):

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - Run 41, tree database
     - Run 43, global placement
   * - 100
     - 423
     - 309
   * - 200
     - 563
     - 457
   * - 300
     - 562
     - 453
   * - 400
     - 931
     - 594
   * - 440
     - 1,040
     - 576
   * - 480
     - 860
     - 316
   * - 540
     - 761
     - 435

In run 41 the six lane ports sat in the spine's east half (their
registers' mean x 422 to 513 um) with the merge at 407 um and the egress
at 603 um, so the six 262-bit beat buses into the merge ran along the
spine. The lane's token output is 69 bits wide against the port's
262-bit beat, so the ports belong with the merge, where their wide side is
short.

The fence
---------

``flow/place_fence.tcl`` seeds a fence from instance names
(``gen_port*``, ``u_merge*``, ``u_egress*``; 5,907 cells by name) and
gives the unnamed logic cells a side by a majority of their neighbours
over nets of at most 32 pins. Registers outside the patterns hold no side.
On this netlist three rounds settled, with 20,735 cells (3,495 um2) in the
east zone's 12,858 um2. The region is exclusive and holds for global
placement only: it is removed before ``3_1_place_gp.odb`` is saved, so that
the legalizer, the tree and the repairs place their cells freely.

Run 43: trial on run 41's scan database
---------------------------------------

``flow/place_global.tcl`` with the fence, then the stitch, placement, the
tree and the global route, at 7 threads in a build folder of its own, on
run 41's ``2_3_scan.odb``. Run 44 (below) rebuilt the same top from
synthesis at ``39ed49e`` and its databases came out the same to the byte
up to placement, so its figures stand for both up to the tree.

The worst cut fell from 1,040 to 594 nets. Placement's congestion estimate
cleared its overflow in 3 extra iterations (about 20 in run 41), with
618,155 um of wire (514,033 um).

Run 44: the top from synthesis at ``39ed49e``
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Note
   * - Global placement
     - -121.9
     - not timed
     - 36,154
     - run 41: -134.0
   * - Placement
     - -56.1
     - -1.7 (no tree)
     - 34,476
     - ``scan_in[15]`` into lane 5, 615 ps of wire from the south-west corner
   * - Clock tree
     - -42.0
     - +8.1; +5.3 in capture and shift
     - 43,855
     - ``scan_in[15]`` into lane 5; lane 0's ``tok_valid`` into lane port 0's
       ``fifo_count`` -26.5
   * - Global route, before repair
     - -57.6
     - -14.9
     -
     - ``m_axis_tvalid``; 694,063 um of wire, 11 extra iterations, no
       overflow left (run 41: 764,141 um, all 50 iterations, -1,352.0 ps)

The tree added 2,342 delay buffers (3,862 in run 41) and 4,632 hold
buffers with the test-mode repairs (run 42: 5,321). By endpoint class
(``scripts/hold_buffers.tcl``): scan inputs 1,375, port inputs 1,034, lane
edge 33 (run 42: 437), other 2,190. The lanes' flops stand at 622.7 ps at
SS, the top's leaves from 569.6 to 731.9 ps (mean 619.9 ps).

The global route's repairs stopped inside ``repair_timing -setup`` with
``GRT-0228`` (an edge's usage of 65535, that is, below zero, at gcell
(104, 2), x 59.3 um and y 1.1 um, beside the south-west scan ports, whose
70 pins stood one M5 track apart in 3.4 um). Two recoveries inside the
same program failed and were stopped or ended:

- routing every net again and repairing once more: the incremental
  router, its state lost, placed and routed each hold buffer alone, and
  about 30 of 4,165 endpoints took over 25 minutes;
- ending the incremental session first, then repairing on placement
  estimates: ``global_route -end_incremental`` aborted the program
  (``findCongestedEdgesNets``, a vector index out of range).

``flow/global_route.tcl`` therefore has no recovery: the stage stops
with the router's message. A third trial, the repairs on a complete route
without the incremental session, went through the router's updates too
(``updateDirtyRoutes``) and was stopped in its hold repair (see run 45).

Run 45: each column's scan ports in its channel
-----------------------------------------------

Lane ``i``'s three clk chains enter on ``scan_in[3i..3i+2]`` and leave on
``scan_out[3i..3i+2]``. With every scan port in the south-west corner, the
chains of the far column ran about 600 um, and ``scan_in[15]`` into lane 5
missed setup by 56.1 ps at placement in run 44. Run 45 (``6dc43a7``, 7
threads, a build folder of its own on the same lane views) puts the ports
of columns 1 and 2 on the south edge in the channel west of their column,
clear of the clock pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Note
   * - Global placement
     - -84.7
     - not timed
     - 36,080
     -
   * - Placement
     - +7.9
     - -1.6 (no tree)
     - 34,330
     - 609,279 um of estimated wire, 4 extra iterations
   * - Clock tree
     - -35.7
     - -18.6 after legalization (+10.0 before it); +5.1 capture, +6.7
       shift
     - 43,129
     - 3,979 functional and 43 capture hold buffers; the legalizer moved a
       cell 67.4 um
   * - Global route, before repair
     - -54.2
     - -11.9
     -
     - 688,749 um of wire, 11 extra iterations, no overflow left
   * - Global route, after repair
     - 0.0
     - -4.8 (10 endpoints, lane 2's and lane 5's tokens into their ports'
       FIFO words)
     - 47,215
     - 146 repair buffers; 3,908 hold buffers on placement estimates
       (4,256 endpoints)

Hold buffers at the tree, by endpoint class (``scripts/hold_buffers.tcl``
on run 45's ``4_cts.odb``): scan inputs 1,370, port inputs 1,031, lane
edge 46, other 1,575, total 4,022 (run 44: 4,632; run 42: 5,321; run 40:
13,048). Scan neighbours on different clock leaves: 1,381 of 9,316, with
no hold buffer between neighbours on a shared leaf.

The incremental router did not stop this time. Its hold repair on the
global route's parasitics, as the flow then had it, made the router look
for congested nets again after each buffer
(``grt::FastRouteCore::getCongestionNets`` under ``updateDirtyRoutes``, read
with a debugger), and after 20 minutes had not printed its tenth of 3,924
endpoints. The same stage on run 44's tree database with the repairs on a
complete route and no incremental session sat in the same place. Both were
stopped, and the top now repairs hold at the global route on placement
estimates with its 15 ps margin (``GRT_HOLD_PARASITICS``, ``a7270f6``),
which took under four minutes. Run 45 took that setting from the
environment, equal to ``a7270f6``'s configuration, so that its earlier
stages were kept; its flow files are otherwise those of ``a7270f6``.

Run 45's detailed route
-----------------------

``flow/route.tcl`` at 7 threads took 2 h 18 min of wall time (14 h 38 min
of processor time, 14.6 GB at its peak). Its violations after each pass
were 11,597, 1,155, 612, 8, 2, 2 and 0 (run 33: 14,303 after the first
pass, 1 h 34 min at 8 threads). The routed wire came to 612,902 um with
447,297 vias.

The final stage's own report, on the extracted parasitics (SS setup, FF
hold, functional mode): setup -36.7 ps, three endpoints, all lane 0's
``tok_valid`` into lane port 0's ``fifo_count``, the cost of the fence:
lane 0 stands at the west end and its port in the east zone, about 430 um
away; hold -20.3 ps (TNS -255.1 ps). 47,215 cells. The clock report
(``reports/final_clock.txt``): the top's 8,967 clk registers at 523.5 /
582.0 / 670.3 ps at SS (skew 146.8 ps), the port registers at 566.6 ps
mean (77.1 ps skew), the lanes' clk pins at 269.0 to 284.1 ps, so their
flops at about 575 to 590 ps with the lane's 304 ps; ``ring_clk``
registers 329.8 to 493.0 ps.

Run 45's own checks on its final databases
------------------------------------------

- BIST through the ring (``scripts/bist_netlist.sh``, run 45's
  ``6_final.v`` with run 39's lane ``6_final.v`` in all six lane places,
  Verilator, 311 s to compile): ``bist`` every lane 02; ``bist_fault``
  every lane 16; ``bist_lane`` lanes 0 to 4 pass and lane 5 reports its
  hash table (16). BIST NETLIST PASS.
- Scan shift (``scripts/scan_shift.sh --level top --lane-model chains``,
  the lanes as shift registers of the lengths walked in the final lane):
  20 of 21 chains pass; chain 20 (``ring_clk``, 566 flops through the six
  lanes and the top's 356) read unknown at ``scan_out[20]`` from cycle 566
  on. SCAN SHIFT FAIL. The stitch had left the name ``scan_out[20]`` on the
  net of the chain's driver (``output631``), and the netlist written for
  the simulation takes that net for the port's bit, which the port buffer
  drives too. The same database with only that net renamed
  ``scan_out_chain_20`` shifts chain 20 through all 566 flops with 0
  errors, and the whole shift of that database passes on all 21 chains
(SCAN SHIFT PASS). The stitch renames it since ``56d490e``; run 45 was not
rebuilt.

Run 45's sign-off, by groups
----------------------------

For lack of time the sign-off ran as three runs beside each other on the
final databases (``signoff run signoff/scx_top.toml --only ...``, each
with an ``--out`` of its own: timing at 6 cores; drc and lvs at 4;
function, logic, layout and project at 4), with the routed lane's views and
its record run (run 39) beside them. None of the three is a whole run, so
none gives a verdict for the level. What had ended when this record was
written:

- pass: lock, size, design, bench (16 of 16), placement, coverage,
  crossings, gatesim (24 of 24), grid, macros, power, mutants, ir (the
  sign-off's own static drop, 384 feed points a rail), lvs (7 of 7,
  traced to the lane pins), parasitics, corners, exceptions, constrained,
  sdc;
- ``clocks``: 23 of 24 items pass; port skew 52.4 ps against 50 ps in
  func at SS (``u_egress.out_beat[293]`` at 490.5 ps against the port
  registers' mean 543 ps, 18 of 533 port registers over). The lane-port
  clock slew of run 33 (90 ps against 60 ps) no longer fails;
- ``equiv``: every point proved equal; it fails only because the pending
  row for lane 0's rewired ``scan_in[3]`` no longer has anything under it
  (the stitch now rewires only ``scan_out[20]``). The row is removed;
- ``rtl``: every point equal, 6 of 30,248 compare points (the CRC's
  ``u_ingress.s2_bucket``) on 20,000 random cycles rather than proof; it
  fails only on its two stale pending rows, which are removed;
- ``structure``: fails on ``scan_out[20]`` (drivers that can fight), the
  net name described above;
- ``slack``: setup passes in every mode and corner, +16.7 ps at worst (the final stage's own
  -36.7 ps read the lane's global-route views, whose clock insertion is
  14 ps later than the routed lane's). Hold misses by 20.3 ps at SS,
  13.2 ps at TT and 9.1 ps at FF in every mode, 20 to 29 of 20,343
  endpoints, all ``ring_clk`` scan neighbours in the ring node's
  configuration registers (``ring_bucket_map[307]`` into
  ``ring_bucket_map[27]``'s SI): the ``ring_clk`` registers spread from
  329.8 to 493.0 ps at SS once routed. Removal misses by 10.6 to 11.6 ps
  in the test modes, ``rst_n`` into ``u_clk_reset_sync.stage1`` (2 of 4
  endpoints);
- ``electrical``: three pins over their slew limit at SS, one at TT and
  FF: ``clkbuf_split_1/A`` (386 ps against 320 ps), the input of a buffer
  that the tree script's leaf split added, whose feeding wire the script
  does not bound, and ``gen_lane[5].u_lane/row_data[161]`` (189 ps against
  the lane pin's 150 ps).

Later: ``routing`` (6 of 6), ``levels`` and ``goals`` pass; ``faults``
N/A; ``record`` fails because ``runs/signoff.csv`` still holds run 33's
figures (synthesis cells 32,138 against 30,363, wire 612,900 um against
452,550 um); the group run was not a ``--record`` run. ``drc`` was still
running at landing and was cut by the stop: not recorded. The timing run's last
line: SIGNOFF PARTIAL, 5 passed, open: slack, clocks, electrical. The top's own IR map, flat timing and hand-off
views of run 45 were not run.
