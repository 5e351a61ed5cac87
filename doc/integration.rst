Integration notes
=================

Brucite-SCX is delivered as one hard macro, ``scx_top``, 625.968 x 222.48
um, that contains six copies of the hard macro ``scx_lane`` (161.136 x
95.04 um). You place ``scx_top`` whole. This page gives what you need to
place it, time it, feed it and test it. Each figure names the run and
commit that made it. The runs are recorded in ``runs/``.

The design is not signed off, and release 1.0 has not been made. The lane
of the current RTL (``a890453``, runs 62 and 64, ``runs/make_signoff_62.rst``
and ``runs/make_signoff_64.rst``) signs off in a ``make signoff`` from a
clean checkout. The top of run 62 stopped in its timing ECO's route, and
run 64 was stopped before the top's sign-off; trial sign-offs of the top
on run 62's route are in run 64's record. The top's figures below are of
run 58 (``4d4cf0e``, ``runs/make_signoff_58.rst``), a top built on the lane
before design review T39 and T41, whose sign-off failed on two egress
hold endpoints (T37, since mended in the ECO) and on a test-mode reset
bound (T38, since mended in the constraints). The top's sizes above are
run 62's floorplan. Figures that name run 56 or earlier (``50024bb`` and
before) are of the design before the lane's throughput and reset repairs.
The release notes list what is open.

Pins
----

The top's signal pins are placed by ``flow/floorplan_top.tcl``. Pins on the
west and east edges are on M4, pins on the south edge on M5. The positions
below follow from that script and the die of commit ``80f57f6`` (runs 32
and 33). Exact pin shapes are in the top's LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Where
   * - west
     - ``s_axis_tdata[255:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - within 80 um of the spine's centre line (y = 111.24 um)
   * - east
     - ``m_axis_tdata[255:0]``, ``m_axis_tkeep[31:0]``,
       ``m_axis_tdest[4:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - within 80 um of the spine's centre line
   * - south
     - ``clk``
     - x = 398.35 um, the channel between lane columns 1 and 2, where the
       clock comes up to the spine
   * - south
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
       ``ring_out_valid``, ``ring_clk``, ``ring_rst_n``, ``rst_n``,
       ``test_mode``, ``scan_en``; ``scan_in`` and ``scan_out`` 0 to 2
       (lane 0), 9 to 11 (lane 3) and 18 to 20 (the top's own chains)
     - the west zone, x = 3.1 to 59.1 um
   * - south
     - ``scan_in`` and ``scan_out`` 3 to 5 (lane 1) and 12 to 14 (lane 4)
     - x = 222.7 to 225.7 um, the channel between lane columns 0 and 1
   * - south
     - ``scan_in`` and ``scan_out`` 6 to 8 (lane 2) and 15 to 17 (lane 5)
     - x = 393.9 to 396.9 um, the channel between lane columns 1 and 2,
       west of ``clk``

Port functions and widths are in :doc:`interface`. The block routes
signals on M1 to M7 and uses M8 and M9 for power over its whole area. Its
LEF is written with the occupied layers bloated, so it blocks each of these
layers over the whole die, as the lane's LEF blocks M1 to M6.

Clocks
------

``clk`` runs at 1.0 GHz in the functional mode and at 100 MHz in scan shift
and capture. ``ring_clk`` runs at 100 MHz in every mode and is asynchronous
to ``clk``. Both are buffered inside the block. The lanes' ``clk``
pins are fed by a trunk in the spine, balanced so that the lanes' flops
(pin arrival plus the lane's own tree, 286 ps mean at SS in run 48) tick
with the top's own registers.

.. list-table:: ``clk`` arrival at the top's registers, from the ``clk`` pin, final database of run 48 (``2f2863e``), extracted
   :header-rows: 1

   * - Registers
     - Count
     - SS late, min / mean / max (ps)
     - FF early, min / max (ps)
   * - all
     - 8,967
     - 534.2 / 582.9 / 682.8
     - 301.2 / 392.5
   * - on input ports
     - 532
     - 534.3 / 568.4 / 596.0
     - 302.0 / 355.9
   * - on output ports
     - 269
     - 534.3 / 568.8 / 596.0
     - 304.2 / 355.9

The lanes' ``clk`` pins are reached at 247.3 to 265.1 ps at SS (138.2 to
147.9 ps at FF), their ``ring_clk`` pins at 275.9 to 485.5 ps at SS. The
top's ``ring_clk`` registers tick at 275.9 / 458.9 / 485.5 ps at SS. The
sign-off run on the same database measured a mean ``clk`` arrival of
544 ps at SS (418 ps at TT, 348 ps at FF), 139.0 ps of skew, port
registers within 43.8 ps of the mean (50 ps allowed), and a mean
``ring_clk`` arrival of 432 ps at SS. It takes each register midway
between its early and late arrival, so its figure is lower than the
flow's late arrivals above.

Every port budget below counts from the mean clock arrival of the block's
registers, not from the ``clk`` pin. Your registers that talk to the
``s_axis`` and ``m_axis`` ports must therefore be clocked about 545 ps (SS)
after the block's ``clk`` pin, or you lose the difference from the budget.
Note that this latency is large, and that its 5% derates open about 55 ps
between a port and its register at SS (run 48).

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously. Each pin goes only to the clear pins of two-flop reset
synchronizers, the top's and each lane's own, so in the functional mode
the pins need no timing relation to the clocks. The constraints bound them
to 1 ns and time no hold. ``rst_n`` also clears one synchronizer on
``ring_clk`` in each lane's ring node, so that the node refuses a BIST start
as soon as ``rst_n`` asserts. The reset of each domain acts alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Every ``clk`` register, in the top and every lane, returns to its
       reset value. Rows in flight, staged rows, queued tokens and open
       blocks are dropped, and a block being sent stops without its
       trailer. ``s_axis_tready`` and ``m_axis_tvalid`` fall with the pin.
       The configuration is kept.
     - The ``clk`` copy of the configuration is reloaded (31 to 52 ns in
       the specification's scratch bench) before ``s_axis_tready`` rises.
       Sequence numbers restart at 0.
   * - ``ring_rst_n``
     - The ring nodes and the configuration registers return to their
       reset values. Frames on the ring are lost, ``ring_out_valid`` is low
       and ``ring_in_*`` is ignored. Rows keep flowing on the old ``clk``
       copy of the configuration.
     - A frame whose byte 0 is sampled at the third ring edge after
       release or later is served. The reset values take effect at a row
       boundary and are in force 100 ring cycles (1 us) after release.

In the scan modes ``test_mode`` bypasses the synchronizers, so the resets
are timed like data there (2.5 ns maximum, 0 ns minimum). The lane meets
removal at that minimum (run 48: lane hold and removal +1.6 ps at FF in
every mode). The top does not yet: -1.8 ps at FF on ``rst_n`` into
``u_clk_reset_sync.stage1`` (run 48, sign-off). Until it does, release a
reset in the scan modes no sooner than 2 ps after the clock edge.

Bring-up
--------

1. Hold both resets low for at least two cycles of each clock, then release
   them in any order.
2. Read ``ID`` (address 0x00) of node 0 and of each lane through the ring to
   check the chain. ``LANES`` (0x01 of node 0) reads 6.
3. Program ``KEY_OFFSET`` and the 64 ``BUCKET_MAP`` entries, or keep their
   reset values, which spread the buckets evenly over the destinations.
4. Wait for ``STATUS`` bit 1 of node 0 (the ``clk`` copy loaded), then send
   rows. ``s_axis_tready`` stays low until then.

Each destination's output is a sequence of blocks that decode on their
own. A block starts with a header word and ends with a trailer word in the
beat that has ``m_axis_tlast`` set. Beats of different destinations
interleave, so sort them by ``m_axis_tdest``. After ``rst_n`` a block may
stop without its trailer, so discard a block whose trailer does not arrive
before the next header of its destination.

Port budgets
------------

The constraints of each mode are ``constraints/scx_top/func.sdc``,
``shift.sdc`` and ``capture.sdc``. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loads 5 fF. Setup carries 30 ps of
uncertainty and hold 10 ps, with 5% of on-chip variation (10% on the
SRAMs). The figures are the time outside the block, counted from the mean
register arrival of the port's clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, maximum / minimum
     - ``shift`` and ``capture``, maximum / minimum
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in)
     - ``clk``
     - 650 ps / 0
     - 5 ns / 0
   * - ``s_axis_tready`` (out)
     - ``clk``
     - 650 ps / 0
     - 5 ns / 0
   * - ``m_axis_*`` (out), ``m_axis_tready`` (in)
     - ``clk``
     - 450 ps / 0
     - 5 ns / 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns / 0
     - 5 ns / 0
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 300 ps / 0
     - 5 ns / 0
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 5 ns / 0
     - 5 ns / 0
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - asynchronous, 1 ns to the synchronizers, no hold
     - 2.5 ns / 0
   * - ``test_mode``, ``scan_en``
     - static
     - both 0
     - ``test_mode`` 1, ``scan_en`` 1 in shift and 0 in capture

The row input meets its setup budget in run 48's sign-off (``2f2863e``);
the top's worst setup miss is -15.2 ps at SS on 3 endpoints from
``m_axis_tready`` into the egress data register, so the block needs
``m_axis_tready`` about 16 ps earlier than its budget gives until that is
closed. Flat timing of the whole block on the final databases (run 48)
misses setup by 51.7 ps (``u_clk_reset_sync.stage2`` into
``s_axis_tready``) and hold by up to 64.9 ps (``scan_in[19]`` into a row
input's scan input at SS), so the output ``s_axis_tready`` may come up to
52 ps later than its budget, and a scan input needs 65 ps of hold outside
the block.

Supply
------

The block's supply pins are VDD and VSS on its M9 straps (1.6 um wide,
6.25 um apart). Bumps stand on a 50 um grid centred on the die, 12 columns
by 4 rows, with centres at x = 37.985 + 50i um and y = 36.24 + 50j um.
VDD and VSS alternate like a checkerboard, with VDD at the south-west
corner (i + j even), 24 bumps of each net. Each 25 um pad feeds its net's
M9 straps at 16 crossings with M8. These 384 feed points per net are listed
in ``signoff/scx_top.toml`` and checked against the grid by
``scripts/check_floorplan.tcl`` (13 of 13 items pass at ``80f57f6``, run
33's own checks).

The top's sign-off measured 333.3 mW at TT on the sustained workload (run
33). That counts each lane at 51.4 mW, of which 40.4 mW is the internal
power of the SRAMs' typical view (lane run 25). The IR maps count the
SRAMs at the specification's estimates instead, which gave a block peak of
151.19 mW on the routed top of run 27 (``9601748``).

IR drop and its share
---------------------

Static IR drop at 1.25 times peak power may be 3% of 0.7 V on each rail.
A lane's drop adds to the top's drop at the lane's supply pins, so the
specification shares the limit out as 0.63% to the lane and 2.38% to the
top. Each map takes every cell at 1.25 times its own power on the sustained
workload, from each level's sign-off power run. The top's map draws from
ideal sources at the feed points and the lane's from its M6 supply pins.
Drop in your package, bumps and anything above M9 is not included, and you
must budget it yourself.

.. list-table:: Worst static drop at 1.25 times peak, in percent of 0.7 V
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run and commit
   * - ``scx_lane``
     - 0.63
     - 0.322
     - 0.345
     - run 62 (``a890453``), own checks
   * - ``scx_top``
     - 2.38
     - 1.195
     - 1.096
     - run 58 (``4d4cf0e``), own checks
   * - both
     - 3.0
     - 1.517
     - 1.441
     - sum of the two rows (of two runs)

Both maps are estimates: the SRAMs have typical views only, and their
power is taken at 1.5 mW per 128x64 and 2.5 mW per 256x128 macro.
The worst pins of the two levels lie in different places, so the sum
bounds the block's drop from above. The block's own figure has not been
computed. The sign-off's own IR check, at its own power and limits, passes
at both levels (lane 0.488% in run 62, top 1.277% in run 58).

Test access
-----------

Every ``clk`` and ``ring_clk`` register except the reset synchronizers and
the first stages of the crossing synchronizers is on a scan chain. The
chains are stitched after placement, so they exist only in the final
netlists. The RTL ties ``scan_out`` low. ``scan_en`` drives the test enable
of every clock gate, and ``test_mode`` bypasses the reset synchronizers.

.. list-table:: Chains of the top, final netlist of run 48 (``2f2863e``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``3i``, ``3i+1``, ``3i+2`` (lane ``i``'s chains 0 to 2)
     - ``clk``
     - 2,699, 2,699, 2,700
   * - 18, 19 (the top's own)
     - ``clk``
     - 4,481, 4,482
   * - 20 (the top's ``ring_clk`` registers, then chain 3 of lanes 0 to 5)
     - ``ring_clk``
     - 566

All 21 chains shifted in simulation on that netlist (run 48), with the
lanes as shift registers of their walked lengths, and the lane's four
chains shifted on its own final netlist (run 48). In the lane, chains 0, 1
and 3 come out inverted and chain 2 true. The longest chain sets a load at
4,482 shift cycles, 44.8 us at 100 MHz. Capture has not been simulated.
The top's equivalence check passes (run 48).

Each lane runs March C- on its six SRAMs at ``clk`` through its ring node.
Write 1 to ``BIST_CTRL`` (0x02) of the lane's node while the lane is idle,
for example before traffic starts or after a batch has drained. A start on
a busy lane or while ``rst_n`` is asserted is refused with status 2. Poll
``BIST_STATUS`` (0x03) until bit 1 (done) is set, then check bit 2 (fail)
and bits 6:4 (the first failing macro: 0 staging, 1 hash table, 2 to 5
history banks). One run takes 2,566
``clk`` cycles. Rows sent to a lane in BIST wait in its row buffer. The
``bist`` and ``bist_fault`` runs passed in the lane's sign-off (run 48),
and ``scripts/bist_netlist.sh`` ran BIST through the ring on the top's
final netlist with the lane's final netlist in all six places: every lane
passed, and a planted hash-table fault was reported by lane 5 alone
(run 48).

Views
-----

``make handoff`` gathers the views and constraints of both levels from
``build/LEVEL/`` into ``build/handoff/LEVEL/``, once ``make gds-LEVEL
views-LEVEL`` has made them. It writes ``MANIFEST.txt`` in each level's
folder with each file's size, SHA-256 and the project's own reader, and it
fails on any file that is missing or empty.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - the level's layout with the stock cells, and at the top the lane's
       GDS as well. The SRAMs are the kit's abstract models and stay empty
       cells.
   * - LEF
     - ``abstract/LEVEL.lef``
     - outline, pins and blockages of the routed level
   * - Liberty
     - ``abstract/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS (0.63 V, 100 C), TT and FF. Each is written in its own session
       from the functional constraints without ``set_driving_cell``, with
       propagated clocks and extracted parasitics. ``clk`` carries its
       insertion delay as ``min_clock_tree_path`` and
       ``max_clock_tree_path``, and every data input a 150 ps
       ``max_transition``. An arc from a clock to an output holds one
       delay: in the SS view (for setup) that of the output's longest
       path, in the TT and FF views (for hold) that of its shortest
       (``flow/abstract.tcl``, from ``c9f37fc``; design review T24). Hold
       at SS and setup at TT and FF on a level's outputs are therefore
       read too well from the views: flat timing covers them.
   * - Netlist
     - ``6_final.v``, ``6_final_pg.v`` (with supply pins)
     - the top instantiates ``scx_lane`` by name, so you read the lane's
       netlist with it
   * - Parasitics
     - ``6_final.spef``
     - one extraction (OpenRCX with the kit's rules), read at every corner.
       The lane's is read once for each lane instance.
   * - Constraints
     - ``constraints/LEVEL/func.sdc``, ``shift.sdc``, ``capture.sdc`` and
       the ``constraints/common/`` files they source
     - the sign-off's modes. The files source ``/opt/signoff/sdc.tcl``,
       installed with the sign-off command, for ``at_mean_arrival``. You
       need that file, or your own reference for the port budgets, to read
       them.

The Liberty views hold the functional mode only, with ``test_mode`` and
``scan_en`` at 0. The scan modes are timed in the sign-off and in flat
timing. The lane's 304 ps is its ``max_clock_tree_path`` at SS (routed
lane of ``9e13afc``). The lane's hand-off was made from the lane of run 34
(``264498c``), and its GDS and constraints carry the same SHA-256 as the
files signed off in that run (hand-off record in ``runs/``). The top's hand-off is pending, because no
routed top is kept in the build folders now.

Typical-only SRAM views
-----------------------

The kit gives ``fakeram_256x128`` and ``fakeregfile_128x64`` one typical
Liberty view and no layout. The flow reads that view at SS, TT and FF and
derates it by 10%. Both give data 218 ps after the clock (240 ps with the
derate) and want 50 ps of setup. The following therefore rest on it and are
estimates:

* every SS and FF path into or out of an SRAM, among them the lane's worst
  setup path at SS (+25.5 ps into the staging macro's ``wd_in[3]``, run 39);
* the lane's Liberty views, whose arcs through the SRAMs carry the typical
  view at every corner, and flat timing of the block;
* the sign-off power (40.4 mW of each lane's 51.4 mW), and the IR maps,
  which count the SRAMs at the specification's estimates (1.5 mW a 128x64
  and 2.5 mW a 256x128);
* DRC and LVS inside the SRAMs, which are empty cells in the GDS, and the
  BIST runs, which use the behavioural models in ``tb/macros``.

When you substitute real SRAM views, the lane must be timed again, its
views written again, and both levels signed off again.
