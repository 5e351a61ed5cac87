Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second reading of
the plan and the requirements added the cases numbered S1 to S4, and writing
the specification added those numbered P1 to P5. The top's timing sign-off
added T1, which changed the RTL after its freeze. T33 to T35, T39 and T41
are faults of the function against the requirements that were found after
the freeze, and each changed the RTL. Each row gives the failing
case, its severity, the fix that the specification now carries (or the
reason for none), and the testbench run or flow run that covers it.

The testbench runs are named by their ``+test=`` plusarg (see
:doc:`verification`).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one register station per lane column, four rows dispatched back
       to back to a lane in column 2 or 3 are all in flight before a
       registered ready can stop the dispatcher. The lane's two row
       registers drain one row per two cycles, so the fourth row is dropped.
     - high
     - The row bus ready is carried as credits: four per lane, held by the
       ingress, returned as ``row_credit`` after a row's second staging
       write. The lane's row buffer holds four rows. Credits are zero in
       reset and granted only after the lane's reset ends.
     - ``burst`` (long bursts to one destination in the farthest column,
       exact model comparison); ``workload`` throughput figure
   * - 2
     - With the lane port's four-word buffer holding one beat and credits
       returned only after the beat leaves, a lane sends 4 words per 7
       cycles. At 6 lanes a lane with 11 of 64 buckets needs 0.60 words per
       cycle, so the block caps below 200 Gb/s.
     - high (6 lanes), medium (8 lanes)
     - The lane port drains its four-word FIFO word by word into a separate
       beat register and returns a credit per word, so a served lane sends
       one word a cycle. The four credits stay as required.
     - ``workload`` (``FIGURE row_gbps``); ``burst``
   * - 3
     - A candidate checked on its anchor can still start its compare up to 7
       bytes before the block start, so a match copies bytes of the previous
       block, and in the first block after reset reads history never written.
     - high
     - The check is made on the compare start (anchor position less the
       anchor offset): ``q >= a`` and a distance of 8 to 1000 bytes.
     - ``records`` (record period not a multiple of 8, every block decoded
       alone); four-state Icarus run
   * - 4
     - With a new destination every cycle, a chunk takes the upper half of
       the staging register after another destination's read has replaced
       it, so one destination's bytes enter another's stream.
     - high
     - The scheduler gives one destination both chunks of a staged word on
       consecutive cycles and holds the staging data register for both.
     - ``lane`` (all four destinations of a lane active, exact model comparison)
   * - 5
     - A row of alternating literal and matching columns costs 6 words with a
       token per literal and per match, more than an incompressible row, so
       such data runs at about 169 Gb/s.
     - medium
     - A command word carries the literal count (0 to 8) and the match that
       ends the run. No pattern costs more than 9 words for 8 chunks.
     - ``mixed`` (``FIGURE mixed_gbps`` against 200 Gb/s)
   * - 6
     - Hash-table entries have no valid state: at power-up the table holds X,
       and after ``rst_n`` alone or after BIST, old entries pass the position
       check and give matches that a model starting empty never makes.
     - high
     - A valid flop per entry (128 per lane), set on insert, cleared for a
       destination by the first chunk of each block, and for all entries on
       reset and at the end of BIST.
     - four-state Icarus run; ``reset``, ``bist`` (traffic after BIST with
       exact model comparison)
   * - 7
     - ``rst_n`` falls mid-cycle; a synchronous reset acts only at the next
       edge, where the source still sees ``s_axis_tready`` high and counts
       the row as sent while the ingress drops it.
     - medium
     - Every ready or valid that takes or offers a transfer is ANDed with
       its domain's reset synchronizer output, which falls with the reset pin.
     - ``reset`` (``s_axis_tvalid`` high at the asserting edge, rows counted
       on both sides); ``ring_reset`` for the ring
   * - 8
     - With a 92 um core and 0.14 um2 cells, 54% utilization gives a lane of
       1.3:1, against the stated 1.6:1.
     - medium
     - The lane core is the staging macro's height and its halos, with the
       row pins east of the staging macro. The outline is derived again from
       the first synthesis (see :doc:`specification`, Floorplan).
     - the floorplan check at every placement
   * - 9
     - At the lane's power density one source point per bump reads about
       2.7% of drop at the top, above the whole 2.4% budget at peak.
     - medium
     - Each bump feeds the M9 straps under its whole pad. The budget at peak
       is split 0.5% to the lane and 1.9% to the top.
     - signoff ``ir`` at both levels; the IR maps at 1.25 times peak

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With one beat register per lane and four destinations interleaved
       word by word on the token link, a beat either leaves with one word
       (2/3 of the output rate, 171 Gb/s) or waits for its destination while
       other destinations' words queue behind it, until the row input stops.
     - high
     - The lane sends words in groups that fill exactly one beat (4 words, 3
       for a block's first group because of the header, fewer only at the
       block end), releases a group only when all its words are queued, and
       changes destination only between groups. The queues hold 16 words a
       destination, enough for the 12 that can be held back and a staged
       word's 4.
     - ``workload``, ``lane``, ``backpressure``
   * - S2
     - The batch's last row goes to one lane. A lane that reads ``row_last``
       only with its own ``row_valid`` never closes its blocks, and one that
       flags it late lets the next batch's rows join a block of the old one.
     - high
     - ``row_last`` goes to every lane in order with the rows. Each row in
       the row buffer and staging carries a close mark, and a destination
       whose rows were all issued gets a flush item through the pipeline.
     - ``batch``
   * - S3
     - BIST started on a lane that holds staged rows or an open block
       overwrites staging and history, and the lane then compresses march
       patterns as row data into blocks that decode without an error.
     - high
     - A BIST start is refused (status 2) unless the lane is idle: no rows,
       no chunks in flight, no tokens and no open block. The ``clk`` side
       checks again on arrival and records a refusal in ``BIST_STATUS``.
       Rows that arrive during BIST wait in the row buffer.
     - ``bist``
   * - S4
     - A ``clk``-side copy of the bucket map returns to its reset value on
       ``rst_n`` alone while the ring reads back the programmed value, so
       rows go to the wrong destination.
     - high
     - The configuration is reset only by ``ring_rst_n``. After each
       ``rst_n`` release the ``clk`` copy is reloaded through the crossing
       before ``s_axis_tready`` rises.
     - ``reset`` (programmed map still in force and read back after ``rst_n``)

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``ring_rst_n`` alone returns the ring-side configuration to its reset
       values, but a copy that is captured only on a toggle change keeps the
       old map when the toggle happens to be reset to the value it had.
     - medium
     - The ring side flips the toggle once after every ``ring_rst_n``
       release, so the ``clk`` copy always takes the reset values.
     - ``ring_reset``
   * - P2
     - The last chunk of one block and the first of the next block of the
       same destination can be in C4 in consecutive cycles, so the bypass
       would hand the new block an entry of the old one.
     - high
     - The first chunk of a block takes no candidate, clears its
       destination's valid flops, and is never bypassed from an earlier block.
     - ``batch``, ``records``
   * - P3
     - A destination can have up to 10 chunks in flight between the
       scheduler and the encoder, so a room check on the queue alone
       overfills it.
     - high
     - The scheduler reserves 3 words for each staged word it issues (a
       word's two chunks add at most 3, T41), and the room counts reserved
       words.
     - ``lane``, ``backpressure``
   * - P4
     - A compare start on a word boundary needs only one history word, and
       the next word may not be written yet.
     - low
     - The rotator uses only the first word when the start is a multiple of
       8, so no unwritten word reaches the compare.
     - four-state Icarus run
   * - P5
     - The plan left the number of scan chains and their clocks open, while
       the top needs every lane's chains at its ports.
     - low
     - Four chains per lane (three ``clk``, one ``ring_clk``); the top
       passes the lanes' ``clk`` chains to its ports and strings the
       ``ring_clk`` chains through one port pair.
     - the scan shift simulation
   * - P6
     - The first lane synthesis gave about 35,700 cells, not 22,000, so eight
       lanes and the top would be about 310,000 cells against the planned
       192,000.
     - medium
     - ``NUM_LANES`` is 6, the count nearest the plan (about 240,000 cells),
       and the lane's planned size is corrected in :doc:`specification`.
       No function was cut.
     - synthesis of both levels (see :doc:`specification`, Size)
   * - P7
     - At 6 lanes the reset map ``b mod 24`` gives four lanes 12 of 64
       buckets each. Their token links then need more than their
       round-robin share, and the sustained run gave 185 Gb/s.
     - high
     - The reset map puts bucket ``b`` on lane ``b mod NUM_LANES``, so no
       lane has more than 11 buckets.
     - ``workload`` (``FIGURE row_gbps``)
   * - P8
     - With edge registers on both sides of the lane's token link, the
       credit loop is five cycles, so four credits carry at most 0.8 words a
       cycle and a busy lane falls behind its share.
     - high
     - The lane spends a returning credit in the cycle it arrives. The
       sustained run then gave 208.6 Gb/s. That fix left the sender's
       queue-read stage inside the loop, so it still passed five registers
       (T33). The sender now holds the picked word in its read stage until a
       credit is there, and the loop passes four registers.
     - ``workload``, ``burst``; ``lane_rate_random``

   * - P9
     - With history written at C3 and read at C5, a short block followed at
       once by the next block of its destination lets the new block's first
       chunk overwrite word 0 before a late chunk of the old block reads it.
       The distance limit protects only full blocks.
     - high
     - History is written in the same stage as the candidate read (C6).
     - ``batch``; the compressor's scratch run of one- and two-row blocks
       whose last chunk repeats the first
   * - P10
     - A stream that hashes to one destination gets about 0.25 words a
       cycle (0.252 at ``e1fa26e``, scratch run with every bucket on one
       destination, not run again since ``a890453``), because each staged
       word keeps queue words reserved through the ten-stage pipeline (four
       until ``a890453``, three since, T41).
     - low
     - None: the target is evenly hashed traffic, where a lane's four
       destinations share the queue room. Written down as a limit in
       :doc:`specification`.
     - ``burst`` (function only)
   * - P11
     - The plan counts SRAM power with the stated estimates because the
       kit's SRAM views were said to carry no internal power. They do carry
       it (about 30 mW a lane at 20% activity), so adding the estimates to
       the Liberty power counts the SRAMs twice.
     - low
     - The IR map reads no SRAM power from Liberty and adds the estimates
       per instance. The specification is corrected.
     - ``scripts/ir_map.tcl`` (see runs, own IR record)
   * - P12
     - The plan leaves the top's clock tree to the tree builder. With the
       lanes on the clock net it puts the six lanes and the 61 clock gates
       on one macro tree, and the gated registers are clocked up to 150 ps
       away from the others at FF, more than hold repair can mend within
       its buffer limit.
     - high
     - The lanes' ``clk`` pins are held off the tree and fed by a trunk of
       their own, balanced against the top's registers with the lane's
       insertion delay from its view, and the top's leaves are balanced
       after the tree is built (specification, Clock distribution). A
       first balance that delayed each leaf on its own and kept the port
       registers' leaves at the tree's arrival left the port registers
       101 ps ahead of the mean and the clock gates' clocks 300 ps early;
       the balance now hoists the shared delay above the tree cells and
       includes the port registers.
     - top clock tree record in runs, and the clock report of each top run
   * - P13
     - The plan's top grid (M8 and M9 at a 12.5 um pitch, M7 at 10.8 um over
       everything) misses the top's 2.38% IR share at the estimated peak:
       2.2% on VDD and VSS with 2.9% at one placement, worst at the lanes'
       M6 pins, whose nearest vias depended on where a lane landed.
     - medium
     - M8 and M9 at 6.25 um, and M7 straps at 5.4 um placed from each
       lane's edge (specification, Routing and power).
     - ``scripts/ir_map.tcl`` on the top (see runs, own IR record)

Timing closure
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A clock gate at the top is clocked about 100 ps ahead of its
       registers, and several gates took their enable from an input pin or
       a late signal. Run 33 (``80f57f6``) failed setup by 41.7 ps at SS
       from ``s_axis_tvalid`` into the ingress input gate's enable, with 165
       endpoints failing. The own flat timing after it failed by 37.2 ps
       from lane port 3's ``beat_valid`` into its beat gate's enable, which
       waited for the merge's grant. The lane ports' FIFO gates took
       ``tok_valid`` from the lanes, and the egress gates ``m_axis_tready``.
     - high
     - The ingress input register loses its gate and loads on every edge.
       The egress output register and the lane port's beat register load
       with an enable on the data side, and the remaining gates of the lane
       port and the egress open on register state alone (specification,
       Clock distribution and RTL freeze). Behaviour at the ports is
       unchanged.
     - Every testbench run (exact model comparison) and the four-state run
       at ``5c702ac``; run 48 (``2f2863e``): no gate enable among the
       sign-off's worst setup paths (setup -15.2 ps, ``m_axis_tready``
       into the egress data register)
   * - T2
     - The top's clock tree was 642 to 684 ps deep at SS with 127 to
       134 ps of skew (run 33, ``80f57f6``), and its flow added 14,060 hold
       buffers, 28% of the top's 49,773 cells. The 5% derates on that
       depth take about 34 ps from every port path.
     - high
     - The tree builder's own latency balance is off at the top, the clock
       gates move up their branches, leaves are padded only up to the
       lanes' flops, and leaf nets over 55 ps of slew are cut. The chains
       are ordered by clock leaf once the tree is built, since most hold
       buffers stood between scan neighbours on different leaves. The
       tree stays about 610 ps deep, because the lanes' trunk takes about
       300 ps to the farthest column and the lane's own tree 304 ps. Open.
     - runs 37, 38, 40 and 41 at the clock tree and global route (hold
       buffers at the tree 13,048 in run 40, 5,321 in run 42, by endpoint
       class in the spine density record); not routed
   * - T3
     - Hold and removal were repaired in the functional mode only. In the
       test modes the reset synchronizers are bypassed, so ``rst_n`` into
       the lane's ``u_clk_reset`` missed removal by 50.8 ps at SS and
       ``ring_rst_n`` into the top's ring reset synchronizer by 14.5 ps.
       Two SRAM data inputs of the lane missed hold by 2.5 ps once
       extracted, 7.5 ps beyond the global route's margin.
     - high
     - The clock tree stage repairs hold and removal again in the capture
       and the shift mode (``flow/hold_modes.tcl``), after the functional
       repair, and the repairs see the SRAM clock pins with 25 ps of hold
       uncertainty instead of the clocks' 10 ps (``MACRO_HOLD_UNCERTAINTY``).
     - run 39: the lane's ``slack`` passes in every mode (hold +4.0 ps,
       removal +13.1 ps); the top not yet routed
   * - T4
     - The lane's own IR map read 1.162% on VSS at 26.3 mW, while the
       sign-off's IR check read 0.49% at 51.4 mW on the same database: four
       times the drop per milliwatt.
     - medium
     - The map added every cell's default-activity power from the Liberty
       views to the workload power it was given, about 56 mW drawn in all.
       With a workload file it now reads no cell view, and reads 0.401%
       (VDD) and 0.438% (VSS) on the same lane, inside the 0.63% share. No
       grid change was needed.
     - lane IR comparison record in runs (run 34's lane)
   * - T5
     - The top's ``equiv`` and ``rtl`` failed because the stitch joined
       the top's ``ring_clk`` chain into lane 0's ``scan_in[3]``, a lane
       pin, which a declaration of inserted ports cannot name.
     - medium
     - A chain whose ``scan_out`` the RTL already drives is stitched behind
       that driver and ends on the port. The top's ``ring_clk`` flops now
       follow lane 5's ring chain, and only ``scan_out[20]`` is rewired.
     - stitch of runs 40 and 41; the top's ``equiv`` and ``rtl`` not yet
       run on it
   * - T6
     - Long top nets into lane pins went over their slew limit once
       extracted (``scan_in[6]`` into lane 2, 360 ps against 320 ps).
     - low
     - The top's placement and global route repair every wire longer than
       150 um (``MAX_WIRE_LENGTH``), the two 75 um segments of the spine
       budget, besides the 20% slew margin. The tree script cuts leaf nets
       whose clock slew passes 55 ps (41.9 ps at TT in run 38).
     - runs 38, 40 and 41 at global route; the top's ``electrical`` and
       ``clocks`` not yet run on it
   * - T7
     - ``make signoff`` from a clean checkout had never run to the end of
       the own checks. Its stages add up to about eight hours at 8 threads
       on a 15-core 2.0 GHz machine, longer than a working session.
     - medium
     - The top is built on the lane's views from its global route, with
       its clock tree, instead of the routed lane's, so that it is built
       while the lane is routed in detail. The lane runs at 8 threads and
       the top at 7, and the lane's sign-off runs beside the top's route.
       The top's sign-off reads the routed lane's views. The views of the
       lane's global route read 14 ps more clock insertion than the routed
       lane's (318.0 against 304.1 ps at SS).
     - runs 39 to 41 as separate targets; runs 54 and 55 on a faster
       15-core machine, in parts: the lane 77 minutes to its views, the top
       67 minutes to its detailed route, the ECO about 55 minutes, the
       final stage to hand-off 5 minutes, the top's sign-off 34 minutes;
       not yet run in one piece (``runs/make_signoff_54.rst``)
   * - T8
     - Several statements in the documents no longer matched the latest
       figures (the IR record said that the two levels together came under
       3%, which the top of ``80f57f6`` no longer showed).
     - low
     - The README, the documents and the run records were read against the
       records, and the statements found wrong were corrected (the IR
       record, the run table's current state, the specification's lane
       count, the README's synthesis cell count).
     - commits ``ba0563e`` to ``8358f04``
   * - T9
     - The lane's ``c10_match`` feeds the enables of the 64 token-queue
       clock gates, which are clocked ahead of their registers, and had
       +15 ps at global route.
     - low
     - None. The path meets with margin, and the routed lane's worst setup
       path lies elsewhere (+25.5 ps into the staging macro, run 39), so no
       report line calls for an RTL change under the freeze.
     - run 39, lane sign-off ``slack``
   * - T10
     - The top's global route detoured nets out of a full spine (runs 40
       and 41): a net of 45 um was routed about 630 um, over lane 5 on M7,
       and run 41 used 764,141 um of wire and read -1,352 ps before any
       repair. The lanes block M1 to M6 over their outlines, so the 30 um
       spine holds the only horizontal tracks below M7 between the end
       zones, and the lane ports, the merge and the egress formed one block
       in its east half: up to 1,040 nets crossed one vertical cut there,
       most of them the six 262-bit beat buses to the merge.
     - high
     - The lane ports, the merge and the egress are fenced into the east
       zone for global placement (``flow/place_fence.tcl``,
       ``PLACE_FENCE``), where both directions are free. The beat buses
       stay inside the zone, and the spine carries the row bus and the six
       69-bit token buses: its worst cut falls to 594 nets. The fence holds
       for global placement only, so that the tree and the repairs place
       their cells freely.
     - runs 43 and 44 (``39ed49e``)
   * - T11
     - Every scan port stood in the south-west corner, and lane ``i``'s
       three clk chains enter and leave on ``scan_in[3i..3i+2]`` and
       ``scan_out[3i..3i+2]``, so the far column's chains ran about 600 um
       from the ports: ``scan_in[15]`` into lane 5 missed setup by 56.1 ps
       at placement (run 44), through 615 ps of wire and buffers. The same
       corner held 70 pins one M5 track apart in 3.4 um, beside which the
       global route's incremental repair stopped (``GRT-0228``).
     - medium
     - A lane column's scan ports stand on the south edge in the channel
       west of the column, clear of the clock pin (``flow/floorplan_top.tcl``;
       specification, Floorplan, Top; integration notes, pins by edge).
     - run 45 (``6dc43a7``): +7.9 ps at placement, and the global route's
       repairs ran through
   * - T12
     - The tree script cut a leaf net that spread too far into groups,
       each with a buffer fed from the leaf driver's input net, wherever
       that net's driver stood. On ``ring_clk``, whose tree crosses the die
       on few buffers, one group stood 290 um from its feed's driver, and
       the routed feed reached 386 ps of slew at SS at
       ``clkbuf_split_1/A`` against 320 ps (run 45, sign-off
       ``electrical``).
     - low
     - A group farther than ``GATE_FEED_UM`` (100 um) from its feed's
       driver is fed through repeaters at most that far apart
       (``flow/cts_top.tcl``).
     - run 46 (``ed05c6e``): 3 leaf nets split with 5 buffers, 2 of them
       repeaters
   * - T13
     - The tree script holds the port registers' leaves 30 ps ahead of
       the other registers at SS (16 ps at FF), for the input budgets'
       hold. Routed, the egress registers came out 52.4 ps ahead of the
       port registers' mean at SS, against sign-off's 50 ps (run 45,
       ``clocks``, 18 of 533 port registers): the leaves drift about 20 ps
       from their placement estimate.
     - low
     - The port leaves stop 25 ps short at SS and 13 ps at FF, leaving
       that drift inside the bound (``flow/cts_top.tcl``).
     - run 46 (``ed05c6e``)
   * - T14
     - The SDC picks each port budget's reference register from the clock
       arrivals that it sees when it is read, and the test-mode hold repair
       and the global route read it before any parasitics. Run 45's test
       modes were repaired to +5 ps of removal on ``rst_n`` into
       ``u_clk_reset_sync`` on those references, and sign-off read
       -10.6 ps once routed; on the extracted route the same constraints
       read -0.3 ps when read before the parasitics and -13.3 ps after.
     - medium
     - Both stages estimate the wires, then read the SDC, then estimate
       again (``flow/open_estimated.tcl``); the timing ECO reads the
       extracted wires before the SDC as well.
     - run 46 (``564161e``); run 48 (``2f2863e``): removal -1.8 ps at FF
       on ``rst_n`` into ``u_clk_reset_sync`` in the test modes
   * - T15
     - Hold on ``ring_clk`` was repaired to +15 ps on placement estimates
       at the global route, and 20 to 29 scan neighbours read down to
       -20.3 ps at SS once routed (run 45): the top's ``ring_clk`` tree
       crosses the die on few buffers (645 um of wire to the average sink)
       and its routed skew between leaves came out about 35 ps wider
       than estimated.
     - medium
     - At the global route, clocks at least four times slower than the
       fastest get 45 ps more hold margin (``SLOW_CLOCK_HOLD_EXTRA``);
       their 10 ns period leaves nanoseconds of setup slack for the
       buffers. What routing still leaves is for the timing ECO on the
       routed database (``flow/eco.tcl``, 1 ps margin), which both
       levels' chains leave out: on run 46 its incremental route of 24
       nets still swept the whole top (381 violations at 70% of the first
       pass after 19 minutes) and was stopped.
     - run 46 (``564161e``); run 48 (``2f2863e``): none of the top's 167
       hold misses at FF is a ``ring_clk`` endpoint (sign-off's endpoint
       table)
   * - T16
     - ``make signoff`` ran ``$(MAKE) gds-lane views-lane`` under the outer
       ``-j 2``: the two targets each started a make of the lane, which
       routed the lane twice side by side and cut its SPEF in the final
       stage (run 48, ``STA-1670``); the two job slots also held the top
       back until the lane's part ended.
     - high
     - Each level's GDS and views come from one make of that level
       (``a16d714``); ``.NOTPARALLEL`` on ``gds-top`` and ``views-top``,
       whose two lane prerequisites then run one after the other.
     - ``make -n signoff`` reads one make per level; not yet run whole.
       ``make -j gds-top views-top`` with both as goals still starts two
       makes of the top
   * - T17
     - The top is built on the lane's global-route views so that it can be
       built beside the lane's route, and signed off on the routed lane's.
       The routed lane's FF arc from ``clk`` to ``tok_data[35]`` is 205.5 ps
       where the global-route view gives 214.7 ps, so the top's hold repair
       left about 9 ps too little on every lane output. Hold reads -24.4 ps
       at FF on 167 endpoints, 152 of them lane outputs (run 48,
       ``2f2863e``); the rest of the miss is not yet placed, and the global
       route's last report read -21.2 ps of hold where its repair had ended
       at +15.0 ps, after legalization and the incremental route's end.
     - high
     - The top is built on the routed lane's views (``1da3437``):
       ``make signoff`` builds the lane to its GDS and views first, and its
       sign-off runs beside the top's build; the chain is about an hour
       longer. The global route repairs slew, setup and hold again after
       its legalization (``GRT_FINAL_ROUNDS``, see T18).
     - run 49 (``127dd12``), ``runs/make_signoff_49.rst``
   * - T18
     - After the top's global route legalized its repair buffers, nothing
       repaired timing again: run 48's stage read -39.7 ps of setup and
       -21.2 ps of hold at its end, where its repairs had ended at +3.3 ps
       and +15.0 ps on placement estimates. Hold repair on the global
       routes themselves reroutes the top for every buffer, and 22 minutes
       did not take 286 endpoints through (run 49, stopped). Repeated
       ``repair_design`` rounds put 12 repeaters on the same 12 long nets
       across a lane each time, which the legalizer moved out by up to
       80 um, and setup fell from +4.1 ps to -89.6 ps over three rounds.
     - high
     - Up to four rounds after the legalization (``flow/global_route.tcl``):
       ``repair_design`` and setup on the global routes in the first round
       only, and in every round hold on placement estimates, keeping 20 ps
       of setup slack (``GRT_FINAL_SETUP_MARGIN``), with each missing
       endpoint's clock pin given the gap between the two estimates as
       hold uncertainty, so that the repair sees the routed slack; then
       legalization and the incremental route again. On the lane's
       global-route views the stage's end went from -21.2 ps of hold to
       -16.3, -10.4 and +10.1 ps, with setup +4.1 ps.
     - run 49 trials b to f (``runs/make_signoff_49.rst``). On the routed
       lane's views the second round's setup repair stopped the stage with
       ``GRT-0229`` (edge usage 65535 in the incremental route); with setup
       repaired in the first round only the stage ends at +10.0 ps of hold
       and -30.2 ps of setup (``scan_out[19]``). Open
   * - T19
     - The own flat timing failed port paths that sign-off passes (run 48:
       hold -64.9 ps at SS from ``scan_in[19]``, where sign-off reads
       +3.7 ps at SS for the top). The constraints count each port budget
       from the register nearest the mean clock arrival; in the flat
       netlist every lane flop is a register, so the mean and the chosen
       register differ from those of the top timed with its lanes as
       macros, which is how sign-off defines the budgets.
     - medium
     - ``scripts/flat_reference.tcl`` reads the top's database with the
       lanes' views for each mode and corner and prints the reference
       register of each clock; the flat session reads a copy of the
       constraints that names it in place of ``at_mean_arrival``
       (``1da3437``). A bad case (no lane views) fails in
       ``tests/cases/flat_timing_bad``.
     - run 49 (``127dd12``), ``runs/make_signoff_49.rst``
   * - T20
     - The lane's two clock pins stand one M5 track apart at the middle of
       its bottom edge (``clk`` at 80.640 um, ``ring_clk`` at 80.688 um;
       the control pins are placed in name order). Run 49's lane route
       ended after 64 passes with one router marker, M5 spacing between
       the two clock nets there, where run 48's route of the same database
       ended with none; sign-off's ``drc`` and ``routing`` pass on run
       49's lane.
     - low
     - None made: the lane stays as signed off. Should the marker come
       back with a sign-off finding, the control pins would be placed in a
       fixed order with other pins between the clocks (tried on the
       floorplan stage alone: ``ring_clk`` then stands at 80.784 um).
     - run 49 (``127dd12``), lane sign-off
   * - T21
     - The top's scan chains are cut by y into two bands, and each ran out
       along the lower half of its band and back along the upper half, to
       end near its ports in the south-west. In the upper band every flop
       of the upper half stands in the east zone (the lanes fill the rest),
       so the chain ended at lane port 5's FIFO, 730 um from
       ``scan_out[19]``, which missed its 300 ps functional budget by
       30.2 ps at SS at the global route (run 49, ``fd6b463``, on the
       routed lane's views).
     - high
     - A looped chain runs out along its band's even 2 um strips, counted
       from the side of its scan input, and back along the odd ones; the
       first strip is walked from the end nearer the scan input and the
       last towards the end nearer the scan output (``8146e23``). On run
       49's placement the two chains end 112 and 163 um from their ports,
       with 4% more scan wire and no link over 400 um (longest 366 um,
       against 580 um). Its cost: neighbours 4 um apart on the tree's
       leaves, 32.4% of scan neighbours on different leaves against 24.7%,
       and 7,035 hold buffers at the tree against 5,973 (3,544 against
       2,723 on scan inputs; ``scripts/hold_buffers.tcl`` on the clock-tree
       databases of run 50 and of run 49's development build).
     - run 50 (``8146e23``), ``runs/make_signoff_50.rst``
   * - T22
     - The timing ECO's route on the routed top does not end: on run 50's
       route, 11 hold buffers and 2 repeaters changed 22 nets, and the
       detailed router counted 198,542 violations at 20% of its first pass
       and 677,231 at 40% after 17 minutes, where the top's whole route
       had 950 at 20% of its first pass. With the guides of every other net
       cleared it again counted 198,538 violations at 20%. A route of the
       unchanged run 50 database with one net's wire destroyed and every
       other net's guides cleared counted 0 at 10% and 33 at 20% of its
       first pass (3.5 minutes for each tenth, 10.7 GB): in a fresh
       session the router works over every kept wire, and the ECO's edits
       make that sweep fail. The cause inside the router is not found.
     - high
     - The changed nets are routed in a scratch copy in which every kept
       net is special, its wires turned into special wires of the same
       shapes (``flow/eco_route.py``): the router keeps those and routes
       only the changed nets on their guides. Kept nets whose M1 or M2
       wires pass over a new or resized cell are routed again with them
       (the first form left two M2 shorts between a new cell's net and a
       kept net over it through 64 passes). The copy is written as DEF and
       routed by a session of its own, since routed in the session that
       made the special wires the router ended clean and then stopped on
       "double free or corruption". The routed nets' wires are copied
       opcode by opcode into the edited database; a self-test copies every
       net of run 50's route (50,997) with equal shapes and encodings and
       sees two different nets and a copy without a RECT patch compare
       unequal. On run 50's route the first full ECO (17 new cells, 80
       nets) routed with 0 violations in three passes, 55 after the first.
     - run 51, ``runs/make_signoff_51.rst``
   * - T23
     - The top's tree sets the leaves of the AXI stream ports' registers
       25 ps ahead of the other registers at SS (``port_early_ps`` in
       ``flow/cts_top.tcl``), for the hold of those ports; routed, the
       egress output registers came out 54.8 ps ahead of the mean of the
       533 registers on port paths, against sign-off's 50 ps (run 50,
       ``clocks``; run 48 passed at 43.8 ps, run 45 read 52.4 ps at 30 ps
       early). All port registers share the lead, so the lead alone does not
       move them from their mean: the spread is the routed drift of single
       leaves (on run 50's route three egress leaves of 6 to 9 registers
       read 26.0 to 34.9 ps ahead of the mean of the late arrivals at SS).
     - medium
     - The ECO puts a delay buffer (the tree's ``BUFx4_ASAP7_75t_L``)
       between each port leaf more than 25 ps ahead of the port registers'
       mean and its registers (``ECO_PORT_EARLY``): three buffers on run
       50's route. Run 51's first ECO passed sign-off's port skew. The
       tree itself is not changed; a tree that counts the routed drift
       needs the top rebuilt from its tree, which this session did not run.
     - run 51, ``runs/make_signoff_51.rst``
   * - T24
     - A level's timing view holds one delay for each clock-to-output arc,
       that of the output's longest path, and the level above times hold
       with it too. Lane 0's ``row_credit`` comes from its credit flop
       (207 ps from ``clk`` at FF) and from the reset synchronizer
       (371 ps): run 50's FF view gave 367 ps, so the top read the hold of
       ``u_row_bus.gen_tap[0].credit`` at +140.7 ps where flat timing of
       both netlists read -7.2 ps. Writing the view without the
       reference-pin budgets gave the same 367 ps, so the budgets are not
       the cause.
     - high
     - The TT and FF views are hold views (``flow/abstract.tcl``): each
       clock-to-output delay table is moved by the difference between the
       output's shortest and longest path from that clock and edge, both
       without derates. On the lane of run 49, 164 tables moved at FF
       (``row_credit`` by -164.2 and -161.0 ps, ``ring_out_valid`` by -45
       ps, most ``tok_data`` bits by about -9 ps, since each comes from one
       of several registers). The SS view keeps the longest path, so hold
       at SS across a lane's outputs rests on flat timing, and setup at TT
       and FF on lane outputs is read optimistically by the top (SS, the
       setup corner, is not).
     - run 51, ``runs/make_signoff_51.rst``
   * - T25
     - The global router laid a 166 um net between two long-wire repeaters
       on M2 along the die's lower edge (``net25568``, 5.06 kOhm and
       37 fF once extracted), and its load read 432 ps of slew at SS
       against 320 ps (run 50). The repeater rule (``MAX_WIRE_LENGTH``
       180 um) and the global route's slew repair read placement and
       global-route estimates, which did not see the layer; repair_design
       in the ECO, on placement estimates, left the pin as it was, and one
       repeater halfway along the wire still left 330 ps (run 51's first
       ECO).
     - medium
     - Run 51 gave each load above 90% of its slew limit on a net of one
       load repeaters evenly along the line from its driver, one piece for
       every 60% of the limit that its slew reaches. The legalizer moved
       them to the span's ends (``eco_slew_025705`` from 510.8 to 565.9 um),
       since the span runs in the die's 1.08 um margin under lane 2, where
       no row lies, and sign-off read 347 ps at one of them. The cause is
       the placement: lane port 0's FIFO words stand in the channel east of
       lane 2 (x 567 um), about 500 um from lane 0, so lane 0's
       ``tok_data`` bits run along the spine, down the channel at x 400 um
       and along the die's lower edge. Run 52's ECO gives each net whose
       loads read above 75% of the limit and whose pins span at least
       50 um the clock nets' layers (M4 to M7) for its global route, by
       marking it a clock net until it is routed: on run 50's route 41
       nets, of which 27 were laid mostly on M3 to M7 and 14, those along
       the lower edge among them, kept M2 guides along their whole span
       (the guides by layer are in the edit step's log). Sign-off read the
       same four pins over slew as before, to 0.01 ps: ``wire19881/A``
       432 ps (M2 along the edge), ``place12061/A`` 337 ps (already on M4
       in run 50's route, 3.39 kOhm before and after, behind a ``BUFx3``),
       ``wire19887/A`` 327 ps and lane 1's ``scan_in[2]`` 191 ps against
       150 ps. With the promoted nets kept from ``repair_design``, the
       last two, which run 51's ``repair_design`` had mended, were back.
       The promotion is a third attempt that failed, and the flow returns
       to run 51's ``repair_design`` and repeaters (its edit step, run
       again on run 50's route as run 53, gives the same 4 repeaters and
       2 ``repair_design`` buffers as run 51, and sign-off's ``electrical``
       read 4 pins over, worst 347 ps, as in run 51; ``slack`` passed). What is left is a stronger driver where the wire is on
       M4 already, and the placement for the edge nets, which needs the top
       rebuilt from its placement.
       The top was then rebuilt from its floorplan with routing blockages
       on M2, M3 and M4 along the lanes' outer edges
       (``flow/floorplan_top.tcl``, ``EDGE_BLOCK_LAYERS``). The first form
       (``d9db4d5``, run 54) blocked the die's margin alone, and the global
       route laid ``net19933`` on M2 for 169 um one band further in,
       inside lane 2's outline: the lane's view leaves a band 1.057 um deep
       along its outer edge open on every layer (its blockages end at
       93.983 of its 95.04 um), and four of lane port 0's FIFO word inputs
       read 353 ps at the global route. The second form (``6f40b0d``, run
       55) blocks from the die's edge to the depth of the lane's own
       blockage: no pin over its slew, capacitance or fanout limit at the
       global route, nor in the final stage's extracted report.
     - run 51 and run 52, ``runs/make_signoff_51.rst``,
       ``runs/make_signoff_52.rst``; runs 54 and 55,
       ``runs/make_signoff_54.rst``
   * - T26
     - Run 51's sign-off ``lvs`` fails on ``gds/wires``: 10 short M2
       pieces of the database are missing from the GDS (at 621.294,
       27.657 um and nine other places), on nets that the ECO did not
       route (``net16072``, ``net12479``, ``_10537_``, ``net22743``,
       ``net24544`` among them). Their wires' encoding differs between
       ``5_route.odb`` and the guard step's ``5_2_eco_vt.odb`` (read for
       those five nets), and the final DEF writes them as chains of vias
       ending in a 3 nm piece with no extension (``( 621297 * 0 )``),
       which the GDS does not carry. The guard step extracts the route
       before it writes its database, and the extraction orders every
       net's wire; that this is the step that re-encodes them is the
       likely cause, not isolated by a run. Run 50 signed off
       ``5_route.odb``'s final database (``lvs`` passed) and never ran
       ``lvs`` on the guard step's. Run 51's ``drc`` and ``routing`` fail as
       well, with markers of the kinds that wire ends without their
       extensions make, all over the die on kept nets (``V1.M2.EN.2``
       35,154, ``Min_Area`` on M2 25,592), where run 50's route passed
       both.
     - high
     - The guard step now writes only its list of swaps, and
       ``flow/eco_vt_apply.py`` applies them to ``5_route.odb`` as the
       router wrote it. Run in pieces on run 51's build: the guard step
       listed the same 21 swaps, and the applied database has the guard
       database's masters (0 of the instances differ) and ``5_route.odb``'s
       wires (0 of the nets differ). Run 52 ran it through the whole ECO,
       the final stage, the GDS and sign-off.
     - run 51, ``runs/make_signoff_51.rst``; run 52,
       ``runs/make_signoff_52.rst``: with the swaps applied to
       ``5_route.odb``, sign-off ``lvs`` passes and the wire-end markers are
       gone from ``drc`` and ``routing`` (no ``V1.M2.EN.2``, no
       ``Min_Area``).
   * - T27
     - The timing ECO mends hold in the mode of ``ECO_SDC``, the shift mode
       at the top, and there OpenSTA times neither the scan flops' data
       pins (``scan_en`` is held at 1) nor any register behind a clock gate
       whose test enable is held at 1: it passes no clock edge through such
       a gate, so those registers neither launch nor capture. Run 51's ECO
       held paths that start in a lane to a 10 ps margin and still left 11
       endpoints at -5.6 ps at FF in sign-off's functional mode (lane 4's
       ``tok_data[39]`` into ``gen_port[4].u_lane_port.gen_fifo[0]``'s
       words, behind the FIFO's word gate). The ECO read them as
       unconstrained, not as met. A first form of the change, since
       dropped, had the functional guard step on run 50's route list 183
       endpoints below their margin (``u_row_bus``
       credit at -12.3 ps, lane port 4's FIFO words at -5.6 ps).
     - high
     - After the rounds in the shift mode, the ECO sets ``test_mode`` and
       ``scan_en`` to 0 (``ECO_FUNC_CASE``) and mends hold again. The test
       constraints then time every register-to-register hold check as the
       functional constraints do: both give the clocks 10 ps of hold
       uncertainty, source the same derates and crossings, and give every
       port a minimum delay of 0 (``constraints/common/test.sdc``,
       ``constraints/scx_top/func.sdc``); the functional constraints also
       take the resets' hold out, which the ECO keeps, so it is the stricter
       there. On run 50's route it found 176
       endpoints and met them all in five rounds with 152 buffers (21 more stood before them from the shift mode's rounds).
     - run 52, ``runs/make_signoff_52.rst``
   * - T28
     - Run 52's sign-off ``drc`` and ``routing`` fail on 65 corner-to-corner
       spacings on M2 and M3 (``M2.S.6`` 9, ``M3.S.6`` 36 in the deck's
       windows; ``Corner_Spacing`` 22 and 43 over the die) and one spacing
       cluster on M4 at 590.44, 132.59 um, each between a net that the ECO
       routed (a changed net or a kept net released over a new cell, such
       as ``_03435_``, ``_00130_``, ``_01514_``, ``_01616_``) and a kept net
       beside it, where the scratch route reported 0 violations after five
       passes. The scratch copy holds every kept net as special wires, and
       the router does not count these spacings against special wires.
     - high
     - ``flow/eco_route.py`` (``d9db4d5``, ``9a46706``, ``487aef3``) judges each
       round of its route by the detailed router's own checker
       (``drt::check_drc``) on the whole result, where every net is an
       ordinary routed net again, against the same check of the ECO's
       input. A new marker between two signal nets is the ECO's: the kept
       nets that it names are released into the next round and routed
       again with the changed nets, so that the router can move either
       side. A marker between two signal nets left after the last round
       (``ECO_ROUTE_ROUNDS``, now 10 at the top) stops the stage; T42
       changed the scratch copy and what a later round routes. New markers
       on one net alone are counted and left to sign-off, since the checker lists hundreds of them on a route that
       the router reports clean and sign-off passes (368 on run 54's
       routed lane). A trial on the flow's own small example design,
       routed here, with the wires of 70 of its 431 signal nets destroyed
       and routed again by the ECO's route: the scratch route reported 0
       violations, the check found 3 corner spacings on M2 and M3 between
       a routed net and a kept one, and the second round, with the 3 kept
       nets released, left none (``runs/make_signoff_54.rst``).
       ``tests/cases/eco_check_bad`` shows the comparison find a planted
       marker and fail on an unparsed line and on a missing report.
     - run 52, ``runs/make_signoff_52.rst``; run 55,
       ``runs/make_signoff_54.rst``: the checks of its rounds found 32, 14
       and 5 new markers between two nets (53, 11 and 3 kept nets
       released), and a fourth round, run by hand with the driver's command
       and release list since ``487aef3`` allowed three, found none; the
       flow now allows six (``15dfb5b``). Sign-off ``drc`` and ``routing``
       pass on run 55 (``ab925d1``)
   * - T29
     - The top's global-route stage stopped with ``GRT-0229`` ("Vertical
       edge usage exceeds the maximum allowed", usage 65535 against a limit
       of 3,400 at the global-route cell (715, 170), inside lane 1) at the
       end of the incremental route that follows the first repairs, once
       they had put 5,772 hold buffers in on placement estimates and the
       legalizer had moved them: the router's count of an edge's usage went
       below zero. Development build of ``d9db4d5`` on the lane's
       global-route views; the same database without the margin blockages
       of T25 stopped at the same cell. Run 49 had met the same stop in a
       later round of the same stage.
     - medium
     - The top's stage runs ``flow/global_route.tcl`` through
       ``flow/global_route_top.tcl``, which routes every net again from
       scratch where an incremental route's end stops on ``GRT-0229`` and
       stops the stage on any other error. The whole top's global route
       takes under a minute here. The lane's stage and its inputs are
       unchanged.
     - development build: one incremental end routed again in full, the
       stage's final rounds then ended at setup +0.1 ps and hold +10.1 ps.
       Runs 54 and 55 on the routed lane's views: no stop, 0 ends routed
       again (``runs/make_signoff_54.rst``)
   * - T30
     - The final stage's report read hold -3.4 ps at FF in the functional
       mode on 10 ``s_axis_tdata`` inputs of run 55's top, where the same
       database with the constraints read after the extracted parasitics
       reads +15.3 ps on the worst of them and +5.4 ps over the top. The
       stage opens its database and reads the constraints before it
       extracts, so ``at_mean_arrival`` chooses the port budgets' reference
       register on unextracted delays (298.9 ps of clock latency at FF,
       against 317.6 ps for the register chosen with the parasitics). The
       timing ECO reads the constraints after the route's parasitics, as
       sign-off does.
     - low
     - ``flow/final.tcl`` reads the constraints again once the parasitics
       are in, so that its report and summary agree with sign-off on port
       paths. The stage saves its database before it extracts. Read
       after the change: the repair stages read their constraints after
       their estimates (``flow/open_estimated.tcl``, ``flow/cts.tcl``),
       and flat timing names the reference registers that
       ``scripts/flat_reference.tcl`` finds with the parasitics read
       first; ``flow/abstract.tcl`` reads the constraints before the
       extracted parasitics when it writes a routed level's views, as the
       final stage did; its arcs do depend on that reference (T31).
     - run 55's ECO database through the final stage of the mended script
       in a scratch build: summary setup +28.9 ps, hold +5.4 ps (sign-off
       +26.6 ps and +5.4 ps); ``6_final.odb``, ``6_final.def`` and
       ``6_final.v`` byte for byte those of run 55
       (``runs/make_signoff_54.rst``)
   * - T31
     - ``flow/abstract.tcl`` read a routed level's constraints before its
       extracted parasitics, so the port budgets' reference registers were
       chosen on unextracted delays, and ``write_timing_model`` writes each
       output's clock-to-output tables against that reference. On run 54's
       routed lane, views written with the parasitics read first differ
       from run 54's in every clock-to-output table and nowhere else: 82
       outputs, 164 tables a corner, longer by 10.6 to 15.7 ps at SS, 7.6
       to 10.6 ps at TT and 5.8 to 8.6 ps at FF. The LEF and every input's
       setup and hold tables are the same. Reading the constraints a
       second time after the parasitics gives the first-read views byte
       for byte, so the difference is the reference choice alone. The top
       of run 55 was built and signed off on the shorter tables: against
       views with the parasitics read first, as sign-off reads them, its
       setup from the lane's outputs was read up to 15.7 ps better and its
       hold up to 8.6 ps worse. Flat timing of both netlists, which reads
       no view, gave run 55 +26.6 ps of setup, as sign-off did.
     - medium
     - The 6_final branch of ``flow/abstract.tcl`` reads the SPEF before
       the constraints (``50024bb``). The branches that write views from
       placement and global route still estimate their parasitics after
       the constraints; the top is built on the routed views only, so they
       serve no sign-off figure, and they were not changed.
     - the three orders on run 54's lane database in a scratch build (SS,
       TT and FF views each in a session of their own); run 56
       (``runs/make_signoff_56.rst``) built both levels with ``50024bb``:
       lane views written in that order, the top's final stage setup
       +14.2 ps (run 55: +28.9 ps), sign-off ``slack`` +12.4 ps at SS and
       +4.7 ps at FF
   * - T32
     - Run 56's top failed sign-off ``clocks`` on one clock pin over the
       60 ps slew limit at TT in every mode:
       ``gen_port[0].u_lane_port.local_rst_n$_DFF_P_/CLK`` at 74.955 ps, 1
       of 9,327 pins. Its net ``clknet_clkbuf_delay_234`` runs about 125 um
       (Manhattan) from the BUFx16f ``clkbuf_delay_234`` at (526.3, 97.5)
       um to the flop at (574.1, 20.3) um. Read in the clock-tree database
       (``4_cts.odb``): the three buffers ``clkbuf_delay_1346``, ``1345``
       and ``234`` stand within 1 um of each other at that place, and the
       flop already stood where it stands at the end. ``flow/cts_top.tcl``
       places a delay buffer at the box of the instance it serves:
       ``delay_group`` at the leaf driver's place when that driver also
       feeds other branches, and ``delay_ahead`` at the instance whose
       clock input it precedes, so a chain started at a driver stays
       there, however far its pins lie. Which call made
       ``clkbuf_delay_234`` was not traced. Runs 50 to 55 passed
       ``clocks`` with the same script on other placements.
     - medium
     - Mended in ``flow/cts_top.tcl`` (``7ef6e6c``): ``delay_group`` lays
       a chain from the driver towards its group's clock pins, the last
       buffer at their centroid, and after balancing every delay buffer
       whose registers see more than ``CLOCK_LEAF_SLEW`` at the placement
       estimate moves to its loads' centroid; the nets left over are
       printed. Run 57's tree found no delay chain's leaf over the limit
       (two ``ring_clk`` feeds to lane pins, from the tree builder, were
       printed). Not yet confirmed by a sign-off of the routed top.
     - run 56, ``runs/make_signoff_56.rst``; the release run of the top
       failed on the same pin
   * - T33
     - With its four destinations busy and every bucket on it, a lane took
       0.175 rows a cycle of compressible rows (0.25 expected) and sent
       0.668 token words a cycle of random rows (0.82 expected). Two lanes
       busy gave twice that, so the limit was inside the lane. The staging
       port wrote a row's two words in consecutive cycles ahead of any read,
       and the scheduler issued only in a cycle without a write and never
       in two cycles in a row, so a row cost 5 to 6 port cycles for its 4
       accesses. The token link's credit loop passed five registers (the
       sender's queue-read stage, ``tok_valid``, the lane port's FIFO slot
       and credit register, and the lane's ``tok_credit`` register), so four
       credits carried at most 0.8 words a cycle.
     - high
     - The scheduler's read takes the staging port first, and a row's two
       writes use the cycles between reads. The sender holds the picked
       word in its read stage until a credit is there and spends a
       returning credit in the cycle it arrives, so the loop passes four
       registers (``b95529a``). A destination alone now gets 0.252 words a
       cycle, against 0.256 before, since its queue entry is freed one
       cycle later (P10).
     - ``lane_rate_compressible`` (at least 0.25 rows a cycle) and
       ``lane_rate_random`` (at least 0.82 words a cycle), every lane index:
       0.168 to 0.178 and 0.670 to 0.686 on the earlier RTL, 0.250 to 0.251
       and 0.851 to 0.873 at ``e1fa26e``
   * - T34
     - A ``BIST_CTRL`` start written while ``rst_n`` was low was done
       (status 1) and never ran: ``BIST_STATUS`` read 0 a run's time later,
       so software that waits for the done bit waits for ever. The ring node
       judged a start on a ``clk`` register brought into ``ring_clk``
       through a two-flop synchronizer, so it learnt of the reset 2 to 3
       ring cycles after ``rst_n`` asserted.
     - high
     - The ring node follows the ``rst_n`` pin through a reset synchronizer
       of its own in ``ring_clk``, which the pin clears asynchronously, and
       refuses a start (status 2) from the moment ``rst_n`` asserts. In
       ``test_mode`` ``ring_rst_n`` clears it (``d79e902``).
     - ``bist_reset``: 16 starts with ``rst_n`` falling 1 to 25 ns before
       the edge that takes byte 2 and rising 1 to 40 ns after it. Status 1
       in 12 of 16 on the earlier RTL, status 2 in 16 of 16 at ``e1fa26e``
   * - T35
     - A ring reset whose synchronizer output fell within the skew of its
       net before a ring edge could reach the configuration toggle and part
       of the bucket map on that edge and the rest of the registers on the
       next. The ``clk`` side then saw the toggle flip while ``ring_ready``
       was still high and loaded a mixed map, which it held for the whole
       ring reset. With six lanes, bucket 3 written to 16 read 28 (lane 7),
       whose credit is tied low, so ``s_axis_tready`` stayed low until
       ``rst_n``. The ring-side registers took the synchronizer output,
       which falls asynchronously, as a synchronous reset. The lane's
       ``clk`` report registers, which the ring side samples, took the
       ``clk`` reset the same way.
     - high
     - Both groups take their reset from a register of the synchronizer
       output and enter reset on one edge (``d79e902``), as the ``clk``
       copy of the configuration already did. The reset values now reach
       the ``clk`` copy 43 to 53 ns after ``ring_rst_n`` rises, one ring
       cycle later than before.
     - ``scripts/config_reset.sh``: ``scx_config`` synthesized to generic
       gates with a random delay of 0 to 0.3 ns on every flop's D and 300
       ring resets asserted within that skew of a ring edge. The earlier
       ``scx_config`` (``tests/cases/config_reset_bad``) held a mixed map
       at trial 26, the mended one passes 300 of 300
   * - T36
     - Run 57's lane, with reads-first staging and the token link's read
       stage, left one scan hop 0.469 ps short of hold at FF in every mode
       (``u_compressor.u_token_tx.tok_data[56]`` into the SI of a token
       queue word). In the global route stage the repairs reached +5.3 ps
       of hold and +1.0 ps of setup; then the ``ring_clk`` hold repair (at
       50 ps) added 135 buffers, the legalizer moved cells by up to 3.6 um,
       and the stage ended at +2.2 ps of hold and -13.8 ps of setup with no
       repair after that legalization. The lane's timing ECO
       (``flow/scx_lane/eco.mk``) on that route added 3 hold buffers, but
       its route rounds found 18, 8, 5, 2, 2 and 3 new M3 corner spacings
       and stopped.
     - medium
     - The lane runs the global route stage's final rounds
       (``GRT_FINAL_ROUNDS = 2`` in ``flow/scx_lane/config.mk``): slew and
       setup on the global routes, then hold at 10 ps with each endpoint
       calibrated by its placement estimate, then legalization
       (``4d4cf0e``). Run 58's first round took the stage from -13.8 ps
       setup and +2.2 ps hold to +4.7 ps and +9.5 ps (151 hold buffers),
       so no second round ran. The lane's ECO stays out of the chain;
       ``make LEVEL=scx_lane ECO=1 final`` runs it on a routed lane.
     - run 58: lane sign-off ``slack`` passes, setup +37.6 ps at SS and
       hold +4.5 ps at FF in every mode; ``runs/make_signoff_58.rst``.
       Before: run 57, ``runs/make_signoff_57.rst``
   * - T37
     - Run 58's top left two functional hold endpoints short at FF,
       ``u_egress.skid1[25]`` and ``[26]`` into ``u_egress.out_beat[25]``
       and ``[26]`` (the capture register clocked 97 ps after the launch
       one at FF): -8.3 ps and -6.7 ps in the final stage, in flat timing
       (functional and capture modes) and at sign-off (every mode). The
       ECO saw both (-5.7 ps and -4.9 ps on its parasitics) and left
       them, since its setup guard puts no hold buffer on an endpoint with
       less than ``ECO_SETUP_GUARD`` (30 ps) of setup slack, and these had
       26.4 ps and 29.8 ps. Whether one hold buffer would fit in that
       setup slack at SS was not measured.
     - medium
     - A listed endpoint that is short of hold now gets a buffer of its own,
       fitted to its setup slack (``1b3cca7``). The buffer's Vt twins are
       tried slowest first, each weighed by the rise in the pin's late
       arrival at SS, and the first that leaves ``ECO_SETUP_KEEP`` (5 ps)
       of the listed slack stays. Where none fits, the buffer is taken out
       again and the pin is reported, as before.
     - The ECO's edit step alone on run 58's routed top: both endpoints got
       ``BUFx2_ASAP7_75t_L`` (19.5 and 19.4 ps at SS of 21.4 and 24.8 ps
       allowed), and their hold read +3.1 and +3.9 ps at FF on the ECO's
       parasitics. Before: run 58, ``runs/make_signoff_58.rst``. Run 60's
       top (``runs/make_signoff_60.rst``): the guard listed 44 endpoints
       and the hold repair left none of them short, so no fitted buffer
       was placed; no routed and signed-off top has one yet
   * - T38
     - Run 58's top sign-off failed setup in the shift and capture modes by
       2.76 ns at SS (2.27 ns at FF) on ``rst_n`` into the ``rst_n`` pin of
       each lane (6 endpoints). Since the ring node's reset synchronizer is
       cleared by ``rst_n`` (T34, ``d79e902``), the lane's timing view,
       written in the functional mode, gives that pin a recovery check
       against ``ring_clk``; the crossings' 1 ns bound from ``clk`` to
       ``ring_clk`` then timed it from ``rst_n``'s 2.5 ns test input delay.
       The lane's own sign-off did not see it, since there ``test_mode``
       at 1 selects ``ring_rst_n`` for that synchronizer.
     - medium
     - The top's shift and capture constraints bound ``rst_n`` to
       ``ring_clk`` at 5 ns, half the test period (``ca45636``): with
       ``test_mode`` high, ``rst_n`` reaches no ``ring_clk`` register. A
       false path (``6921188``) left the crossing without a bound, which
       sign-off's ``constrained`` check fails. Run 58's top was built with
       the constraints before this exception; a whole ``make signoff`` with
       it has not run.
     - ``signoff run signoff/scx_top.toml --only ...`` on run 58's top at
       ``6921188`` and ``ca45636``; ``runs/make_signoff_58.rst``
   * - T39
     - With 6 lanes, the reset map and a compressible row offered in every
       cycle, the design took 0.909 to 0.920 rows a cycle (0.961 to 0.965
       with 8 lanes), where the Throughput table had given 0.97 before
       T33's repair and the RTL of ``4bc26fc`` took 0.970 to 0.979. Since
       that repair the staging port wrote a row only between the
       scheduler's reads, and the credit returned after the second write,
       so a busy lane moved a row out of its row buffer every 4 cycles at
       best, and a row's credit came back 4 to 6 cycles after it reached
       the lane. The ingress dispatches in order, so a lane out of credits
       stopped every lane.
     - high
     - While fewer than 32 words are staged in a lane, a pending row write
       takes the port ahead of the scheduler's read, and a row that finds
       the row buffer empty takes its first write from the edge register,
       so its credit returns at ``c+3`` (``0bb95c7``). With 32 or more
       staged the compressor binds and the read goes first, so a saturated
       lane keeps one chunk a cycle. Always giving the write the port (as
       before T33) measured the same as ``4bc26fc``, 0.970 to 0.979 over
       seeds 1 to 8, and a threshold of 32 without the edge write 0.968 to
       0.976.
     - ``dispatch_rate`` (at least 0.97 rows a cycle, 20,000 cycles after
       4,000 of warm-up): 0.911 to 0.918 on the earlier RTL at seeds 1 to 4,
       0.980 to 0.985 at ``0bb95c7`` over seeds 1 to 8 (0.991 to 0.993 with
       8 lanes, scratch build). ``lane_rate_compressible`` and
       ``lane_rate_random`` still pass at seeds 1 to 8 (lowest lane 0.250
       rows a cycle, and 0.820 to 0.851 words a cycle). At seed 2 the
       lowest lane fell from 0.842 to 0.8199 words a cycle, within the run's
       one-beat allowance: the weakness is listed in :doc:`verification`
   * - T40
     - Run 60's lane (RTL ``0bb95c7``) failed sign-off ``goals``: its die
       was 162.864 x 95.04 um, 15,479 um2, against the specification's
       limit of 15,320 um2. The floorplan rounded the core's width up to
       the next 1.728 um step, and the synthesized area (5,166 um2 of cells,
       3.2% more than before ``0bb95c7``, and 2,809 um2 of macros) needed
       159.000 um at 54%, so the width took a whole step more (160.704 um,
       53.4%). The top, sized from the lane, grew to 631.152 x 222.48 um,
       140,419 um2, over its 139,300 um2 limit.
     - high
     - The core's width is the 1.728 um step nearest the width at 54%
       (``dfb8b82``): 158.976 um, a die of 161.136 x 95.04 um
       (15,314 um2) at 54.0%, and a top of 625.968 x 222.48 um
       (139,265 um2).
     - Run 61, the lane alone at ``dfb8b82``: ``goals`` passes at 15,314
       um2 and the lane's sign-off gives SIGNOFF PASS (29 checks; 28 in a
       first run with ``--record``). Before: run 60's lane sign-off, ``goals`` failed at
       15,479 um2. ``runs/make_signoff_60.rst``. The top has not been built
       on the narrower lane
   * - T41
     - With every bucket on one lane and a random row offered in every
       cycle, some streams sent under the 0.82 token words a cycle of the
       Throughput section: 0.798 and 0.817 at ``lane_rate_random`` seeds
       13 and 16 on the RTL of ``0bb95c7``. In the slowest stretches one
       destination's staging region stays full, its next row holds the
       other three destinations' rows at the head of the in-order row
       buffer, and that destination's queue paces the lane. Its issue
       reserved 4 queue words for each word, the queue holds back up to 12
       words for the open run and the partial group, so it issued about one
       word per pipeline latency.
     - high
     - A word's two chunks add at most 3 queue words, because a literal
       run that one of them opens holds a single literal. The issue
       reserves 3, the first chunk returns 2 when it opened a literal run
       and 1 otherwise, and the room is ``committed <= 13`` (``<= 10`` in a
       cycle that issues) (``a890453``). A row buffer that lets rows of
       other destinations pass a blocked row was tried first: it left the
       lowest stream at 0.805, because four entries fill with the blocked
       destination's rows, and was not kept.
     - ``lane_rate_starts`` (random-row streams after plain, gapped and
       backpressured starts; fails before ``a890453``); ``lane_rate_random``,
       seeds 1 to 16: lowest lane 0.952 to 0.967 words a cycle at
       ``a890453``, against 0.798 to 0.854 before (scratch Verilator runs)
   * - T42
     - Run 62's top (``a890453``): the timing ECO's route left one new
       corner-spacing marker on M2 between two signal nets after the
       eighth and last round (new markers by round: 38, 15, 21, 10, 6, 3,
       2, 1), so the ECO stage failed and ``make signoff`` stopped before
       the top's final stage. Each round's scratch route reported no
       violation. A ninth round tried on run 62's database left one more
       (M3, ``net24466`` against ``net8611``); routing those two nets again
       alone around special wires left 8 (corner spacing, 4 on M2 and 4 on
       M3, against 4 held neighbours).
     - high
     - The cause is T28's: the router does not count corner spacing
       against special wires, so the scratch route never saw one against a
       kept net (the two nets above: 0 violations in the route, 8 markers
       in the checker). The scratch copy now holds the kept nets within
       ``ECO_ROUTE_NEAR`` (1 um) of a guide of a net to route as ordinary
       nets whose wires are FIXED, which the router checks in full and
       never moves, and the rest as special wires; a later round starts
       from the round before and routes again only the nets on both sides
       of each new marker (``2142023``). On run 62's database, the two
       nets above routed again this way: the router counted 72 violations
       after its first pass and 0 after its second, and the checker found
       no new marker between two nets (every kept net FIXED gives the
       same in 38 minutes of routing against about 9). The whole ECO
       route of ``2142023`` on run 62's input converged in two rounds (3,
       then 0 new markers between two nets) in 63 minutes, and sign-off's
       ``drc`` and ``routing`` pass on the top built from it (a trial,
       not a ``make signoff``). A route
       of the whole database with the kept wires left ROUTED was tried
       first: the router counted 590 violations after its first pass and
       438 after its second, 16 minutes each at 8 threads, and was
       stopped.
     - Run 62, ``runs/make_signoff_62.rst``; the trials on its database,
       ``runs/make_signoff_64.rst``
   * - T43
     - The top's sign-off on run 62's route with the ECO of ``2142023``
       (a trial that repeats run 64's inputs) fails ``electrical`` on one
       pin in every mode at SS and TT: lane 4's ``scan_in[2]`` reads
       200 ps against its 150 ps limit. The route left 154 ps there (a
       BUFx24 driving 130 um); the ECO's ``repair_design``, which runs on
       the routed database with no estimate of the wires, put a
       ``BUFx2_ASAP7_75t_L`` 10 um from the driver, and the net it made
       has no parasitics in the ECO, so the ECO's own slew repeaters,
       which ran after it, read the pin as mended.
     - high
     - The ECO's slew repeaters now run first, on the extracted wires,
       and ``repair_design`` after them for what they leave. On run 62's
       ECO input the lane pin's net gets one ``BUFx12f_ASAP7_75t_R``
       halfway along it, and ``repair_design`` then finds nothing to
       mend (``1c130a3``). The top built from that ECO on run 62's route
       (a trial, not a ``make signoff``) passes sign-off's ``electrical``
       19 of 19 and ``slack`` 60 of 60. Left as it is: ``repair_design``
       still has no estimate of the wires for the multi-load nets that
       it mends, and no net that the ECO makes (its repeaters', hold
       buffers' and ``repair_design``'s) has parasitics in the ECO's own
       reports, so only sign-off's ``electrical`` and ``slack`` judge
       them.
     - Trials on run 62's ECO input, ``runs/make_signoff_64.rst``
