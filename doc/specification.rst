Brucite-SCX specification
=========================

Brucite-SCX is the shuffle-and-compress exchange sender of a query-offload
SmartNIC. It takes 32-byte rows from the query engine, one per cycle at
1.0 GHz, sends each row to one of 24 destinations by a hash of a 64-bit key,
compresses each destination's rows in one of six lanes, and merges the
compressed blocks of all lanes onto one 256-bit AXI4-Stream to the transport.

The block is built in ASAP7 as two levels. The lane (``scx_lane``) is hardened
once and placed ``NUM_LANES`` times. The top (``scx_top``) holds the ingress,
the row bus, the lane ports, the merge, the egress and the configuration, and
the lane instances.

This document is the plan of record. Port and register behaviour that you
need to verify the block is in :doc:`interface`. Review findings and their
fixes are in :doc:`design_review`.

Names and parameters
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Levels
     - ``scx_lane``, ``scx_top``
   * - Clocks
     - ``clk`` (1.000 ns), ``ring_clk`` (10.0 ns, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` for ``clk``, ``ring_rst_n`` for ``ring_clk``; active low,
       asserted asynchronously, released synchronously
   * - Modes
     - ``func``, ``shift`` (scan shift at 100 MHz), ``capture`` (scan capture at 100 MHz)
   * - Lane count
     - ``NUM_LANES`` of ``scx_top``, 6 to 8 (see `Size`_)
   * - Destination id
     - 5 bits: lane index in bits 4:2, local destination in bits 1:0
   * - Ring node id
     - 0 for the top, ``lane_id + 1`` for a lane

Data flow
---------

Rows
~~~~

A row is 32 bytes. Byte ``i`` of a row is ``s_axis_tdata[8*i+7:8*i]``. A row
is divided into four chunks of 8 bytes, chunk ``k`` holding bytes ``8k`` to
``8k+7``.

The key of a row is the 8 bytes starting at byte ``KEY_OFFSET`` (0 to 24),
read as a little-endian 64-bit value. The hash is CRC-32C (Castagnoli,
reflected, initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over the 8
key bytes, lowest byte first. The bucket is bits 5:0 of the CRC. The
destination is ``BUCKET_MAP[bucket]``.

Rows leave the ingress in arrival order, so the rows of one destination keep
their arrival order.

A row with ``s_axis_tlast`` set is the last row of a batch. After it, every
destination's open block is closed, including destinations that did not get
the last row.

Blocks
~~~~~~

Each destination's rows form a stream of bytes. The stream is cut into
blocks. A block holds at most 32 rows (1 KB) of one destination. It is closed
after its 32nd row or at the end of a batch, whichever comes first. Byte
positions inside a block run from 0 to 1023. The hash table and history of a
destination restart at every block, so every block decodes on its own.

Compression
~~~~~~~~~~~

Each block is compressed chunk by chunk. For the chunk at byte position ``p``
of its block (``p`` a multiple of 8) with bytes ``b[0]`` to ``b[7]``:

1. Anchor. For ``i`` in 0 to 3, the window ``w[i]`` is bytes ``b[i]`` to
   ``b[i+3]`` as a little-endian 32-bit value, and
   ``key[i] = w[i][15:0] ^ w[i][31:16]``. The anchor offset ``a`` is the ``i``
   with the smallest ``key[i]``; ties go to the smallest ``i``.
2. Hash. ``h = key[a][4:0] ^ key[a][9:5] ^ key[a][14:10] ^ {4'b0, key[a][15]}``.
3. Lookup. The destination's table has 32 entries, each empty or holding a
   tag and an anchor position ``q``. Entry ``h`` gives a candidate when it is
   not empty, its tag equals ``w[a]``, ``q >= a``, and the distance
   ``d = p + a - q`` lies in 8 to 1000.
4. Compare. The candidate matches when the 8 bytes at positions ``q - a`` to
   ``q - a + 7`` of the block equal ``b[0]`` to ``b[7]``. The chunk is then a
   match at distance ``d``. Otherwise it is a literal.
5. Insert. Entry ``h`` is overwritten with tag ``w[a]`` and ``q = p + a``,
   whether the chunk matched or not.

The lookup of a chunk sees the inserts of every earlier chunk of the same
block, and nothing from an earlier block.

Tokens
~~~~~~

A block's tokens are 64-bit words of two kinds. A command word opens a run.
The literal words of the run follow it, and the match that ends the run, if
any, is applied after them.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - literal count, 0 to 8
   * - 10:4
     - match length in chunks, 0 (no match) to 127
   * - 11
     - 0
   * - 21:12
     - match distance in bytes, 8 to 1000; 0 when there is no match
   * - 63:22
     - 0

A literal word is the chunk's 8 bytes, byte 0 in bits 7:0.

The encoder keeps, for each destination, whether a run is open, its literal
count ``L``, its match length ``M`` and its distance ``D``. Each chunk, in
block order, does the following:

.. list-table::
   :header-rows: 1

   * - Chunk
     - Condition
     - Action
   * - literal
     - no open run
     - open a run (command word slot), ``L = 1``, append the literal word
   * - literal
     - ``M > 0`` or ``L = 8``
     - close the run, open a new run with ``L = 1``, append the literal word
   * - literal
     - otherwise
     - ``L = L + 1``, append the literal word
   * - match at ``d``
     - no open run
     - open a run with ``L = 0``, ``M = 1``, ``D = d``
   * - match at ``d``
     - ``M > 0``, ``d = D`` and ``M < 127``
     - ``M = M + 1``
   * - match at ``d``
     - ``M > 0`` otherwise
     - close the run, open a new run with ``L = 0``, ``M = 1``, ``D = d``
   * - match at ``d``
     - ``M = 0``
     - ``M = 1``, ``D = d``

Closing a run writes ``L``, ``M`` and ``D`` into the run's command word slot.
When the block closes, its open run is closed, and the last word of the block
in stream order is its end word. The first chunk of a block is always a
literal. No chunk pattern costs more than 9 words for 8 chunks, so a block of
incompressible rows costs 4.5 words a row, the worst case.

Framing and output
~~~~~~~~~~~~~~~~~~

The top frames each block with a header word in front and a trailer word
behind.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:48
     - Bits 36:32
     - Bits 31:16
     - Bits 15:0
   * - header
     - ``0x5CB0``
     - destination
     - 0
     - block sequence number
   * - trailer
     - ``0x5CE0``
     - destination
     - token word count of the block
     - block sequence number

All other bits are 0. The sequence number counts the blocks of each
destination from 0 after ``rst_n`` and wraps at 16 bits.

An output beat carries 1 to 4 words of one destination in
``m_axis_tdata``, word ``j`` in bits ``64j+63:64j``, from word 0 up.
``m_axis_tkeep`` has 8 bits set for each word carried. ``m_axis_tdest`` is
the destination. The words of a block are cut into beats as follows:

* the first beat holds the header and the next 3 token words;
* each following beat holds the next 4 token words;
* the beat that holds the end word also holds the trailer if it has room;
  otherwise the trailer goes alone in one more beat;
* ``m_axis_tlast`` is set on the beat that holds the trailer.

A block shorter than 3 token words has a first beat with fewer words. Beats
of different destinations may interleave. Beats of one destination never
reorder.

Throughput
----------

The target is 200 Gb/s of row payload on evenly hashed random-byte rows,
0.781 rows per cycle at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Stage
     - Capacity on incompressible rows
   * - Row input
     - 1.00 rows per cycle
   * - Dispatch, four credits per lane
     - at least 0.97 rows per cycle on compressible rows with the reset map
       and 6 lanes, and 0.98 with 8 lanes
   * - Compressors, 6 lanes at one chunk per cycle
     - 1.50 rows per cycle (2.00 with 8 lanes)
   * - Output, 4 words a beat
     - 32 rows give 144 token words and 2 framing words in 37 beats,
       0.865 rows per cycle (221 Gb/s)
   * - One lane's token link
     - one word per cycle while its beat register drains; its round-robin
       share of the output is 0.67 words per cycle with 6 lanes, against
       0.61 needed by a lane with 11 of the 64 buckets (0.50 against 0.45
       with 8 lanes)

A lane with every bucket mapped to its four destinations takes at least
0.25 rows a cycle of compressible rows (bytes 0 to 7 random and the rest
zero), where neither its token link nor the output binds, and sends at
least 0.82 token words a cycle of random rows, whatever traffic came
before. The testbench's ``lane_rate_compressible`` and ``lane_rate_random``
runs hold every lane index to these minimums, and ``lane_rate_starts``
holds random-row streams on random lanes to 0.82 after plain starts,
starts with gaps and starts with output backpressure.

The testbench's ``dispatch_rate`` run offers a new compressible row in every
cycle with the reset map, ``KEY_OFFSET`` 0 and ``m_axis_tready`` held high,
and counts the rows taken at ``s_axis`` over 20,000 cycles after 4,000 of
warm-up. It fails below 0.97 rows a cycle.

The testbench prints ``FIGURE row_gbps N`` from its sustained run.

Lane
----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``scx_lane_input``
     - row registers at the spine edge, row buffer of four rows (one a
       credit), batch-end marks, staging writes, credit return
   * - ``scx_staging``
     - 256x128 single-port macro, 64 words (1 KB, one block) a destination,
       pointers, occupancy and close marks, port arbitration
   * - ``scx_chunk_sched``
     - picks a destination for two cycles (the two chunks of one staged
       word), round-robin among those with a staged word and token-queue
       room; context read, advance and write-back in one cycle
   * - ``scx_hash_table``
     - one two-port 128x64 (32 entries a destination), a valid flop an
       entry, tag compare, bypass of the entry written in the cycle of the read
   * - ``scx_history``
     - four two-port 128x64: destinations 0 and 1 even words, 0 and 1 odd
       words, 2 and 3 even, 2 and 3 odd
   * - ``scx_match``
     - byte rotator (8 bytes out of 16) and compare
   * - ``scx_encoder``
     - run state, command back-fill, token queues of 16 words a destination
   * - ``scx_token_tx``
     - token link sender, four credits, beat-aligned groups
   * - ``scx_compressor``
     - holds the units from the anchor to the token link (C2 to C10)
   * - ``scx_lane_ring``
     - lane ring node and registers, BIST start and status
   * - ``scx_mbist``
     - March C- test of the six macros at ``clk``

Compression pipeline
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - destination select; context read, advance and write-back
   * - C1
     - staging read (one 128-bit word serves the two chunks that follow)
   * - C2
     - staging data registered; chunk select; anchor, hash and tag
   * - C3
     - hash-table read (none for a block's first chunk)
   * - C4
     - table data registered; valid flop read and update; bypass detect;
       table write of this chunk
   * - C5
     - bypass select; tag, position and distance checks; history addresses
   * - C6
     - history write of this chunk and candidate read, in the same cycle
   * - C7
     - history data registered
   * - C8
     - rotate, registered
   * - C9
     - compare, registered
   * - C10
     - encode; token-queue write

A chunk's table write (C4) is seen by the next chunk of its destination
through the bypass and by every later one through the macro. At C4 the
chunk's index is compared with the entry being written by the chunk in C5,
and at C5 the tag and position come from the registered table data or from
the chunk in C6. The first chunk of a block clears its destination's 32
valid flops at C4 and takes no candidate, so entries from an earlier block
are never used.

History is written in the same stage as it is read. If it were written two
stages before the read, the first chunk of a new block that follows a short
block of the same destination at once would overwrite word 0 before a late
chunk of the old block had read it; the distance limit of 1,000 bytes
protects only full blocks. A read and a write of the same word in one cycle
cannot meet, because a candidate is at least 8 bytes back.

The table entry holds the tag in bits 31:0 and the anchor position in bits
41:32. The history address of position ``x`` of destination ``n`` is word
``x >> 3``; the word's bank is bit 0 of the word, and its address in the
bank's macro is ``{n[0], word[6:1]}``. A compare that starts at ``s`` reads
words ``s >> 3`` and ``(s >> 3) + 1`` from the two banks in one cycle. When
``s`` is a multiple of 8 only the first word is used, because the second may
not be written yet.

Token queues and the link
~~~~~~~~~~~~~~~~~~~~~~~~~

Each destination has a 16-word token queue. The scheduler issues a staged
word (two chunks) of a destination only while the queue's free room, less
the words already reserved by chunks in flight, is at least 3. A chunk adds
at most 2 words, but a word's two chunks add at most 3, because a literal
run that one of them opens holds a single literal, which the other chunk
then continues (1 word) or ends with a match (no word). The first chunk
returns 2 of the 3 reserved words when it opened a literal run and 1
otherwise, and the second returns the rest, so the count never rises
between issues. At any time at most 12 words of a queue are held back: up
to 3 that do not yet fill a group and up to 9 of the open run. So the queue
never blocks its own release.

``scx_token_tx`` sends words in groups, all of one destination. A group is
released only when all of its words are in the queue and its open run's
command word is filled. A group holds 4 words, or 3 when it is the first
group of a block (the header fills the fourth place of the beat), or fewer
when it ends with the block's end word. The destination changes only between
groups. So each group fills exactly one output beat at the lane port.

The queue room of a destination is registered. With ``committed`` the words
occupied plus reserved at the start of a cycle, the room is
``committed <= 10`` when the destination issues in that cycle and
``committed <= 13`` otherwise, so a release shows one cycle late. The
sender picks a word into a read stage, which holds it until a credit is
there. A word stops counting as occupied when it leaves the read stage, and
``tok_*`` follows it one cycle later, so two cycles after the pick at the
earliest. A destination granted in one cycle is not granted in the next.
The credit is checked at the read stage, and a returning credit can be
spent in the cycle it arrives. The link's credit loop therefore passes four
registers (``tok_valid``, the lane port's FIFO slot and credit register,
and the lane's ``tok_credit`` register), so four credits carry a word every
cycle.

The command word of a run is written when the run opens and rewritten on
every chunk that changes it. A close or flush with no open run does nothing.

One destination alone reaches at least 0.25 words a cycle on incompressible
data, because each staged word keeps three words reserved through the
pipeline and the 16-word queue also holds the open run. Evenly hashed
traffic spreads each lane's load over its four destinations (0.82 words a
cycle with all four busy), so this limits only a stream that hashes to one
destination. A lane whose staging region of one destination is full holds
the rows of the other three behind that destination's next row, so the
lane then runs at about four times that destination's rate, which the
three-word reservation keeps above 0.82 words a cycle.

Row buffer and batch end
~~~~~~~~~~~~~~~~~~~~~~~~

The row bus carries ``row_last`` to every lane in the cycle in which the
batch's last row is dispatched, with ``row_valid`` set only for the lane
that takes the row. ``row_last`` is in order with the rows. Each lane keeps a
close mark for each row in its row buffer and each staged row. At
``row_last``, every local destination with an open block gets a close mark on
its latest row. If that row has already been issued to the compressor, a
close request is issued to the pipeline in its place. The block then closes
exactly at the batch boundary.

BIST
~~~~

The lane's BIST runs March C- on its six macros at ``clk``. It is started
and read through the ring (see :doc:`interface`). A start is refused unless
the lane is idle: no row in the row buffer or staging, no chunk in the
pipeline, no token in a queue and no open block. Rows that arrive during BIST
wait in the row buffer, since their credits are not returned. When BIST ends,
all 128 valid flops are cleared.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``scx_ingress``
     - input register at the west pins, two-entry skid so that
       ``s_axis_tready`` comes from a flop, key select, CRC-32C, bucket map,
       credit counters, dispatch
   * - ``scx_row_bus``
     - 256-bit broadcast along the spine, one register station a lane
       column, ``row_valid`` for each lane, ``row_last`` to all
   * - ``scx_lane_port``
     - one a lane, beside it in the spine: four-word receive FIFO (the four
       credits), beat register, credit return as each word leaves the FIFO,
       header and trailer
   * - ``scx_merge``
     - pipelined round-robin merge of the lane ports' beats
   * - ``scx_egress``
     - output register and skid at the east pins
   * - ``scx_ring_node``
     - the top's ring node and registers
   * - ``scx_config``
     - key offset and bucket map in the ``ring_clk`` domain, and their
       ``clk`` copy

Credits
~~~~~~~

The row bus is pipelined, so its ready is carried as credits. The ingress
holds four credits for each lane, one for each row-buffer slot, and sends a
row only with a credit. A lane returns a credit (``row_credit`` high for one
cycle) when a row's second staging write is done. Credits are zero while
``rst_n`` is asserted, and each lane grants its four, one a cycle, only after
its own reset ends, so no row reaches a lane in reset. The token link works
the same way in the other direction: the lane port grants four credits after
its reset ends and returns one (``tok_credit``) as each word leaves its FIFO.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. The only crossings are in
``scx_config`` (configuration into ``clk``, reload request back) and
``scx_lane_ring`` (BIST start into ``clk``, idle, reset and BIST status back).
Each uses ``scx_sync`` (two flops) on a toggle or a level, with held data
qualified by the synchronized toggle.

Each reset enters its domain through ``scx_reset_sync``: two flops cleared
asynchronously by the reset pin, whose output is the domain's synchronous
reset. In ``test_mode`` the synchronizer is bypassed. Every port that takes
or offers a transfer (``s_axis_tready``, ``m_axis_tvalid``, the lanes'
``row_valid`` and ``tok_credit``, ``row_credit``, ``tok_valid`` and
``ring_out_valid``) is ANDed with the synchronizer's output, so it stops in
the same cycle as the reset pin falls.

The ``ring_clk`` registers of ``scx_config`` and the ``clk`` report
registers of ``scx_lane_ring`` are sampled by the other domain as one set.
They take their reset from a register of their domain's synchronizer
output, because the output falls asynchronously and could reach them on
different edges. They enter and leave reset one cycle after their
synchronizer, and in ``test_mode`` the reset pin reaches them through that
register.

The lane's ring node also follows ``rst_n`` in ``ring_clk`` through a
synchronizer of its own, which the ``rst_n`` pin clears asynchronously, so
the node sees the ``clk`` reset from the moment ``rst_n`` asserts. In
``test_mode`` ``ring_rst_n`` clears that synchronizer in place of
``rst_n``, so that its clear stays in the ``ring_clk`` domain.

In the top, the ``clk`` reset reaches about 9,400 flops across 600 um, so
each unit (each lane port, the ingress, each row-bus column, the merge, the
egress and the configuration copy) takes its reset from its own register of
the synchronizer output. All of them enter and leave reset one cycle after
the synchronizer, in the same cycle, and in ``test_mode`` the reset pin
reaches them through that one register. The lane port grants its four token
credits on the 2nd to 5th cycles after release. The row bus's credit
registers have no reset, because a lane holds its credit low during its own
reset and a reset there could drop the first grant of a lane whose
synchronizer releases a cycle early.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register returns to its reset value: rows in flight,
       staged rows, queued tokens and open blocks are dropped, without a
       trailer, and sequence numbers restart at 0. ``s_axis_tready`` and
       ``m_axis_tvalid`` fall with ``rst_n``. The configuration is kept. After
       release the ``clk`` copy of the configuration is reloaded before
       ``s_axis_tready`` rises, and each lane grants its credits again.
   * - ``ring_rst_n`` alone
     - The ring nodes and the configuration registers return to their reset
       values, and frames on the ring are lost. ``ring_out_valid`` is low and
       ``ring_in_*`` is ignored during the reset. Rows keep flowing on the
       old ``clk`` copy; after release, the copy takes the reset values at a
       row boundary.

Test
----

Every ``clk`` and ``ring_clk`` register except the reset synchronizers and
the first stages of the crossing synchronizers is on a scan chain. Each chain
holds registers of one clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
   * - ``scx_lane``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``; chains 0 to 2 ``clk``, chain 3 ``ring_clk``
   * - ``scx_top``
     - ``3 * NUM_LANES + 3`` chains: chain ``3i+j`` is lane ``i``'s chain
       ``j``; chains ``3N`` and ``3N+1`` are the top's ``clk`` registers; chain
       ``3N+2`` runs through the top's ``ring_clk`` registers and then chain
       3 of each lane in order

``scan_en`` drives the test enable of every clock gate. ``test_mode`` is high
in both scan modes and bypasses the reset synchronizers. The RTL carries the
scan ports with outputs tied low; chains are stitched after placement.

Unit behaviour
--------------

This section gives the cycle behaviour that the units settle beyond the
formats above. None of it is visible at the top's ports except as latency.

Lane input and staging
~~~~~~~~~~~~~~~~~~~~~~

A row on the lane's row port in cycle ``c`` is in the edge register at
``c+1`` and in the row buffer at ``c+2``. The oldest row is written to
staging while BIST is not running, its lower word first. A row that finds
the row buffer empty takes that first write from the edge register at
``c+1``, and its second write from its entry. The first write waits until
the destination's region has room for two words (62 staged words or
fewer). The credit is on ``row_credit`` in the cycle after the second
write.

While fewer than 32 words are staged over all four regions, a write takes
the port ahead of the scheduler's read, so a row's two writes fall in
consecutive cycles. A row that finds the buffer empty then returns its
credit at ``c+3``, and rows leave the buffer at the dispatch rate. With 32
or more staged, the compressor binds, and the scheduler's read takes the
port first. The head is then written in the cycles without a read, and
because the scheduler reads at most every other cycle, the second write
follows within two cycles.
After the synchronized reset is released, the four credits are granted on
the next four cycles. A returned credit that meets a grant is delayed, never
lost.

Each destination's row count is kept at the lane input. A block is open
while the count is not zero, and the 32nd row carries a close mark.
``row_last`` is resolved in the cycle after it is on the port. A row that
arrives in that cycle takes the close for its own destination. Every other
open destination's mark goes to its newest buffered row, or else to its
newest staged row (forwarded to the word if that row's last word is issued
in the same cycle), or else a flush item is queued. So a ``row_last`` in
cycle ``c`` closes on a word issued in cycle ``c+1`` or later.

Scheduler
~~~~~~~~~

The C0 pick drives the staging address directly, so the read is in C1. A
word issued in cycle ``t`` gives its first chunk at C2 in ``t+2`` and its
second in ``t+3``, with the staging data register held for both. C0 issues
at most one item every other cycle. The candidates are destinations with a
staged word and queue room, or with a flush pending, and the round-robin
pointer moves only on an issue. A pending flush is its destination's next
item. A flush item takes no staging read and no queue room.

Register ring
~~~~~~~~~~~~~

A node ignores bits 5:4 of byte 0, and bytes of a valid run past the fourth
pass unchanged. Range checks use the whole data byte. A ``BIST_CTRL`` write
with bit 0 clear changes nothing and gets the status that a start would get
at that moment. A write is refused while an earlier start is still crossing
into ``clk``. A start is refused from the moment ``rst_n`` asserts,
through the node's own synchronizer of ``rst_n`` (see `Clocks and
resets`_). A start that was accepted but not yet taken in ``clk`` when ``rst_n`` asserts
is dropped. ``rst_n`` during a run stops it. In both cases ``BIST_STATUS``
reads 0 once ``rst_n`` is released, and while ``rst_n`` is held it can still
show the last report.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring side flips a toggle one ring cycle after each configuration write
(never in the write cycle) and once after each ``ring_rst_n`` release. The
``clk`` side captures the whole held ring copy one cycle after the
synchronized toggle changes, and only while the synchronized ring reset is
released, so the copy never changes during a ring reset. After ``rst_n`` the
``clk`` side asks for a reload by holding its loaded level low, and the ring
side flips its toggle every 4 ring cycles until it sees the copy loaded.
While the ring is in reset, an unloaded copy counts as loaded, with the reset
values. The ring period must be more than 6 ``clk`` periods.

The synchronizers of the crossings have their clear tied high, so their
second stage is an ordinary scan flop. The ingress keeps its own copy of the
key offset and bucket map: a key-offset change holds new rows back until no
row sits between key select and lookup, and a map change takes effect at
once.

.. list-table:: Measured crossing times (scratch bench)
   :header-rows: 1

   * - Case
     - Time
   * - Ring write to the ``clk`` copy
     - 14 ns or less
   * - Reload after ``rst_n`` release
     - 31 to 52 ns
   * - Reset values after ``ring_rst_n`` release
     - 43 to 53 ns

BIST engine
~~~~~~~~~~~

The status of the ``clk`` side (``{lane_idle, start_ack, status}``) is sent
to the ring side again as soon as the last copy was taken, about every 40
ns, so each side recovers from its own reset without a request. The start
uses a level request and acknowledge. The five regfiles run the same March
C- sequence as the staging macro on addresses 0 to 127, and descending
elements use the inverted count. When several macros fail in the same
compare, the lowest index is recorded. One run takes 2,566 ``clk`` cycles,
and ``clear_valid`` pulses in the cycle after ``running`` falls.

Ingress, row bus and lane ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress has an input register, a two-row skid, and three stages (key
select, CRC bucket, map lookup) before dispatch. ``s_axis_tready`` is
registered and rises only when the skid can take a row. A lane in column
``c`` sees a row ``c+1`` cycles after dispatch, and its credit returns
through its column's station.

A lane port places one word a cycle in its beat register: the header in
front of a new block's first token word, and the trailer in the cycle after
the end word. It relies on the lane changing destination only between
groups. The trailer's word count is an 8-bit counter in the 16-bit field,
since a block holds at most 144 token words.

The merge is round-robin, with the grant registered one cycle ahead of the
data move. A lane is not granted in two cycles in a row. Words beyond a
beat's count are zero. ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tdest``
and ``m_axis_tlast`` are zero while ``m_axis_tvalid`` is low, except that
they can keep the last beat loaded until the third ``clk`` edge after
``rst_n`` asserts.

Scan connections
~~~~~~~~~~~~~~~~

``scan_in[3i+j]`` goes to lane ``i``'s chain ``j``, and that chain's output
to ``scan_out[3i+j]``. Chain ``3N+2`` runs from its ``scan_in`` through the
top's ``ring_clk`` registers and chain 3 of every lane in order.

Timing
------

``clk`` is timed at 1.000 ns at the SS corner (0.63 V, 100 C) with 30 ps of
setup uncertainty, and hold at SS and FF with 10 ps. Cells and nets carry 5%
of on-chip variation, early and late, and the two SRAMs, which have a
typical view only, carry 10%. Both SRAMs give data 218 ps after the clock
(240 ps with the derate) and want 50 ps of setup, so every SRAM output is
registered before other logic.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside the block
     - Inside the block
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - 650 ps (driven from the query engine's crossbar with no flop, sampled late)
     - 350 ps: flops within about 40 um of the west pins
   * - ``m_axis_*`` out, ``m_axis_tready`` in
     - 450 ps
     - 550 ps: flops at the east pins
   * - ``ring_*``
     - 5 ns of 10 ns
     - 5 ns
   * - Spine to lane (``row_*``, ``tok_*``)
     - registered on both sides of the lane edge
     - see the lane's port budgets in its SDC

Scan shift and capture run ``clk`` and ``ring_clk`` at 100 MHz. The cell mix
is LVT first, with SLVT at most 25% of cells.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each level has its own ``clk`` tree, built from LVT buffers after
placement. In the lane, the SRAM clock pins are taken off the net while the
tree is built, and each SRAM then gets a buffer of its own beside the
macro, fed from the net that feeds the leaf buffer nearest its clock pins. The lane's flops are about 300 ps behind its
``clk`` pin at SS, and its timing view states that delay as the pin's
``max_clock_tree_path``.

At the top, the lanes' ``clk`` pins are held off the tree in the same way,
and the tree builder's own latency balance is turned off, because it put
the clock gates on a tree of their own behind up to eleven delay buffers.
The lanes' trunk is built first: one trunk buffer beside the tree's root,
a repeater every 150 um, and a buffer in the spine between each column's
two ``clk`` pins, with delay buffers bringing the columns within 12 ps of
each other. The lanes' flops (pin arrival plus the view's insertion delay)
set the target of the top's registers. Each clock gate whose registers
are late moves up its branch, leaf nets whose clock slew passes 55 ps are
cut into groups at most 50 um across, and every leaf is padded up to the
target. The leaves of the registers on the row and token ports stop 30 ps
(16 ps at FF) short of it, within the 50 ps that the port budgets allow
about the registers' mean. Shared delay is hoisted above the tree cells
that it covers. The port budgets of both levels count from the mean clock
arrival of each level's registers, so the lane and the top meet on the
spine links as their SDC files assume.

Note that the tree is as deep as the lanes' trunk and the lane's own tree
together, about 610 ps at SS (runs 40 and 41), and the 5% derates on that
depth come off every port path. The scan chains are ordered by clock leaf
once the tree is built, within each chain's band and keeping its ends, so
that scan neighbours share their clock path and need no hold buffer.

Hold is repaired in the functional mode and then in the capture and shift
modes, at both levels, before routing. Only the test modes time the reset
inputs into their bypassed synchronizers. In the top's test modes ``rst_n``
is bounded at 5 ns against ``ring_clk``: the lane's view, written in the
functional mode, gives the lane's ``rst_n`` pin a recovery check against
``ring_clk``, which no register has while ``test_mode`` is high (design
review T38). The repairs see the lane's SRAM
clock pins with 25 ps of hold uncertainty, because extraction moved the
SRAM data-in hold checks further than the repairs' margins on estimated
wires.

A clock gate at the top is still clocked about 100 ps ahead of its
registers, so its enable has that much less of the cycle than a register's
data input. No gate enable at the top comes from an input pin or from a
lane's output, and the lane port's gates do not wait for the merge's grant.
Where a load depends on one of these, you make it with a load enable on the
data side (the egress output register, the lane port's beat register), or
let the gate open in every cycle in which the load can happen, when the
registers are not read in the other cycles (the lane port's FIFO slots, the
egress skid). The ingress input register has no gate, because it loads in
every cycle at peak.

Floorplan
---------

Lane
~~~~

The lane is placed with its spine edge (the long edge facing the top's
spine) at the bottom in R0 and at the top in MX.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - Staging macro (16.72 x 84.0 um)
     - west end, spanning the core height, pins facing east
   * - Hash-table and four history macros (8.36 x 33.6 um each)
     - in a row along the back edge east of the staging macro, in pairs
       facing a shared pin channel
   * - Row pins and input registers
     - west half of the spine edge, east of the staging macro
   * - Token pins and encoder
     - east half of the spine edge
   * - Ring pins
     - ``ring_in_*`` on the west short edge, ``ring_out_*`` on the east,
       near the spine edge
   * - Clocks, resets, test and ``lane_id``
     - spine edge

The staging macro cannot be turned, because its pins are M4 stubs on one
side, so the core is at least the macro (84.0 um) and its halos high. The
core width follows from 54% utilization, counted as synthesized
standard-cell area (scan flops in) plus the 2,809 um2 of macros, over the
core area, and is taken to the nearest 1.728 um step (design review T40).
The derivation is in `Outline derivation`_.

Top
~~~

The top is about 2.8:1 (see `Outline derivation`_), with the lanes in two
rows about a horizontal spine.
The upper row is R0 and the lower row MX, so both rows face the spine and the
ring runs west to east in both. The top has ``(NUM_LANES + 1) / 2`` columns.
With six lanes, lanes 0 to 2 are the lower row from west to east and lanes 3
to 5 the upper row; lane ``i`` is in column ``i mod 3``, and the two lanes of
a column see a row in the same cycle. Channels between lanes are at most 12 um. The west zone
holds the ingress, the spine holds the row-bus stations, and the east zone
holds the lane ports, the merge and the egress, so that the six 262-bit beat
buses into the merge stay inside the east zone and the spine carries the row
bus and the six 69-bit token buses. The spine's horizontal tracks are the
only ones below M7 between the end zones, since the lanes block M1 to M6;
with the lane ports in the spine, up to 1,040 nets crossed one of its cuts
(see :doc:`design_review`, T10). Row input is on the west
edge, token output on the east edge, and the ring, clocks, resets and test
ports on the south edge. A lane column's scan ports stand in the channel
west of the column, so that no lane chain runs from the south-west corner
to the far column (about 600 um; ``scan_in[15]`` into lane 5 missed setup
by 56 ps at placement with every scan port in the corner).

Routing and power
-----------------

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. A lane has M1 rails and M5 and M6 straps, with its VDD and VSS
pins on M6. The top adds M7 straps over the lanes, M8 and M9 over the whole
block, and bumps on M9 at a 50 um pitch with VDD and VSS alternating like a
checkerboard, so bumps of one rail are 71 um apart. Each bump feeds the M9
straps under its whole pad (25 um across).

.. list-table:: Top supply straps
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M5, M6
     - 0.12, 0.288
     - 5.4
     - the top's own rows
   * - M7
     - 0.544
     - 10.8
     - spine and end zones
   * - M7
     - 0.544
     - 5.4, from each lane's edge
     - over each lane and its halo, so every lane's M6 pins get vias in
       the same places
   * - M8, M9
     - 1.6
     - 6.25 (an eighth of the bump pitch)
     - whole block, so each bump feeds 16 strap crossings of its net

The M7 straps take about 26% of the M7 tracks over the lanes and 13%
elsewhere.

The IR limit is 3% at 1.25 times peak power, which is 2.4% at the peak that
the sign-off simulates, since static drop scales with current. The levels'
drops add, so the budget is split: 0.5% for the lane and 1.9% for the top
(0.63% and 2.38% at 1.25 times peak). SRAM power is counted with the
requirements' estimates alone (1.5 mW per 128x64, 2.5 mW per 256x128),
added per instance. The kit's SRAM views do carry internal power (about 30
mW for a lane's six SRAMs at 20% activity), so the project's IR map reads
no SRAM power from Liberty, to avoid counting it twice. Figures that rest on
these estimates or on the typical-only SRAM views are estimates.

Size
----

The first synthesis of each level gave the figures below (ASAP7, LVT first,
scan flops counted at their scan size for area).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells at synthesis
     - Logic cells (no buffers or ties)
     - Flops
     - Cell area
   * - ``scx_lane``
     - 22,000
     - 31,734
     - 29,141
     - 8,125
     - 5,061 um2, and 2,809 um2 of SRAM macros
   * - ``scx_top`` (own)
     - 16,000
     - 30,630
     - 28,075
     - 9,314
     - 4,564 um2

The lane is larger than planned mainly because of its token queues (4
destinations of 16 words of 64 bits, about 4,100 flops and their read
multiplexers) and its four-row buffer (about 1,300 flops). The queues are
sized by the words that can be held back (see `Token queues and the link`_),
so none of this can go. The planned lane size is therefore corrected to about
32,000 cells.

``NUM_LANES`` is chosen to come nearest 192,000 cells in all:

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Cells at synthesis, lanes and top
   * - 6
     - about 221,000
   * - 7
     - about 253,000
   * - 8
     - about 285,000

``NUM_LANES`` is 6, so the block has 24 destinations and 36 SRAM macros. At
6 lanes a lane carries at most 11 of the 64 buckets with the reset map, and
its round-robin share of the output (0.67 words a cycle) is above the 0.61
that such a lane needs at 200 Gb/s.

Outline derivation
~~~~~~~~~~~~~~~~~~

The lane's core area at 54% utilization is
(5,166 + 2,809) / 0.54 = 14,768 um2 on the RTL of ``0bb95c7`` (5,166 um2 of
standard cells as synthesized, scan flops counted). At the staging macro's
height (a core of 86.4 um) the lane would be 171 um wide and 1.96:1. The core is therefore
raised to 344 rows (92.88 um), with the extra rows at the spine edge under
the staging macro, where the row-input registers sit. The regfiles stand in pairs
that face 16 um pin channels, and every SRAM is placed on the routing tracks
(its M4 pins between tracks stopped detailed routing five times). The die is
then 161.136 x 95.04 um (a core 158.976 um wide, the 1.728 um step nearest
159.0 um), 1.70:1, at 54.0% utilization.

The top has the lanes in two rows of three. With 10 um channels, a 30.24 um
spine and west and east zones of 60 um, it is about
2 x 60 + 3 x 161 + 2 x 10 = 623 um wide and 2 x 95 + 30 = 220 um high in
its core. With the core snapped to the rows and the sites and a 1.08 um
margin, the die is 625.97 x 222.48 um, 2.81:1. Taller lanes and a 3:1 top cannot both hold with six lanes: the zones
would have to grow to about 80 um with no logic to fill them, so the top is
kept at 2.8:1.

The margin outside the core has no rows, and the lane's view leaves a band
1.057 um deep along its outer edge open on every layer. Beside each lane's
outer edge the top closes both to M2, M3 and M4 for routing (2.137 um from
the die's edge, ``EDGE_BLOCK_LAYERS``), so that no long net runs there on
the thin layers where no repeater can stand; M6 stays open (design review
T25).

RTL freeze
----------

The RTL under ``rtl/`` is frozen as of commit ``c5064fc`` (the last change
to it: run distances compared with the next chunk's in C9). The first full
pass from placement to GDS at both levels (clock trees, routing, extraction
and the sign-off runs) called for no RTL change to the function: the lane's
whole sign-off found its netlists equivalent to the RTL, with no structural
fault and every clock-domain crossing of a listed scheme, and the top's
gate-level bench, structure and crossings checks passed. The misses of that
pass lie in the layout and the clock trees (see ``signoff/pending``). One of
them touches the RTL's scan wiring: the top's equivalence check finds lane
0's ``scan_in[3]`` tied low in the RTL and joined to the top's ring chain by
the stitch. Settling it in the RTL would be a change after the freeze,
with that report line as its reason. Every change to ``rtl/`` after the
freeze must name the report line, review finding or failing test that
calls for it, in its commit and in the table below.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Called for by
   * - ``5cbd85c``
     - The ingress input register (``in_data``, ``in_last``) loses its clock
       gate ``u_in_gate`` and loads on every ``clk`` edge.
     - Top sign-off ``slack`` of run 33 (``80f57f6``): setup -41.7 ps at SS
       in func mode, ``s_axis_tvalid`` into the enable of
       ``u_ingress.u_in_gate``, 165 of 20,363 endpoints failing, most of
       them ``s_axis_tdata`` into ``u_ingress.in_data``
   * - ``5cbd85c``
     - In ``scx_lane_port``, the beat gate opens whenever a beat can
       complete and the beat registers take ``beat_load`` as a load enable.
       The FIFO slot gates open on the free slot at the write pointer in
       place of ``tok_valid``, and the assembly gates no longer see
       ``beat_free``.
     - Flat timing (own check, ``80f57f6``, after run 33): setup -37.2 ps at
       SS in func mode, ``gen_port[3].u_lane_port.beat_valid`` into its
       beat gate's enable
   * - ``5c702ac``
     - The egress output register loses its clock gate ``u_out_gate`` and
       takes ``out_free`` as a load enable. The skid gates open on every
       merged beat in place of ``skid_push``.
     - The same fault as the two rows above, found by a search of the top's
       gates: ``m_axis_tready`` reached three gate enables. No report line
       fails on them yet.
   * - ``b95529a``
     - ``scx_staging`` gives the port to the scheduler's read first and
       writes a row's two words in the cycles between reads, and
       ``scx_chunk_sched`` no longer waits for a write. ``scx_token_tx``
       holds the picked word in a read stage until a credit is there,
       spends a returning credit in the cycle it arrives, and frees the
       queue entry as the word leaves.
     - Lane throughput (design review T33): with its four destinations busy
       a lane took 0.175 rows a cycle of compressible rows and sent 0.668
       token words a cycle of random rows, against 0.25 and 0.82
       (`Throughput`_). Tests ``lane_rate_compressible`` and
       ``lane_rate_random`` fail on the earlier RTL.
   * - ``d79e902``
     - ``scx_lane_ring`` synchronizes the ``rst_n`` pin into ``ring_clk``
       (cleared by ``rst_n``, by ``ring_rst_n`` in ``test_mode``) and
       refuses a BIST start while it is asserted.
     - BIST start during ``rst_n`` (design review T34): a ``BIST_CTRL``
       write in the 2 to 3 ring cycles after ``rst_n`` asserted was done
       (status 1) and never ran, where :doc:`interface` gives status 2.
       Test ``bist_reset`` fails on the earlier RTL (status 1 in 12 of its
       16 trials).
   * - ``d79e902``
     - The ``ring_clk`` registers of ``scx_config`` and the ``clk`` report
       registers of ``scx_lane_ring`` take their reset from a register of
       the synchronizer output and enter reset on one edge.
     - Ring reset reaching the configuration registers on different edges
       (design review T35): the toggle could take the reset one ring edge
       before parts of the bucket map, and the ``clk`` copy held a mixed
       map for the whole ring reset. ``scripts/config_reset.sh`` fails on
       the earlier ``scx_config``.
   * - ``0bb95c7``
     - ``scx_chunk_sched`` counts the staged words of all four regions and,
       while fewer than 32 are staged, holds its read back for a pending
       row write. ``scx_staging`` reports that write request.
       ``scx_lane_input`` offers the row in the edge register as the head
       while its row buffer is empty.
     - Dispatch rate (design review T39): with 6 lanes and the reset map the
       design took 0.909 to 0.920 rows a cycle of compressible rows, against
       the 0.97 of `Throughput`_, since ``b95529a`` left a busy lane
       writing a row only between the scheduler's reads. Test
       ``dispatch_rate`` fails on the earlier RTL (0.911 to 0.918 over seeds
       1 to 4).
   * - ``a890453``
     - ``scx_encoder`` reserves 3 queue words for each issued word in place
       of 4. The first chunk returns 2 when it opened a literal run and 1
       otherwise, the second returns the rest, and the room is
       ``committed <= 13`` (``<= 10`` in a cycle that issues).
     - Lane rate on random rows: some streams settled with one
       destination's staging region full and that destination's queue
       limiting it to about one word per pipeline latency, and the lane
       sent 0.798 and 0.817 token words a cycle, against the 0.82 of
       `Throughput`_ (``lane_rate_random`` at seeds 13 and 16). Test
       ``lane_rate_starts`` fails on the earlier RTL.
