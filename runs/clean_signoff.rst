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
