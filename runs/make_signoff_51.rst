Run 51: the timing ECO routed on run 50's top, with hold views of the lane
=========================================================================

Run 50 (:doc:`make_signoff_50`) left the routed top with 5 hold and
removal endpoints, 4 slew pins and one port-skew miss, and no ECO that
could be routed (design review T22). This run adds the ECO's own route
(``flow/eco_route.py``), the port-leaf, slew and lane-edge parts of the
ECO, and lane views whose TT and FF arcs carry each output's shortest
path (T24), and signs off the top of run 50 after that ECO.

How the run was made
--------------------

The stages up to the top's detailed route are run 50's: a worktree of
branch ``eco51`` with run 50's ECO build copied into an empty folder
under ``/var/cache``. ``make LEVEL=scx_top gds views`` at each commit
below redid only what changed:

- ``scripts/stamp.sh`` now names each input relative to the checkout, so
  the copied build serves another worktree. The copied stamps were
  rewritten once to that form (their dates kept). ``flow/place.tcl``
  changed between ``8146e23`` and this branch only in where the placement
  picture is written (``60c039c``), which does not touch the database; the
  copied ``place`` stamp was given its new hash rather than placing again.
  With that, make found synthesis to the detailed route up to date and
  began at the ECO.
- The lane is run 49's (``127dd12``). Its views were written again from
  run 49's final lane database by the abstract stage of ``c9f37fc`` alone
  (``4_abstract_ss``, ``_tt``, ``_ff``, 10:37 to 10:40); the lane's other
  stages were not run. The top's floorplan stage then ran again (it reads
  the lane's Liberty) and wrote a database of the same content, so the
  stages after it stayed up to date.
- Thread counts: the top at 7, the ECO's scratch route at 7.

Run 51a, first full ECO (``88b70a6``, run 49's lane views)
----------------------------------------------------------

- Guard step: 21 Vt swaps to SLVT, as in run 50 (its ``5_2_eco_vt.odb``
  is byte for byte run 50's ECO one).
- Port skew: 529 port registers on 65 leaf nets; three egress leaves of 9,
  6 and 8 registers 34.9, 26.0 and 29.5 ps ahead of the mean of the late
  arrivals at SS got a delay buffer each.
- Slew: ``repair_design`` put 2 buffers in 4 nets; one repeater halfway
  along each of the two nets still over.
- Hold (shift mode, 3 ps margin): 10 buffers in three rounds.
- 17 new cells, 30 changed nets. The scratch route released the 50 kept
  nets whose M1 or M2 wires cross a new cell and routed 80 nets: 55
  violations after the first pass, 0 after the third (10:03 to 10:15).
- ``signoff run -j 6 --only slack,electrical,clocks`` (no sign-off):
  ``clocks`` port skew passes (the pending row then fails the check, since
  nothing fails under it); setup +17.7 ps; one hold endpoint at
  -0.002 ps at FF (``u_egress.skid0[179]`` into ``u_egress.out_beat[179]``,
  a register behind a port-leaf buffer); 2 pins over slew, 339 ps at
  ``wire19894/A`` and 330 ps at the halfway repeater's input.

Two earlier forms of the scratch route were stopped and changed before
this: routed in the session that made the special wires, the router ended
with 2 shorts on M2 through 64 passes (kept nets over new cells) and then
stopped on "double free or corruption" (signal 6).

Run 51b (``c9f37fc``, hold views of the lane)
---------------------------------------------

- Lane views: 164 delay tables moved at TT and at FF (``row_credit`` by
  -164.2 ps at FF and -200.3 ps at TT).
- Guard step, 12:10 to 12:13: 21 swaps, as before.
- Edit step, 12:13 to 12:15: the same three port-leaf buffers; 2
  ``repair_design`` buffers; 4 slew repeaters (3 pieces on the 432 ps net,
  2 on the nets into ``wire19887/A`` and ``wire19894/A``); 14 endpoints
  under the margins before the ECO, among them lane 0's and lane 3's
  ``row_credit`` into the row bus, which the new FF view times at their
  shortest path; 21 hold buffers in four rounds; 30 new cells, 51 changed
  nets.
- Scratch route, 12:15 to 12:33: 82 kept nets released, 133 nets routed;
  103 violations after the first pass, 0 after the fourth; 13 min 38 s in
  the router, 7.6 GB at its peak.
- Final stage, GDS and views, 12:33 to 12:44. ``make handoff``: HANDOFF
  PASS.
- Sign-off: ``signoff run -j 11 signoff/scx_top.toml --record`` from
  12:58, beside ``scripts/signoff_all.sh --part top --skip-signoff
  --jobs 3`` (the own checks) and a CI run at 3 threads.

Sign-off of run 51b
-------------------

Not ended when this record was written; see the README's status and the
closing figures below, where they were added.
