Run 58: ``make signoff`` with the lane's global route repaired after its last legalization
==========================================================================================

A clone of ``4d4cf0e`` into ``/work/ms58``, with ``build/`` linked to an
empty folder under ``/var/cache``, started at 03:32:50 at the Makefile's
thread counts (lane 8, top 7, sign-off 8). ``4d4cf0e`` holds the RTL
repairs of ``e1fa26e`` (run 57) and two flow changes: the lane runs the
global route stage's final repair rounds (``GRT_FINAL_ROUNDS = 2``,
design review T36), and the top's tree moves any buffer, not only its
delay buffers, to the loads of a leaf net over ``CLOCK_LEAF_SLEW`` (T32).
The top's synthesis was started by hand in the same build at 03:33; its
stamp is the one the chain makes, so the chain found it up to date. CI at
``4d4cf0e`` (4 threads, empty HOME) ran beside the lane's build: 17 passed,
0 failed, in 31 minutes.

While the chain ran, the clone was brought forward with ``git pull`` to
later commits, each before the first stage that reads a file it changes:

- ``d25e142`` (``runs/signoff.csv``: the top's bench figures) and
  ``8ad94d0``/``298a8a4`` (the top's ECO route allowed 8 rounds) at 03:56,
  during the lane's route; no lane stage reads them.
- ``6dfdfdb`` (``scripts/signoff_all.sh``: the top's scan shift, BIST and
  flat timing beside the top's sign-off) at 04:37, before either part of
  sign-off started.
- ``2512edf`` (``signoff/pending`` emptied, since the lane's final stage
  read hold +4.5 ps at FF) at 04:43, between the lane's final stage and its
  views, before the lane's sign-off.

The stamps compare the content of each stage's inputs, so every stage ran
on the files of the commit in force when it started, and the stages before
a pull read none of the files that the pull changed.

Lane
----

- Synthesis to the global route in 10 minutes (03:32:50 to 03:43:14). The
  global route stage read the same figures as run 57 up to its old end,
  then its first final round::

    final repair round 1: setup -13.8 ps, hold 2.2 ps before
    final repair round 1: 152 endpoints below 10.0 ps on the routes, 141 clock pins calibrated, largest gap 9.6 ps
    [INFO RSZ-0032] Inserted 151 hold buffers.
    final repair round 1: setup 4.7 ps, hold 9.5 ps after legalization

  Hold was above half the 10 ps margin, so no second round ran.
- The detailed route took 59 minutes (03:43:14 to 04:42:27): 10,256
  violations after the first pass, 1,574, 1,061, 30, 4, then 1 or 2 to
  the last pass; one marker is left, a metal spacing (T20).
- The final stage, extracted::

    worst slack max 37.6
    worst slack min 4.5

  39,594 cells (SLVT 1,435). The GDS and the three views (a session a
  corner) were written by 04:45:28: 73 minutes from the start.
- Sign-off (``scripts/signoff_all.sh --part lane``, beside the top's
  build)::

    SIGNOFF PASS scx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Figures: setup +37.6 ps at SS, hold +4.5 ps at FF (every mode), port
  skew 25.5 ps, clock slew 33.3 ps, router violations 0, DRC 0, power
  51.6 mW, IR 0.488%, mutants 86.7% and 90% of control, coverage 98.5%
  of lines and 97.9% of branches, bench 222 Gb/s (0.867 rows a cycle) and
  236.7 Gb/s mixed; ``record`` passes 19 of 19 against ``runs/signoff.csv``.
- Own checks of the lane's part: ``SIGNOFF ALL PASS: 8 steps``
  (four-state, ring reset skew bench, scan shift through the 4 chains, IR
  map 0.322% VDD and 0.423% VSS at 1.25 times peak (estimate), floorplan
  13 of 13, SLVT 3.6% of 39,594 cells, clock report).

.. image:: scx_lane_routed_58.png
   :alt: Run 58's routed lane from its GDS, M2 to M7 and the SRAM macros

The IR map is ``scx_lane_ir.png`` (VSS).

Top
---

Built on run 58's routed lane views from 04:45:30.

- The clock tree (04:54:54 to 05:00:10): 3,623 delay buffers (3,489 and 64 on
  ``clk`` leaves in two balance rounds, 48 on ``ring_clk`` leaves, the
  rest ahead of the lanes), three leaf nets split, and
  the check after balancing::

    leaf nets over 55 ps: 2, buffers moved to their loads: 2, left over: 0

  6,277 hold buffers; setup -34.4 ps and hold +5.8 ps at the stage's
  end (placement estimates).
- Global route end, after two final rounds: setup -23.6 ps (TNS -80.4 ps),
  hold +10.0 ps.
- The detailed route took 54 minutes (05:12:36 to 06:06:46): 11,790
  violations after the first pass, 1,104, 510, 20, 3, then 2 to the last
  pass but one, and 0 at the end.
- The timing ECO (06:06:50 to 07:49:05): 4 cells swapped to SLVT by the
  guard step; 10 port-leaf delay buffers (port registers' mean 667.9 ps,
  farthest 27.7 ps from it), 3 slew repeaters and 117 hold buffers (the
  shift mode: 18 endpoints below the margin, none after 3 rounds; the
  functional case: 73, none after 5 rounds but two that the setup guard
  left)::

    eco left short (setup guard 26.4 ps): u_egress.out_beat[25]$_DFFE_PP_/D -5.7 ps at ff
    eco left short (setup guard 29.8 ps): u_egress.out_beat[26]$_DFFE_PP_/D -4.9 ps at ff

  The ECO route needed six of its eight rounds; the router's checker found
  99, 45, 16, 4, 3 and 0 new markers between two nets, each round about 16
  minutes (12 of them the scratch route).
- The final stage, extracted::

    worst slack max 9.3
    worst slack min -8.3
    tns min -15.0

  the worst hold path ``u_egress.skid1[25]`` into ``u_egress.out_beat[25]``
  (launch clock 351.1 ps, capture 448.5 ps at FF). 55,328 cells. GDS and
  views by 07:53:58.
- Sign-off (``scripts/signoff_all.sh --part top``, from about 07:55, 39
  minutes)::

    SIGNOFF FAIL scx_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

  ``clocks`` passes 24 of 24 (port skew 34.1 ps, worst clock slew
  29.4 ps, mean arrival 635.7 ps at SS); ``drc``, ``lvs``, ``routing``,
  ``electrical``, ``ir`` (1.277%), ``equiv``, ``gatesim``, ``crossings``,
  ``constrained``, ``goals`` and ``levels`` pass. ``slack`` fails 9 of 60
  items::

    fail hold/func/FF: -0.008284 ns (at least 0), u_egress.skid1[25]$_DFF_P_/QN to u_egress.out_beat[25]$_DFFE_PP_/D; 2 of 20345 endpoints miss, by 0.01498 ns in all
    fail setup/shift/SS: -2.7623 ns (at least 0), rst_n to gen_lane[2].u_lane/rst_n; 6 of 20361 endpoints miss, by 15.58 ns in all

  the hold pair in every mode (T37) and the ``rst_n`` paths in the shift
  and capture modes at every corner (T38); setup +9.3 ps at SS in the
  functional mode. ``record`` fails on four figures: cell area 7,884 um2
  (7,405 recorded), power 344.8 mW (337.3), excepted endpoints 2,034
  (2,010) and setup slack.
- The top's checks beside the sign-off: scan shift through 21 chains
  (327 s) and BIST NETLIST PASS (151 s) pass; flat timing fails on the
  same hold pair::

    mode     corner   setup_ps    hold_ps    cross_setup     cross_hold    slews
    func     ss        14.6       21.5           14.6           52.8        0
    func     ff       151.5       -8.3          342.6            5.9        0
    capture  ff       879.6       -8.3         1680.1            5.9        0

- After the sign-off: IR map 1.195% VDD at ``clkbuf_delay_1923`` (80.2,
  113.1 um) and 1.096% VSS at 1.25 times peak, against 2.38% (estimate;
  with the lane's, 1.517% and 1.519% against 3%); floorplan 13 of 13
  (channels 10.03 um); SLVT 8.3% of 55,328 cells; clock report. The chain
  ended at 08:39:15, 5 h 06 min after its start::

    SIGNOFF ALL FAIL: 2 of 16 steps failed

  the top's sign-off and flat timing. The top's IR map is
  ``scx_top_ir.png`` (VDD).

.. image:: scx_top_routed.png
   :alt: Run 58's routed top from its GDS, M2 to M7

After the chain
---------------

On run 58's build, in a clone at later commits (``build/`` linked to the
same folder, each run with its own ``--out``):

- At ``6921188`` (T38 as a false path), ``--only
  slack,sdc,exceptions,constrained,crossings``: ``slack`` then failed only
  on the hold pair (57 of 60), but ``constrained`` failed, since the false
  path left the ``clk`` to ``ring_clk`` crossing into the lanes' ``rst_n``
  pins without a bound.
- At ``ca45636`` (T38 as a 5 ns bound), ``signoff run -j 8
  signoff/scx_top.toml --only
  placement,size,power,slack,exceptions,constrained,sdc,record --record``
  (08:38 to 08:54)::

    SIGNOFF PARTIAL scx_top (not signed off): 6 passed; open: slack; not applicable: record; ...

  ``slack`` is open on the hold pair alone (57 of 60, the pending row of
  T37); the test modes' setup passes; ``constrained`` passes 26 of 26.
  It wrote the top's 12 layout figures to ``runs/signoff.csv``: cell
  area 7,884 um2, power 344.8 mW, setup +9.3 ps, hold -8.3 ps, 14
  exceptions over 2,046 endpoints, 32,405 cells at synthesis.

Other runs of the session
-------------------------

- The top's bench figures, before the chain's top sign-off:
  ``signoff run -j 2 signoff/scx_top.toml --only bench --record`` at
  ``4d4cf0e`` (03:36 to 03:43) wrote 222 Gb/s, 236.7 Gb/s mixed and 0.867
  rows a cycle to ``runs/signoff.csv`` (``d25e142``).
- The lane's release run on run 58's build at ``2512edf``, ``signoff run
  -j 4 signoff/scx_lane.toml --release`` (05:01 to about 05:30, beside the
  top's build): ``SIGNOFF PASS scx_lane: 29 passed``, ``report.json``
  release true.
- The top's RTL checks, ``signoff run -j 6 signoff/scx_top.toml --only
  lock,design,bench,coverage,mutants`` at ``2512edf`` (06:46 to 07:00,
  beside the top's ECO): 5 passed; coverage 98.9% of lines and 98.5% of
  branches, mutants 30 of 30 and 19 of 20 control (the survivor is listed
  in ``doc/verification.rst``).
- ``scripts/signoff_all.sh`` of ``6dfdfdb`` tried on a stub tree in
  ``/tmp`` (stub ``signoff``, ``openroad`` and check scripts): the three
  top checks ran beside the stub sign-off, and a failing flat timing stub
  was counted (``SIGNOFF ALL FAIL: 1 of 9 steps failed``).
- CI with an empty HOME at 4 threads: ``4d4cf0e`` 17 passed in 31
  minutes (03:34 to 04:04), ``63ab0f8`` 17 passed in 32 minutes (05:57 to
  06:29), ``500cc47`` 17 passed in 32 minutes (08:42 to 09:13).

What was not run
----------------

A whole ``make signoff`` with T38's bound (its layout stages read the
test constraints for their hold repairs, so the top would be rebuilt), a
mend of T37, and the top's ``--release`` run, which cannot pass while
``slack`` is open.
