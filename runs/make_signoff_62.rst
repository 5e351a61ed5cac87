Run 62: ``make signoff`` with the three-word queue reservation
===============================================================

A clone of ``a890453`` into ``/work/ms62``, with ``build/`` linked to an
empty folder under ``/var/cache``, started at 20:17:04 on 2026-12-25 at the
Makefile's thread counts (lane 8, top 7, sign-off 8). The top's synthesis
was started by hand in the same build at 20:17:06 and finished at 20:17:46;
its stamp is the one the chain makes. The clone was not brought forward
while it ran. ``a890453`` holds one change since run 61 (``dfb8b82``), and
otherwise documents and ``runs/``:

- RTL ``a890453`` (design review T41): the encoder reserves 3 token-queue
  words for each issued word in place of 4, and the room is
  ``committed <= 13`` (``<= 10`` in a cycle that issues).

The bench's ``lane_rate_starts`` and the document changes came after the
chain started, in ``3eb5d7b``. That commit changes ``tb/``,
``designs/scx_top.json`` and ``doc/`` only, so no stage of the layout reads
it; the chain's sign-off runs the bench of ``a890453``.

Before the run
--------------

Verilator builds of the bench (scratch, not recorded by ``signoff``),
``NUM_LANES`` 6 unless named. ``lane_rate_random`` gives the lowest lane's
token words a cycle:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``lane_rate_random``, seeds 1 to 16
     - ``dispatch_rate``, seeds 1 to 8
   * - ``0bb95c7`` (``9ae85f2``)
     - 0.798 (seed 13) to 0.854; seeds 13 and 16 fail (0.798, 0.817)
     - 0.980 to 0.985
   * - row buffer that lets other destinations pass a blocked row
       (discarded variant)
     - 0.805 to 0.854; seeds 2, 5, 9 and 13 fail
     - not run
   * - three-word reservation (``a890453``)
     - 0.952 to 0.967
     - 0.980 to 0.985; 0.992 and 0.993 with 8 lanes

A probe of the slowest stream (seed 13, lane 2) on the row-buffer variant
showed one destination's staging region at 62 to 64 words for 20,000
cycles, the other three at 0 to 22, two to four buffer entries holding the
full destination's rows, and in about half of the cycles every destination
with staged words waiting for queue room. Letting rows pass the blocked
row did not help, because the four entries soon all held that
destination's rows; the queue reservation did.

``lane_rate_starts`` (``3eb5d7b``), eight streams a stream seed: on
``9ae85f2`` seeds 28, 31 and 38 of 1 to 40 fail (one stream each at 0.808
to 0.817, mean 0.859); on ``a890453`` every seed passes (lowest 0.945, mean
0.967). With 8 lanes (``NUM_LANES`` and the bench's lane count set to 8
in scratch copies of ``3eb5d7b``, and of ``9ae85f2``'s RTL), stream seeds
1 to 40: 320 streams, none under 0.82, lowest 0.940, mean 0.967, against
1 under (0.814, a plain start) and a mean of 0.859 before.
``lane_rate_compressible`` gives 0.250 rows a cycle at the lowest
lane at seeds 1 to 8. Every other bench run passes.

The RTL checks of ``3eb5d7b`` at both levels, side by side from 21:05 to
21:25::

    signoff run signoff/scx_lane.toml --only lock,design,bench,coverage,mutants --out build/rtl_lane
    signoff run signoff/scx_top.toml --only lock,design,bench,coverage,mutants --out build/rtl_top

Both passed all five checks: 221.2 Gb/s (0.864 rows a cycle), 251.6 Gb/s
mixed, 0.984 rows a cycle in ``dispatch_rate``; coverage lane 98.5% and
98.0%, top 98.9% and 98.6%; mutants lane 27 of 30 and 18 of 20 control,
top 30 of 30 and 19 of 20, with the survivors of ``doc/verification.rst``.

CI at ``3eb5d7b`` (4 threads, empty HOME), beside the chain's lane route
and sign-off: 17 passed, 0 failed, in 42 minutes (21:26 to 22:09).

Lane
----

- Synthesis to the global route in 11 minutes (20:17:04 to 20:28:09):
  33,021 cells at synthesis (33,022 in run 61), the same floorplan (die
  161.136 x 95.04 um, 54.0%), and the global route ended at setup -0.4 ps
  and hold +3.2 ps (run 61: +3.4 ps and +2.2 ps).
- The detailed route took 75 minutes (20:28:09 to 21:43:03): 10,225
  violations after the first pass, 1,455, 842, 12, then one marker through
  the stubborn-tile passes to the end, which sign-off's deck does not flag
  (design review T20).
- The final stage, extracted::

    worst slack max 17.3
    worst slack min 5.4

  40,429 cells (SLVT 1,627, 4.0%). The GDS and the three views (a session
  a corner) were written by 21:47:11: 90 minutes from the start.
- Sign-off (``scripts/signoff_all.sh --part lane``, beside the top's
  build, 18 minutes)::

    SIGNOFF PASS scx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  ``record`` passed against run 61's figures. ``slack``: setup +17.3 ps at
  SS and hold +5.4 ps at FF in every mode; ``clocks``: port skew 24.0 ps,
  clock slew 31.4 ps, mean register arrival 257.9 ps at SS; ``drc``,
  ``lvs`` and ``routing`` pass; power 51.8 mW, IR 0.488%.
- Own checks of the lane's part: ``SIGNOFF ALL PASS: 8 steps``.
  Four-state, ring reset skew bench, scan shift through the 4 chains (322
  s), IR map 0.322% VDD and 0.345% VSS at 1.25 times peak (estimate),
  floorplan 13 of 13, SLVT 4.0% of 40,429 cells, clock report.

.. image:: scx_lane_routed_62.png
   :alt: Run 62's routed lane from its GDS, M2 to M7 and the SRAM macros

The lane's IR map (VSS) is ``scx_lane_ir_62.png``.

Top
---

Built on run 62's routed lane views from 21:47:14. Its floorplan read the
lane's 161.136 um width: die 625.968 x 222.48 um (139,265 um2, within the
specification's 139,300), aspect 2.81.

- The clock tree (to 22:03:49): 1,607 clock delay buffers, 5,591 hold
  buffers; setup -7.4 ps and hold +8.5 ps at the stage's end (placement
  estimates).
- Global route end (22:12:19): setup -12.4 ps, hold +8.8 ps.
- The detailed route took 52 minutes (22:12:19 to 23:04:32): 10,792
  violations after the first pass, 1,034, 460, 9, 2, then 0 at the end;
  setup +17.7 ps and hold -2.1 ps before the ECO.
- The timing ECO from 23:04:36: the guard step listed 43 endpoints below
  30 ps of setup slack and swapped no cell; the edit step added 6 port-leaf
  delay buffers (port registers' mean 542.1 ps, farthest 35.4 ps from it),
  2 slew repeaters and 62 hold buffers (the shift mode, 24 endpoints below
  the margin and none after 4 rounds; the functional case, 30 and none
  after 3 rounds). No endpoint was left short by the setup guard, so this
  layout did not need the fitted buffer of T37 either.
- The ECO route from 23:07:14, about 16 to 19 minutes a round. New markers
  between two signal nets that the ECO's input lacks, by round: 38, 15,
  21, 10, 6, 3, 2 and 1. After round 8, the last that
  ``ECO_ROUTE_ROUNDS`` allows, one marker was left, and the stage failed
  at 01:31::

    eco route: round 8: 500 markers; not in the input: 1 between two signal nets (Corner Spacing M2 1), 8 on one signal net (Lef58EolKeepOut M2 3, Lef58EolKeepOut M3 3, Metal Spacing M2 1, Metal Spacing M3 1)
    eco route: error: 1 markers between two signal nets that the input lacks after 8 rounds (see /work/ms62/build/scx_top/reports/eco_check_8.rpt)
    make: *** [Makefile:77: signoff] Error 2

  The marker is a corner spacing on M2 between ``_20895_`` and
  ``net10466`` at (43.025, 76.878) um. Round 8 routed 430 nets (127
  changed, 187 kept nets over the 71 changed cells, 116 released by
  earlier rounds) with 50,549 kept nets held as special wires, and its
  scratch route itself reported 0 violations. As in runs 58 and 60, each
  round's released nets make a few new spacing markers against their
  neighbours, which the scratch route does not see (design review T28).

The chain stopped there, 5 h 14 min after its start. The top's final
stage, GDS, views, sign-off and own checks, ``make handoff`` and the
``--release`` run did not run, and no top figure of this run is recorded.
The build is kept in ``/var/cache/ms62`` (not in the repository).
