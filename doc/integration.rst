Integration notes
=================

Brucite-SCX is delivered as one hard macro, ``scx_top``, that contains
``NUM_LANES`` copies of the hard macro ``scx_lane``. You place ``scx_top``
whole. This page tells you how to connect it, bring it up and use its views.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Connect to
   * - ``s_axis_*``
     - west
     - the query engine's row output; the engine may drive ``s_axis_tdata``
       straight from its projection crossbar, with 650 ps of the cycle used
       outside the block
   * - ``m_axis_*``
     - east
     - the transport; 450 ps of the cycle outside the block each way
   * - ``ring_*``
     - south
     - the register ring of the SmartNIC's control processor, on ``ring_clk``
   * - ``clk``, ``rst_n``
     - south
     - 1.0 GHz core clock and its reset
   * - ``ring_clk``, ``ring_rst_n``
     - south
     - 100 MHz ring clock and its reset, asynchronous to ``clk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - the chip's scan controller; tie ``test_mode`` and ``scan_en`` low in
       functional mode

Supply is VDD and VSS on M9 bumps at a 50 um pitch over the whole block,
the two rails alternating. The block routes signals up to M7 and uses M8 and
M9 for power only.

Bring-up
--------

1. Hold both resets low for at least two cycles of each clock, then release
   them in any order.
2. Read ``ID`` (address 0x00) of node 0 and of each lane through the ring to
   check the chain. ``LANES`` (0x01 of node 0) gives ``NUM_LANES``.
3. Program ``KEY_OFFSET`` and the 64 ``BUCKET_MAP`` entries, or keep their
   reset values, which spread the buckets evenly over the destinations.
4. Wait for ``STATUS`` bit 1 of node 0 (the ``clk`` copy loaded), then send
   rows. ``s_axis_tready`` stays low until then.

The ring and its frame format are described in :doc:`interface`.

Output stream
-------------

Each destination's output is a sequence of blocks. A block starts with a
header word, ends with a trailer word in the beat that has ``m_axis_tlast``
set, and decodes on its own. Beats of different destinations interleave, so
the transport sorts them by ``m_axis_tdest``. Beats of one destination arrive
in order. After ``rst_n`` a block that was being sent may stop without its
trailer: discard a block whose trailer does not arrive before the next header
of its destination.

Memory test
-----------

Each lane has its own BIST, started by writing 1 to ``BIST_CTRL`` of the
lane's node while the lane is idle, for example before traffic starts or
after a batch has drained. Poll ``BIST_STATUS`` until bit 1 (done) is set,
then check bit 2 (fail) and bits 6:4 (the first failing macro).

Hand-off views
--------------

``make gds-lane views-lane`` and ``make gds-top views-top`` build each
level to GDS and write its views in ``build/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS (the top's with the lane cells merged)
     - ``6_final.gds``
   * - LEF abstract
     - ``abstract/LEVEL.lef``
   * - Liberty timing model at SS, TT and FF, each written in a session of
       its own from an SDC without ``set_driving_cell``
     - ``abstract/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Netlist, with and without supply pins
     - ``6_final.v``, ``6_final_pg.v``
   * - Extracted parasitics
     - ``6_final.spef``
   * - Constraints of the final database
     - ``6_final.sdc``

The lane's timing model states its clock insertion delay as the ``clk``
pin's ``max_clock_tree_path`` (304 ps at SS for the routed lane), and every
data input carries a 150 ps ``max_transition``. Feed each lane's ``clk`` so
that the pin arrives that much before the registers it talks to, as the
top's trunk does, and buffer long nets into its pins.
