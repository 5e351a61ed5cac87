Run 60: ``make signoff`` with the dispatch-rate repair and the fitted hold buffers
===================================================================================

A clone of ``55a9b1e`` into ``/work/ms60``, with ``build/`` linked to an
empty folder under ``/var/cache``, started at 12:42:55 at the Makefile's
thread counts (lane 8, top 7, sign-off 8). It was not brought forward while
it ran. ``55a9b1e`` holds two changes since run 58, and after them only
documents and ``runs/signoff.csv``:

- RTL ``0bb95c7`` (design review T39): while fewer than 32 words are staged
  in a lane, a pending row write takes the staging port ahead of the
  scheduler's read, and a row that finds the row buffer empty takes its
  first write from the edge register.
- ``flow/eco.tcl`` ``1b3cca7`` (T37): an endpoint with little setup slack
  gets a hold buffer of its own, fitted to that slack.

The top's synthesis was started by hand in the same build at 12:43:15; its
stamp is the one the chain makes, so the chain found it up to date.

Before the run
--------------

The RTL checks were run at ``a1a4dc5`` at both levels, side by side from
10:40 to 10:50, with ``--record``::

    signoff run signoff/scx_lane.toml --only lock,design,bench,coverage,mutants --record
    signoff run signoff/scx_top.toml --only lock,design,bench,coverage,mutants --record

Both passed all five checks. The bench gave 219.3 Gb/s (0.857 rows a
cycle), 250.6 Gb/s mixed and 0.984 rows a cycle in ``dispatch_rate``.
Coverage was lane 98.5% of lines and 98.0% of branches, top 98.9% and
98.5%. Mutants were lane 27 of 30 and 18 of 20 control, top 30 of 30 and
19 of 20. A first try at ``a1a4dc5``'s parent failed ``design`` with
``bench/runs: 13 runs (at most 12)``, so ``dispatch_rate`` now runs after
the lane rates in one run.

A first start of the chain at ``bb94775`` (10:51) synthesized the lane to
33,022 cells, 3.2% over the 31,986 in ``runs/signoff.csv``, which ``record``
would fail. It was stopped at 11:05, during the lane's detailed route.
``signoff run signoff/scx_lane.toml --only size --record`` on that netlist
renewed the figure (``591cb35``), and the chain was started again from an
empty build.

CI at ``591cb35`` (4 threads, empty HOME) ran beside run 59's lane build
(below): 17 passed, 0 failed, in 35 minutes. The commits after it change
documents only.

Verilator runs of the bench at ``0bb95c7`` (scratch builds, not recorded by
``signoff``), ``NUM_LANES`` 6 unless named:

- ``dispatch_rate``: 0.985, 0.984, 0.983, 0.980, 0.981, 0.983, 0.982 and
  0.982 rows a cycle at seeds 1 to 8; the RTL before ``0bb95c7`` gave 0.911
  to 0.918 at seeds 1 to 4 and fails the test. With 8 lanes, 0.991 to 0.993 (``4bc26fc``: 0.984 to
  0.987).
- ``lane_rate_compressible`` and ``lane_rate_random`` at seeds 1 to 8: 0.250
  rows a cycle at the lowest lane of every seed; the lowest lane's token
  words a cycle 0.840, 0.820, 0.848, 0.851, 0.841, 0.838, 0.845 and 0.840.
  At seed 2, lane 5 sent 16,397 words in 20,000 cycles (0.8199), which
  passes only within the run's one-beat allowance; the RTL before
  ``0bb95c7`` (a Verilator build of ``10962da``) gave 0.842 as that seed's
  lowest lane (0.856 on lane 5), and 0.857, 0.855 and 0.840 at seeds 1, 3
  and 6. This
  weakness is listed in ``doc/verification.rst``.
- ``mixed``: 250.6 Gb/s with 6 lanes, 254.5 Gb/s with 8.
- All 12 bench runs pass at seed 1.

Lane
----

- Synthesis to the global route in 12 minutes (12:42:55 to 12:54:36);
  the global route ended at setup +19.1 ps and hold +6.0 ps. Run 59 had
  read the same figures.
- The detailed route took 67 minutes (12:54:36 to 14:01:59): 9,740
  violations after the first pass, 1,319, 867, 20, then 2 and fewer to
  the last pass.
- The final stage, extracted::

    worst slack max 53.9
    worst slack min 5.9

  40,228 cells (SLVT 1,481, 3.7%). The GDS and the three views (a
  session a corner) were written by 14:06:16: 83 minutes from the start.
- Sign-off (``scripts/signoff_all.sh --part lane``, beside the top's
  build, 20 minutes)::

    SIGNOFF FAIL scx_lane (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail die_area_um2: 15479 (at most 15320)

  ``record`` failed on core area 14,926 um2 (14,605 recorded), die area
  15,479 um2 (15,150), setup slack 53.9 ps (27.6 ps, more than 20 ps
  better) and wire length 207,670 um (203,550). ``slack`` passed 69 of 69
  (setup +53.9 ps at SS, hold +5.9 ps at FF, every mode); ``drc``,
  ``lvs``, ``routing``, ``clocks`` (port skew 17.2 ps), ``ir`` (0.488%),
  ``bench``, ``coverage`` and ``mutants`` passed. The floorplan had
  rounded the core's width up to the next 1.728 um step: the synthesized
  area needed 159.000 um at 54% and got 160.704 um (53.4%), so the die
  grew by a whole step over the limit (design review T40).
- Own checks of the lane's part: ``SIGNOFF ALL FAIL: 1 of 8 steps failed``
  (the sign-off); four-state, ring reset skew bench, scan shift through
  the 4 chains (392 s), IR map 0.359% VDD and 0.370% VSS at 1.25 times
  peak (estimate), floorplan 13 of 13, SLVT 3.7% of 40,228 cells and the
  clock report passed.

Top
---

Built on run 60's routed lane views from 14:06:19. Its floorplan read the
lane's 162.864 um width, so the die is 631.152 x 222.48 um (140,419 um2),
over the specification's 139,300 um2, and its sign-off cannot pass
``goals`` (design review T40).

- The clock tree (to 14:24:03): 1,233 clock delay buffers, no leaf net
  over 55 ps after balancing; 6,048 hold buffers; setup -5.9 ps and hold
  +8.2 ps at the stage's end (placement estimates).
- Global route end (14:33:04), after one final round: setup -14.5 ps,
  hold +5.5 ps.
- The detailed route took 68 minutes (14:33:04 to 15:40:51): 11,008
  violations after the first pass, 1,025, 499, 17, then 2 to the last
  pass but one, and 0 at the end.
- The timing ECO from 15:40:51: the guard step listed 44 endpoints below
  30 ps of setup slack and swapped no cell; the edit step added 57 hold
  buffers (the shift mode, then the functional case in four rounds), and
  no endpoint was left short by the setup guard, so this layout did not
  need the fitted buffer of T37. Its route: round 1 found 34 new markers
  between two nets, and rounds 2 to 6 found 22, 16, 6, 3 and 2 (about 20
  to 25 minutes a round beside run 61's lane). At 18:21 the run was in
  round 7 of 8, and it was stopped there at the session's end: the top's
  final stage, views and sign-off did not run, and the top's own checks
  neither. No chain time is given.

Run 61: the lane with the floorplan's nearest step
--------------------------------------------------

A clone of ``dfb8b82`` (``55a9b1e`` and the floorplan's rounding, T40)
into ``/work/lane61``, with its own empty build, ``make LEVEL=scx_lane gds
views`` from 14:27:54 at 8 threads, beside run 60's top.

- Floorplan: core 158.976 x 92.88 um, die 161.136 x 95.04 um (15,314
  um2), 54.0% utilization.
- The global route (to 14:42:47): setup +3.4 ps and hold +2.2 ps after
  two final rounds (111 and 1 hold buffers).
- The detailed route: 10,173 violations after the first pass, 1,314,
  928, 15, then 2 and 1 to the last pass, in 83 minutes (14:42:47 to
  16:05:27, beside the top's route); views by 16:09:45, 102 minutes from
  the start.
- The final stage, extracted::

    worst slack max 16.9
    worst slack min 5.5

  40,536 cells (SLVT 1,503, 3.7%).
- ``scripts/signoff_all.sh --part lane --jobs 8 --record`` (16:10 to
  16:45)::

    SIGNOFF PASS scx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF ALL PASS: 8 steps

  ``goals`` passes on the 15,314 um2 die; ``slack`` 69 of 69 (setup
  +16.9 ps at SS, hold +5.5 ps at FF, every mode); ``clocks`` 24 of 24
  (port skew 25.3 ps, clock slew 35.4 ps, mean arrival 256.6 ps at SS);
  ``drc``, ``lvs``, ``routing`` pass; power 51.6 mW, IR 0.488%. It wrote
  the lane's figures to ``runs/signoff.csv`` (cell area 6,030.8 um2,
  die 15,314.4 um2, setup 16.9 ps, hold 5.5 ps, wire length 205,551 um).
  Own checks: four-state, ring reset skew bench, scan shift through the 4
  chains (480 s), IR map 0.347% VDD and 0.420% VSS at 1.25 times peak
  (estimate), floorplan 13 of 13, SLVT 3.7% of 40,536 cells, clock
  report.
- A second sign-off of the same build without ``--record``, ``signoff run
  -j 4 signoff/scx_lane.toml`` with its own ``--out`` (16:45 to 17:31),
  judged ``record`` against the renewed figures::

    SIGNOFF PASS scx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI at ``dfb8b82`` (4 threads, empty HOME), beside run 60's top and run
61's sign-off: 17 passed, 0 failed, in 47 minutes (16:38 to 17:25).

.. image:: scx_lane_routed_61.png
   :alt: Run 61's routed lane from its GDS, M2 to M7 and the SRAM macros

The lane's IR map ``scx_lane_ir.png`` (VSS) is run 61's.

Run 59 (stopped by the machine's shutdown)
------------------------------------------

Run 59 was the same chain from a clean clone of ``591cb35`` (the same design
and flow as ``55a9b1e``), started at 11:05:29. The top's netlist, synthesized
by hand beside it, was identical to run 58's. The lane's global route met
setup by +19.1 ps and hold by +6.0 ps. Its detailed route started at 11:16
and was in its fourth guides iteration at 12:06 (9,740, 1,319, 867 and 20
violations after the first iterations) when the machine was shut down.
Its build was lost with the machine's ``/var/cache``; nothing of it is
signed off, and run 60 repeats it from an empty build.

What was not run
----------------

A ``make signoff`` of ``dfb8b82`` or later: the top has not been built on
run 61's lane, so neither level's sign-off of one commit gives SIGNOFF
PASS, and the top's ``--release`` run and release 1.0 have not been made.
The fitted hold buffer of T37 was tested on run 58's top (the ECO's edit
step); run 60's top did not need it.
