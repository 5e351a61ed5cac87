RTL repair tests before and after the mends
===========================================

The three RTL repairs of ``d79e902`` and ``b95529a`` each came with a test
that had to fail on the RTL before them. Each test was run on a scratch
worktree of ``4bc26fc`` (the RTL before the repairs) and on the working
tree with the mends, on 2026-12-24 between 19:30 and 20:40, with the
project's bench files (Icarus and Verilator, 3 to 4 threads). Nothing here
is a layout run.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of ``4bc26fc``
     - With the mends
   * - ``lane_rate_compressible`` (map b to 4L + b mod 4, every lane)
     - 0.168 to 0.178 rows a cycle: fail
     - 0.250 to 0.251 rows a cycle: pass
   * - ``lane_rate_random``
     - 0.670 to 0.686 token words a cycle: fail
     - 0.851 to 0.873 words a cycle: pass
   * - ``bist_reset`` (16 trials)
     - status 1 in 12 of 16 (10 of 16 inside the combined run): fail
     - status 2 in 16 of 16, no run starts: pass
   * - ``scripts/config_reset.sh`` (300 trials, seeds 1 to 6)
     - mixed ``clk`` copy at trial 26, 15, 9, 9, 9 and 4: fail
     - 300 of 300 for seeds 1 to 5, and seed 2 with 0.8 ns of skew: pass

The existing ``bist`` test failed once the reset mend moved start-up by one
ring cycle: it read a lane's ``STATUS`` 55 ns after holding a row there,
while the interface allows 10 ring cycles for idle to reach the ring. It
now waits those 10 ring cycles (``e1fa26e``); the design was not changed
for it.

Run 57's lane sign-off (``signoff run --record`` on its build, see
:doc:`make_signoff_57`) printed the rates on the built RTL::

    lane rate, compressible rows: lowest lane 0.250 rows a cycle
    lane rate, random rows: lane 3 took 3770 rows and sent 17017 token words in 20000 cycles, 0.189 rows and 0.851 words a cycle
    lane rate, random rows: lane 4 took 3842 rows and sent 17464 token words in 20000 cycles, 0.192 rows and 0.873 words a cycle
    lane rate, random rows: lowest lane 0.851 token words a cycle

Scratch-bench figures of the same session on the mended RTL, not tests of
the project: one destination alone 0.2522 words a cycle (0.2564 before),
dispatch capacity 0.918 rows a cycle on the reset map (0.977 before).
