Run 57: ``make signoff`` after the three RTL repairs and the tree fix
======================================================================

A clone of ``e1fa26e`` (reads-first staging and the token link's read
stage, the ring node's ``rst_n`` synchronizer and the registered reset
copies, the delay chains laid towards their registers, the constraint
files in every stage's inputs) into ``/work/ms57``, with ``build/`` linked
to an empty folder under ``/var/cache``, started at 20:45:19 at the
Makefile's thread counts (lane 8, top 7, sign-off 8). CI at ``e1fa26e``
(4 threads, empty HOME) ran beside the lane's build. The top's synthesis
was started by hand in the same build at 22:22, while the lane routed; its
stamp is the one the chain makes, so the chain found it up to date.

Lane
----

- Synthesis to the global route in 16 minutes (31,986 cells at
  synthesis). The clock tree stage read setup +8.6 ps at SS; the global
  route lost 22 ps on one path and its repair ended at::

    worst slack max -13.8
    tns max -23.6
    worst slack min 2.2

  The worst path ran from ``u_compressor.u_match.c10_match`` through a
  36-load buffer into a token queue entry's clock-gate enable.
- The detailed route took 2 h 07 min (21:01:30 to 23:08:32), against 61
  minutes in run 56: 10,240 violations after the first pass, then 1,428,
  923, and 2 from the 13th pass to the last; the router left 2 markers. CI
  and then the lane's ECO trial (below) ran beside it.
- The final stage, extracted: setup +27.6 ps at SS and hold -0.5 ps at
  FF, on one scan hop::

    u_compressor.u_token_tx.tok_data[56]$_SDFF_PP0_/QN
      hold9257 (BUFx2), hold5573 (BUFx2)
      u_compressor.u_token_queue.g_entry[22].word[34]$_DFF_P_/SI   -0.5 slack (VIOLATED)

- Sign-off (``scripts/signoff_all.sh --part lane``)::

    SIGNOFF FAIL scx_lane (not signed off): 27 passed; failed: slack, record

  ``slack`` fails only on that hop, -0.000469 ns in the functional,
  shift and capture modes at FF (1 of 16,892 endpoints); setup +27.6 ps
  at SS. ``record`` fails because the bench figures changed with the RTL
  (``bench_row_gbps`` 222 against 208.6 recorded, ``bench_mixed_gbps``
  236.7 against 250.8, ``bench_rows_per_cycle`` 0.867 against 0.815) and
  the constraints now except 98 endpoints (90 recorded). The own checks of
  the lane's part pass: four-state, the ring reset skew bench (300
  trials), scan shift, IR map, floorplan 13 of 13, SLVT 3.6% of 39,443
  cells, clock report.

.. image:: scx_lane_routed_57.png
   :alt: Run 57's routed lane from its GDS, M1 to M7 and the SRAM macros

With the pending row of the hold miss, ``signoff run -j 6
signoff/scx_lane.toml --record`` on the same build (00:24 to 00:58, beside
the top's route and the lane's ECO) wrote the lane's 17 figures to
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN scx_lane (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants 26 of 30 (86.7%) and 18 of 20 control (90%); coverage 98.5% of
lines and 97.9% of branches; the bench's 12 runs pass.

The lane's timing ECO, tried
----------------------------

On a copy of the lane's build in a scratch checkout with
``flow/scx_lane/eco.mk`` (``ECO = 1``, shift mode then the functional
case, hold margin 3 ps, no slew repair), started at 23:13 beside the top:

- The guard step swapped no cell (no endpoint below 2 ps of setup).
- The hold step found no endpoint below the margin in the shift mode and
  3 with ``test_mode`` and ``scan_en`` at 0; one buffer each
  (``eco_hold_0`` to ``eco_hold_2``) mended them in one round.
- The ECO route's rounds found 18, 8, 5, 2 and 2 new markers between two
  nets; round 6 left 0 router violations, and its whole-database check was
  then killed by the kernel for memory (37 GB resident, beside the top's
  12 GB detailed route on the 47 GB machine)::

    eco route: error: the check of .../5_2_eco.odb failed (status -9, ...)
    Out of memory: Killed process 16751 (openroad.bin) total-vm:37998728kB

So no mended lane was made.

After the chain was stopped (below), the same build was brought to
``3b73068``, where ``flow/scx_lane/eco.mk`` put the ECO in the chain, and
``make LEVEL=scx_lane gds views`` ran it alone on the machine (00:31 to
01:36): the same guard and hold steps, and the same rounds, whose checks
now all ran; round 6 ended::

    eco route: round 6: 427 markers; not in the input: 3 between two signal nets (Corner Spacing M3 3), 0 on one signal net (none)
    eco route: error: 3 markers between two signal nets that the input lacks after 6 rounds

The ECO does not converge on this lane within six rounds, so
``flow/scx_lane/eco.mk`` now leaves it out of the chain (``ECO = 0``) and
keeps its settings; the hold miss stays in ``signoff/pending``.

Top
---

Built on the routed lane's views of this run (the lane without the ECO).

- The clock tree: 4,396 delay buffers (clk 4,231 and 67, ring_clk 76),
  one leaf split. The new check after balancing::

    leaf nets over 55 ps: 2, delay buffers moved to their loads: 0, left over: 2
      leaf net12193: 62.3 ps at SS
      leaf net12192: 114.1 ps at SS

  Both nets are ``ring_clk`` feeds from the tree builder's wire buffers
  (``wire12222``, ``wire12221``) to the ``ring_clk`` pins of two lanes;
  no delay chain's leaf is over the limit. Run 56's top passed ``clocks``
  on its lanes' ``ring_clk`` pins with the same kind of feed.
- Global route end: setup -21.4 ps (TNS -87.4 ps), hold +10.1 ps; 53,790
  cells. The detailed route started at 00:02:42 and was stopped (below).

The chain stopped
-----------------

The chain was stopped at 00:31, 29 minutes into the top's detailed route
(still in its first pass), so that the lane's ECO could run alone on the
machine: the top could not have reached its sign-off within the session,
and the lane's ECO had failed only for memory beside it. The same build
was then brought to ``3b73068`` (``flow/scx_lane/eco.mk`` and documents
only), where ``make LEVEL=scx_lane gds views`` reuses every lane stage up
to the route and runs the ECO.

What was not run
----------------

The top's detailed route, ECO, final stage, views, sign-off and own
checks, and the release runs. The lane's ``--record`` run on this build (with the
pending row of its hold miss) renews ``runs/signoff.csv``; its verdict is
in the run table.

Other runs of the session
-------------------------

- The repair tests before and after the mends: :doc:`repair_tests`.
- A scratch top built to its clock tree on the placed lane's views of
  ``4bc26fc`` with the new tree script (19:33 to 20:07, 4 and 6 threads),
  to see the script's new code run. It did run, but the result decided
  nothing: a placed lane has no clock tree, so its view gave an insertion
  delay of 1,333.2 ps at SS, the balance added 94,051 delay buffers, and
  the run was stopped in the clock-tree stage.
- The stamps of ``ac7fbce`` on a scratch lane build to its placed views:
  with the old Makefile an edit of ``constraints/common/derates.sdc`` ran
  nothing; with the new one the stamps from synthesis on reported
  ``inputs changed`` naming that file, and ``make -n`` listed every stage
  to the views.
- CI: 17 passed at ``e1fa26e`` (4 threads, 47 minutes, beside the lane's
  route) and at ``ee0567d`` (8 threads, 33 minutes), each with an empty
  HOME.
