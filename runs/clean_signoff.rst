Clean checkout, make signoff (run 31)
=====================================

``make signoff`` was run on a fresh clone of commit ``767b8bd`` in
``/work/clean``, with ``build/`` a link to an empty folder under
``/var/cache``, at the Makefile's 8 threads, beside the main build's runs
(runs 29 to 33). It started at 04:04 on 2026-12-21. It rebuilds both levels
from synthesis to GDS and their views, then runs ``scripts/signoff_all.sh``:
the whole sign-off of the lane and the top, and the project's own checks.

Lane
----

Synthesis to views took from 04:04 to 05:50; the detailed route ran
04:14 to about 05:45. The lane came out as the main build's: the router
reported the same number of violations after each pass, and the final DEF,
the final summary, the clock report and the four view files are equal to
the main build's (see :doc:`reproducibility`).

Its whole sign-off (987 s) ended::

    SIGNOFF OPEN scx_lane (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures as run 25: setup +56.4 ps, hold -2.5 ps at FF on two
SRAM data pins, removal -50.8 ps on ``rst_n`` in the test modes; clock
latency 266.2 ps, skew 59.4 ps, port skew 22.4 ps; 0 router and DRC
violations; 51.4 mW; coverage 98.49% of lines and 98.21% of branches;
mutants 90% (control 85%). ``record`` passes, since each figure equals
``runs/signoff.csv``.

Top
---

Synthesis started at 05:36 on the clean lane's views (equal to the main
build's); the detailed route ran 05:59 to 07:55 (1 h 50 min, beside the
main build's top route), 23 passes, ending at 0 violations. The top did not
come out as run 27: the first pass ended at 13,839 violations against run
27's 14,222, and the final database has 48,692 cells against 49,008. The
top's stage scripts of 767b8bd differ in text from those that built run 27
(the legalizer comments of e0d28b7), and the checkout's path differs,
which :doc:`reproducibility` shows is enough to change a database.

Its whole sign-off (3,614 s) ended::

    SIGNOFF OPEN scx_top (not signed off): 24 passed; open: equiv, rtl, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every miss falls under a row of the checkout's ``signoff/pending`` (those of
767b8bd), with figures of the same kind as run 28's and somewhat worse:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 28 (main build, 9601748)
     - Run 31 (clean checkout, 767b8bd)
   * - ``slack``, setup
     - -63.2 ps
     - -78.7 ps (``u_merge.beat_taken[2]`` to ``u_egress.out_beat[215]``), 11 endpoints; output setup -1.6 ps (lane 5's ``scan_out[2]`` to ``scan_out[17]``)
   * - ``slack``, hold
     - -14.9 ps at FF
     - -23.1 ps at SS (lane 1's ``tok_data[41]`` into lane port 1's FIFO, 82 endpoints), -17.0 ps at FF
   * - ``slack``, removal in the test modes
     - -4.5 ps
     - -12.1 ps (``ring_rst_n`` into ``u_ring_reset_sync``)
   * - ``clocks``
     - port skew 101 ps; clock slew 88 ps at TT
     - port skew 105.5 ps at SS (523 of 533 over); clock slew 95.9 ps at TT
   * - ``electrical``
     - 12 pins over slew (trunk column 0 at 509 ps), ``scan_in[18]`` unbuffered
     - 17 pins over slew (trunk column 0 at 505 ps), ``scan_in[18]`` unbuffered
   * - ``equiv``, ``rtl``
     - lane 0's ``scan_in[3]``; 6 undecided registers
     - the same

``record`` passes: every figure of ``runs/signoff.csv`` (as of 767b8bd) is
within its bound, setup and hold slack within the 20 ps that the check
allows. DRC (0 violations), LVS, routing, IR (1.257% in sign-off's own
map), power (333.5 mW) and the bench, coverage, mutants and gate-level runs
pass.

Own checks
----------

The project's own checks began after the top's sign-off. The four-state
run and the scan shift simulations of both levels passed, and flat timing
failed as its pending row expects; the IR, floorplan, Vt and clock steps
were still running when the machine was shut down, so run 31 has no
``SIGNOFF ALL`` line and its own checks did not finish. Run 34 repeats
the whole ``make signoff`` on a new machine (see below).

Run 34: a new machine, commit 264498c
-------------------------------------

The build folders were lost with the machine, so ``make signoff`` was
started again from a fresh clone of ``264498c`` in ``/work/clean`` on its
replacement (15 cores at 2.0 GHz, Debian 13, the same ``openroad 26Q2``),
with ``build/`` a link to an empty folder under ``/var/cache``, at the
Makefile's 8 threads, beside a CI run of the same commit.

The lane came out as before. Global route read +15.5 ps of setup and
+3.8 ps of hold, as in run 7. The detailed route took the same passes as
runs 7 and 31 (10,296, 1,372, 865, 50, 10, 2, then between one and two
until pass 51), but 2 h 28 min against 1 h 21 min, with 16 h 42 min of
processor time against 8 h 54 min. Its final database has 38,872 cells,
+56.4 ps of setup at SS and -2.5 ps of hold at FF, as run 25's.

The run was stopped during the lane's final stage, when the shell
that had started it was restarted; the final stage, GDS and views were
then made again by ``make gds-lane views-lane`` in the same checkout, and
the lane's whole sign-off run by hand (``--out build/so_lane_head``)::

    SIGNOFF OPEN scx_lane (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with run 25's figures to the digit (setup +56.4 ps, hold -2.5 ps at FF on
the two SRAM data pins, 51.42 mW, 98.49% of lines, mutants 90% and 85%),
and ``record`` passes. The top was not rebuilt in this run, and the own
checks were not run: the top's route alone would have taken longer than
the hours left, which went to the lane's timing ECO (:doc:`lane_eco`), and
that starts from this run's routed lane.
