Verification
============

The block is verified at the top level, where every lane is tested where it
stands. The self-checking testbench (``tb/scx_top_tb.sv``) was written from
:doc:`specification` and :doc:`interface`, not from the RTL. The reference
model (``model/scx_model.py``) implements the specification's hashing,
blocking, compression, framing and beat cutting, and
``model/gen_cases.py`` writes the bench's directed cases and the model's
token streams into ``tests/cases/``.

How the bench checks
--------------------

The bench computes each row's destination itself from the key, CRC-32C and
the bucket map it has programmed (or the reset map), and cuts each
destination's rows into blocks at 32 rows and at every batch end. Every block
that leaves ``m_axis`` is decoded, and its bytes are compared with the rows
sent. The header and trailer fields, sequence numbers, word counts, ``tkeep``,
``tlast`` and the beat cutting are checked, and so are the run rules of the
token stream. Wherever the rows come from a case file, the token words are
compared one by one with the model's. The bench also checks the
AXI4-Stream rules on both ports, that no control output is unknown after
reset, and that ``s_axis_tready`` and ``m_axis_tvalid`` are low in every
cycle in which ``rst_n`` is asserted.

Runs
----

The tests are chosen by ``+test=NAME``. A run can name several tests,
separated by commas, and they then run one after the other, each from its own
start-up. The sign-off tool takes at most twelve runs, so in
``designs/scx_top.json`` the three lane-rate tests and ``dispatch_rate``
follow ``lane``, and ``bist_reset`` follows ``reset``. The sign-off tool adds ``+period_ns=1``, and
``ring_clk`` runs at 10 ns with an odd phase.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - evenly hashed random-byte rows every cycle with ``m_axis_tready``
       high; prints ``FIGURE row_gbps`` over a steady window (the sustained
       workload, and the activity for power)
   * - ``mixed``
     - rows whose chunks 0 and 2 are random bytes and whose chunks 1 and 3
       hold two fixed 8-byte values; fails below 200 Gb/s
       (``FIGURE mixed_gbps``)
   * - ``burst``
     - bursts to destinations of the farthest lane column
   * - ``lane``
     - all four destinations of one lane at once
   * - ``records``
     - record-structured rows with a period that is not a multiple of 8,
       across block boundaries; then blocks of period 5, 6 and 7 on three
       destinations of every lane, each sent twice
   * - ``batch``
     - end of batch while blocks are open, including a lane whose
       destination has staged rows while the last row goes to another lane,
       followed at once by the next batch's rows
   * - ``backpressure``
     - random ``m_axis_tready``
   * - ``reset``
     - ``rst_n`` alone in mid-traffic with ``s_axis_tvalid`` high at the
       asserting edge, a row offered in the first cycle after release, and the
       bucket map programmed before the reset still in force and read back
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic and mid-frame, with a frame in the
       first cycle after release
   * - ``config``
     - ring programming and readback of the bucket map and key offset,
       refused writes, unknown addresses and nodes, a write during
       ``rst_n``, changes while rows flow, and a frame with extra bytes
   * - ``bist``
     - BIST on every lane, a start refused while a lane has traffic, a row
       held during BIST, and traffic after BIST compared with the model
   * - ``bist_fault``
     - ``+sram_stuck_rf=4133`` plants a stuck-at-0 bit in every 128x64
       model; BIST must report a failure on every lane
   * - ``lane_rate_compressible``
     - every bucket ``b`` mapped to ``4*L + b mod 4`` for each lane ``L`` in
       turn, a new row offered in every cycle with bytes 0 to 7 random and
       the rest zero; fails a lane that takes less than 0.25 rows a cycle
       over 3,000 cycles after 1,000 cycles of warm-up, with one row allowed
       for the ends of the window
   * - ``lane_rate_random``
     - the same with random rows; fails a lane that sends less than 0.82
       token words a cycle (the words of the ``m_axis`` beats less headers
       and trailers) over 20,000 cycles after 3,000 cycles of warm-up, with
       one beat allowed for the ends of the window
   * - ``dispatch_rate``
     - the reset bucket map, ``KEY_OFFSET`` 0, a new row offered in every
       cycle with bytes 0 to 7 random and the rest zero, and
       ``m_axis_tready`` high; fails below 0.97 rows a cycle taken at
       ``s_axis`` over 20,000 cycles after 4,000 cycles of warm-up
       (``FIGURE dispatch_rows_per_cycle``)
   * - ``lane_rate_starts``
     - eight streams of random rows, each on a lane drawn at random with
       every bucket ``b`` mapped to ``4*L + b mod 4``, and each after a
       start drawn at random: none, 1,500 to 3,000 cycles of rows with
       random gaps, or as many cycles of rows with ``m_axis_tready`` low.
       Then a new row is offered in every cycle with ``m_axis_tready``
       high, and a stream fails below 0.82 token words a cycle over 20,000
       cycles after 3,000 cycles of warm-up, with one beat allowed for the
       ends of the window. ``+stream_seed=N`` restarts the random numbers
       at the test, so its streams do not depend on the tests before it
       (28 in ``designs/scx_top.json``). On the RTL of ``9ae85f2``, before
       ``a890453``, the run fails at stream seeds 28, 31 and 38 of 1 to 40,
       with one stream each at 0.808 to 0.817.
   * - ``bist_reset``
     - 16 BIST starts on lanes 0 to 5 in turn, each with ``rst_n`` asserted
       1 to 25 ns before the ``ring_clk`` edge at which the lane's node takes
       byte 2 of the frame and released 1 to 40 ns after it; every start
       must be refused (status 2), ``BIST_STATUS`` must read 0 after the
       release and again a BIST run's time later, and eight rows sent to the
       lane must come out

Results
-------

The table gives what each check of ``signoff run`` covers, with
``NUM_LANES`` of 6, on the RTL and bench of ``3eb5d7b``. The figures come
from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` at each level, run side by side on
2026-12-25 from 21:05 to 21:25.

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Lane
   * - bench
     - every run in the table above passes
     - every run passes
   * - ``row_gbps`` (target 200)
     - 221.2
     - 221.2
   * - ``mixed_gbps``
     - 251.6
     - 251.6
   * - ``dispatch_rows_per_cycle`` (at least 0.97)
     - 0.984
     - 0.984
   * - coverage (lines, branches)
     - 98.9%, 98.6%
     - 98.5%, 98.0%
   * - mutants, all drawn
     - 30 of 30
     - 27 of 30, survivors below
   * - mutants, control
     - 19 of 20, survivor below
     - 18 of 20, survivors below

The rate runs were also run at other seeds in a Verilator build of the
bench on the RTL of ``a890453`` (``+seed=N``, not a ``signoff`` run;
2026-12-25):

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Lowest and highest figure
     - RTL of ``0bb95c7``, before ``a890453``
   * - ``dispatch_rate``
     - 1 to 8
     - 0.980 to 0.985 rows a cycle, every seed passes; 0.992 and 0.993 at
       seeds 1 and 2 with 8 lanes (scratch build)
     - 0.980 to 0.985 at seeds 1 to 8
   * - ``lane_rate_compressible``
     - 1 to 8
     - 0.250 rows a cycle at the lowest lane of every seed, passes
     - 0.250 at seeds 1 to 8
   * - ``lane_rate_random``
     - 1 to 16
     - lowest lane 0.952 (seeds 2, 13 and 16) to 0.967 (seed 3) token
       words a cycle, every seed passes; 0.952 over 28 lanes at seeds 1 to
       4 with 8 lanes (scratch build, whose watchdog stopped each run in
       its eighth lane)
     - lowest lane 0.798 (seed 13) to 0.854; seeds 13 (0.798) and 16
       (0.817) fail, and seed 2 (0.8199) passes only within the one-beat
       allowance
   * - ``lane_rate_starts``
     - stream seeds 1 to 40, 8 streams each
     - lowest stream 0.945, mean 0.967, every seed passes; with 60
       streams a seed (scratch build): lowest 0.936 of 2,400; with 8
       lanes (scratch build): lowest 0.940 of 320, mean 0.967
     - lowest 0.808, mean 0.859, seeds 28, 31 and 38 fail; with 60 streams
       a seed: 10 of 2,400 streams under 0.82, lowest 0.805; with 8 lanes:
       1 of 320 under 0.82 (0.814, stream seed 1 to 40)

Survivors and uncovered code
----------------------------

Each survivor of the runs above is listed with the reason no test reaches
it. The reasons are argued from the RTL, not proved. Each was given tests
in earlier runs and still survives.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - top 100 (control): the lane's status report reloaded every cycle
       (``report_free`` stuck at 1, ``scx_lane_ring.v`` line 223)
     - The toggle handshake still takes one consistent snapshot, so a status
       change only reaches the ring sooner. The specification gives no
       minimum report latency that a test could hold it to. The real hazard,
       data changing while the ring side captures it, does not show in
       zero-delay simulation.
   * - lane 13: write clock of history bank 0 inverted at bank 1's macro
     - A read differs only when it samples the word being written in the same
       cycle, which happens only for the discarded second word of a compare
       at distance 8.
   * - lane 15: one bit of the table index inverted (``c3_index[3]``)
     - Every user of the bit sees the same inversion, so only the order of
       the entries changes.
   * - lane 20: bit 6 of the staged-word count less one stuck at 0
     - At most 64 words are ever staged, so the bit is always 0.
   * - lane 100 (control): the encoder's reset of ``match_distance`` removed
       (``scx_encoder.v`` line 148)
     - The first chunk after any reset is the first chunk of a block, and
       it writes ``match_distance`` of its destination before any command
       word can read it, so the value held over a reset never reaches an
       output.
   * - lane 101 (control): a history read enable stuck at 1
       (``bank_ren[3]``)
     - The extra read is never captured by the output register.

Lines not covered: the encoder's release of a flush item's reservation,
which the scheduler never exercises because it sends flushes without
``issue_valid``; the BIST engine's record of a failing staging macro and of
history banks 1 to 3, because the SRAM models' fault option applies to every
instance of a macro type; and the reset synchronizer's ``test_mode`` arm,
which only scan mode reaches.

Other runs
----------

``scripts/fourstate.sh`` runs the top in Icarus Verilog with four-state
values, through rows, ring frames and each reset alone, and fails if any
control output is X or Z at a clock edge after reset has acted. It passed
over 13,015 ``clk`` edges, and it fails with ``--skip-reset``.

``scripts/config_reset.sh`` checks that a ring reset never hands the
``clk`` side a mixed configuration. It synthesizes ``scx_config`` to
generic gates, puts a random delay of 0 to 0.3 ns on every flop's D, and
asserts ``ring_rst_n`` 300 times within that skew of a ring edge in Icarus
Verilog. The ``clk`` copy must hold only the old configuration or the
reset values. It passed 300 of 300 at ``e1fa26e``, and it fails at trial 26
with the earlier ``scx_config`` in ``tests/cases/config_reset_bad``. CI
runs both, and ``scripts/signoff_all.sh`` runs the bench.

Gate-level runs of the bench on the lane's synthesized and final netlists
(twelve runs each, from three random starts and from all ones) passed in the
lane's whole sign-off run at ``9e13afc``, the ``bist`` and ``bist_fault`` runs
among them. The scan shift simulation passed on the lane's final netlist
(see the lane sign-off record in ``runs/``).

BIST on the final netlists
--------------------------

The sign-off's gate-level run of the top takes the lane's RTL for the six lane
instances, because the lane has no model there. ``scripts/bist_netlist.sh``
runs the BIST through the ring on the netlists themselves. It compiles the
top's netlist, the lane's netlist for every lane instance, the SRAM models in
``tb/macros`` and the testbench in Verilator (``--binary --timing``), and it
runs three bench runs. Every lane's BIST is started and read back over
``ring_clk`` by the bench's ring host.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Passes when
   * - ``bist``
     - ``+test=bist``
     - the bench passes, which it does only after it has read
       ``BIST_STATUS`` 02 (done, no failure) from every lane
   * - ``bist_fault``
     - ``+test=bist_fault +sram_stuck_rf=4133``
     - the bench passes, the stuck bit is planted in all 30 regfile macros,
       and every lane reports a failure in a 128x64 macro (1 to 5)
   * - ``bist_lane``
     - ``+test=bist +fault_lane=5``
     - the bench fails on lane 5, whose ``BIST_STATUS`` names the hash table
       (1), after lanes 0 to 4 have passed

The bench's ``bist_fault`` run plants its fault in every 128x64 macro of
every lane and checks every lane, so it cannot show that a report comes from
the lane that holds the fault. The ``bist_lane`` run covers that. The script's
copy of the lane netlist holds write data bit 63 of the hash table low in the
lane whose ``lane_id`` equals ``+fault_lane``. The gate is transparent in the
other runs. The bench reads the lanes in order and stops at the first
failure, so with the fault in lane 5 every other lane is seen to pass first.

You run it from the repository root. The defaults are the routed netlists:

.. code-block:: sh

   scripts/bist_netlist.sh --top-netlist build/scx_top/6_final.v \
       --lane-netlist build/scx_lane/6_final.v --out build/own/bist

``--runs`` chooses among the three runs, ``--fault-lane`` moves the fault of
``bist_lane``, and ``--timeout`` limits the compile and each run (3600 s).
The script ends with ``BIST NETLIST PASS`` or ``BIST NETLIST FAIL:`` and a
reason. It fails on a missing file, a netlist without six lane instances or
six SRAM macros per lane, a compile error, a timeout, and a run without a
result it can read.

Note the following about the simulation:

- The combinational cells come from the kit's RVT models, and LVT and SLVT
  cells are mapped onto them. The flops, latches and clock gates come from
  ``tb/cells/asap7_seq_models.v``. With the kit's table-based models, which
  Verilator evaluates outside its nonblocking region, a token word with
  reserved command bits left the top at 2,866 ns of the ``bist`` run before
  any row had been sent.
- The bench holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0, so every
  SDFH scan flop takes its D input.
- Verilator is two-state and starts every flop at 0. Unknown values are
  covered only by ``scripts/fourstate.sh`` on the RTL.
- Icarus Verilog 13 cannot elaborate the bench (queue methods on arrays of
  queues, and a variable used before its declaration), so it is not an
  option.

``tests/cases/bist_netlist_bad/run.sh`` ties write data bit 63 of history
bank 2 low in a copy of the lane netlist. The script must then fail the
``bist`` run, with lane 0 reporting ``BIST_STATUS`` 46 (history bank 2).

No routed top exists yet, so the figures below come from the top's
synthesized netlist (``make LEVEL=scx_top synth`` at ``8d25f46``, lanes as
black boxes) with the routed lane of run 34 (commit ``264498c``). The
synthesized top has no scan flops yet. The simulated design has 265,370
cells, 32,138 in the top and 38,872 in each lane. The compile took 256 s on 2 jobs
(Verilator 5.046, C++ at -O0).

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Simulated
     - Result
   * - ``bist``
     - 4 s
     - 8,348 ns
     - every lane 02, 84 blocks checked after BIST
   * - ``bist_fault``
     - 2 s
     - 4,508 ns
     - every lane 16 (hash table first)
   * - ``bist_lane``
     - 2 s
     - 4,408 ns
     - lanes 0 to 4 pass, lane 5 reports 16
   * - ``bist`` in ``bist_netlist_bad``
     - 2 s (compile 255 s)
     - 3,238 ns
     - the script fails with lane 0 at 46 (history bank 2)

The script has not yet been run on a routed top, whose scan flops the
synthesized netlist does not have.

It was run again on the routed lane of run 39 (``build/scx_lane/6_final.v``
at ``09205c6``, 39,307 cells with 8,133 scan flops) inside the top's
synthesized netlist of run 41 (``1fe7115``), 267,980 cells in all. The
compile took 396 s on 2 jobs beside a sign-off run, and every run gave the
figures above: ``bist`` every lane 02 (8,347.7 ns), ``bist_fault`` every
lane 16, ``bist_lane`` lanes 0 to 4 passing and lane 5 at 16, then
``BIST NETLIST PASS``.
