Brucite-SCX interface
=====================

This page gives what you see at the ports and registers of ``scx_top`` and of
the hardened lane ``scx_lane``, fully enough to verify the block from. The
data formats are in :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``rst_n``
     - in
     - 1
     -
     - ``clk`` domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ``ring_clk`` domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - row, byte ``i`` in bits ``8i+7:8i``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - row valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last row of a batch
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - row accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - up to four words of one destination
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     - 8 bits a word carried, from bit 0 up
   * - ``m_axis_tdest``
     - out
     - 5
     - ``clk``
     - destination of the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - beat holds the block's trailer
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - transport takes the beat
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - register ring input
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - register ring output
   * - ``test_mode``
     - in
     - 1
     -
     - high in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``3*NUM_LANES+3``
     -
     - scan chains

Both AXI4-Stream ports follow the AXI4-Stream rules: a transfer happens in
a cycle in which ``tvalid`` and ``tready`` are both high, and a source that
has raised ``tvalid`` holds it and its data until the transfer.
``s_axis_tready`` may be low for any number of cycles. ``m_axis_tvalid`` does
not wait for ``m_axis_tready``.

With ``m_axis_tready`` held high, the reset bucket map and ``KEY_OFFSET``
0, the block takes at least 0.97 rows a cycle of compressible rows (bytes 0
to 7 random and the rest zero) at ``s_axis`` with six lanes; the
testbench's ``dispatch_rate`` run measured 0.980 to 0.985 over eight seeds
on the RTL of ``0bb95c7``. A lane with four busy destinations takes at
least 0.25 rows a cycle of such rows and sends at least 0.82 token words a
cycle of random rows, whatever traffic came before. The specification's
Throughput section gives the other rates.

Lane ports
----------

The lane's ports are seen only inside ``scx_top``. Every lane port is
registered inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``row_data``
     - in
     - 256
     - row
   * - ``row_dest``
     - in
     - 2
     - local destination of the row
   * - ``row_valid``
     - in
     - 1
     - a row for this lane; sent only with a credit
   * - ``row_last``
     - in
     - 1
     - end of batch, to every lane, in the cycle of the batch's last row
   * - ``row_credit``
     - out
     - 1
     - one row-buffer slot freed (one cycle a credit). A row on
       ``row_valid`` in cycle ``c`` that finds the lane's row buffer empty
       returns its credit at ``c+3`` while fewer than 32 words are staged;
       otherwise in the cycle after its second staging write
   * - ``tok_data``
     - out
     - 64
     - token word
   * - ``tok_dest``
     - out
     - 2
     - local destination of the word
   * - ``tok_end``
     - out
     - 1
     - the word is its block's end word
   * - ``tok_valid``
     - out
     - 1
     - a word; sent only with a credit
   * - ``tok_credit``
     - in
     - 1
     - one word place freed in the lane port's FIFO
   * - ``lane_id``
     - in
     - 3
     - the lane's index, tied at the top
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 8 and 1 each
     - register ring, in on the west short edge, out on the east
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and resets
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

Register ring
-------------

The ring is byte wide and runs on ``ring_clk``. It goes from ``ring_in_*`` at
the top's south pins through the top's node (node 0) and lanes 0 to
``NUM_LANES-1`` (nodes 1 to ``NUM_LANES``), and back to ``ring_out_*``. Each
node delays every byte by one cycle, so a frame returns ``NUM_LANES + 1``
cycles after it was sent.

A frame is 4 bytes on 4 consecutive cycles with ``ring_in_valid`` high. At
least one idle cycle must separate two frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Sent by the host
     - Returned
   * - 0
     - ``{op[1:0], 2'b00, node[3:0]}``; op 1 read, 2 write; a frame with op
       0 or 3 is taken by no node and returns with status 0
     - unchanged
   * - 1
     - register address
     - unchanged
   * - 2
     - write data, or any value for a read
     - read data, else unchanged
   * - 3
     - 0
     - status

The node whose id matches byte 0 carries out a read or write and sets the
status. Other nodes pass the frame unchanged.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - no node took the frame
   * - 1
     - done
   * - 2
     - refused: read-only register, value out of range, or an action that
       the state of the ``clk`` domain does not allow; nothing changed
   * - 3
     - no register at this address; nothing changed

Frame handling
~~~~~~~~~~~~~~

Every byte appears at ``ring_out`` exactly ``NUM_LANES + 1`` ring cycles
after it was at ``ring_in``. Byte 2 returns unchanged for writes, refusals
and frames with status 0 or 3. A node ignores bits 5:4 of byte 0. In a valid
run longer than four bytes, the bytes after the fourth pass unchanged and
nothing they address is done. Writes to a read-only register are refused
(status 2). After ``ring_rst_n`` rises between two ring edges ``e0`` and
``e1``, a frame whose byte 0 is sampled at ``e3`` or later is served.

The top's ``STATUS`` bit 0 reaches the ring 2 to 3 ring cycles after
``rst_n`` asserts, and a lane's idle and BIST status up to 10 ring cycles
late, so read ``STATUS``
before you rely on it: a lane reads idle (``STATUS`` 0x02) only once it has
drained, and a ``BIST_CTRL`` write made before that is refused. A
configuration write is in force for rows accepted 10 ring cycles (100 ns at
100 MHz) after its status byte returns, and the reset values are in force
100 ring cycles (1 us) after ``ring_rst_n`` rises.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x53
     - identifies the top
   * - 0x01
     - ``LANES``
     - RO
     - ``NUM_LANES``
     -
   * - 0x02
     - ``KEY_OFFSET``
     - RW
     - 0
     - bits 4:0, byte offset of the key, 0 to 24; larger values are refused
   * - 0x03
     - ``STATUS``
     - RO
     -
     - bit 0 ``clk`` domain in reset; bit 1 ``clk`` copy of the
       configuration loaded, 0 from ``rst_n`` until the copy is reloaded
       after its release
   * - 0x40 to 0x7F
     - ``BUCKET_MAP[0..63]``
     - RW
     - ``4*(b mod NUM_LANES) + (b div NUM_LANES) mod 4``
     - bits 4:0, destination of bucket ``b``; a lane index of
       ``NUM_LANES`` or more is refused

Unused bits read as 0.

Lane registers (node ``lane_id + 1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4C
     - identifies a lane
   * - 0x01
     - ``LANE``
     - RO
     - ``lane_id``
     -
   * - 0x02
     - ``BIST_CTRL``
     - W
     - 0
     - writing 1 in bit 0 starts BIST, bits 7:1 are ignored; reads 0
   * - 0x03
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 running; bit 1 done; bit 2 fail; bit 3 start refused by the
       ``clk`` domain; bits 6:4 first failing macro (0 staging, 1 hash
       table, 2 to 5 history banks)
   * - 0x04
     - ``STATUS``
     - RO
     -
     - bit 0 ``clk`` domain in reset, 1 from the moment ``rst_n`` asserts;
       bit 1 lane idle

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write to ``KEY_OFFSET`` or ``BUCKET_MAP`` while rows flow
     - The ``clk`` copy of the whole configuration changes at once, within
       about 15 ns of the frame's status byte. A row is mapped with the copy
       in force when it reaches the key-select stage, a few cycles after it
       is accepted, or later while output backpressure holds it in the
       ingress. So a row accepted 10 ring cycles (100 ns at 100 MHz) or
       more after the status byte returns uses the new values, a row
       accepted earlier may use either, and every row uses one consistent
       copy.
   * - Bucket-map change while rows flow
     - As above. Rows of the remapped bucket go to the new destination from
       the change on. Blocks already open stay open on both destinations.
   * - Ring write to the configuration while ``rst_n`` is asserted
     - Done (status 1): the registers are in the ``ring_clk`` domain, which
       is not in reset. The ``clk`` copy is reloaded after ``rst_n`` is
       released, before ``s_axis_tready`` rises.
   * - ``BIST_CTRL`` write while the lane is busy, its ``clk`` domain is in
       reset, or BIST is running
     - Refused (status 2), nothing starts.
   * - BIST start that finds the lane busy on its arrival in ``clk`` (a row
       arrived after the idle status was sampled)
     - BIST does not run; ``BIST_STATUS`` bit 3 is set.
   * - Rows for a lane in BIST
     - Held in the lane's row buffer, up to its four credits, until BIST ends.
   * - Hash-table read and write of one entry in one cycle
     - The read returns the old entry; the chunk in C4 of the cycle before
       is bypassed, so the lookup sees that write.
   * - Staging writes and reads in one cycle
     - While fewer than 32 words are staged in the lane, a pending row
       write goes first and a row's two writes take consecutive cycles.
       Otherwise the scheduler's read goes first and the writes take the
       cycles between reads.
   * - Beats of two lanes ready in one cycle
     - The merge takes them one after the other in round-robin order; the
       order between destinations is free.
   * - End of batch while blocks are open
     - Every open block of every destination closes after the batch's last
       row; empty destinations send nothing.
   * - ``s_axis_tvalid`` high at the edge where ``rst_n`` asserts
     - ``s_axis_tready`` is already low, so no row is taken.
   * - Ring frame during ``ring_rst_n``
     - Ignored; ``ring_out_valid`` stays low.
