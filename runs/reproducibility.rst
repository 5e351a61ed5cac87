Stage reproducibility
=====================

Whether a stage's database can be rebuilt from the committed files, tried
on the lane's placement and clock-tree stages at 8 threads, OpenROAD 26Q2,
in build folders of their own under /var/cache (not kept). Hashes are the
first 16 hex digits of each ``.odb``'s SHA-256.

Same script, same input
-----------------------

Reading the lane's ``4_cts.odb`` and writing it again gives the same bytes
(``2c56691659141d53``), and every stage below gave the same bytes each
time it was rerun with the same script text: the flow is repeatable at a
fixed thread count.

Script text that changed
------------------------

The routed lane of the main build was made at 21:53 on 2026-12-20 with the
``flow/cts.tcl`` of commit 907b023. Later commits added top-only code to
that script (the lanes' ``clk`` pins taken off the net, which finds no lane
inside a lane, and the top's balance, sourced only when there are lanes),
and the lane's stamps were rewritten by hand on the argument that the lane
runs the same commands. That argument was tested:

.. list-table:: The lane's clock-tree stage on the same ``3_place.odb``
   :header-rows: 1

   * - ``flow/cts.tcl``
     - ``4_cts.odb``
   * - commit 907b023
     - ``2c56691659141d53`` (the routed lane's)
   * - 907b023 with the lanes' pin loop added
     - ``2c56691659141d53``
   * - 907b023 with the hold repair's settings in variables
     - ``2c56691659141d53``
   * - the draft of 80f57f6 (knobs for the legalizer window and hold
       repair, before its hold-rounds loop) without the block that sources
       the top's balance
     - ``2c56691659141d53``
   * - the same draft with the legalizer calls written out plainly
     - ``2c56691659141d53``
   * - the same draft as it stood (run three times)
     - ``e7d9a17a0bc656ab``
   * - commit 80f57f6 as committed, with the hold-rounds loop
     - ``e7d9a17a0bc656ab``
   * - commit 767b8bd (the script whose hash the hand-written stamp held),
       run as ``/var/cache/brucite-exp/f767/flow/cts.tcl``
     - ``e7d9a17a0bc656ab``

The two databases differ in the orientation of two cells and nothing else
(the DEF files of ``2c56691659141d53`` and ``e7d9a17a0bc656ab`` differ in
two lines: ``_40132_`` placed S or FS, and ``u_input.edge_data[206]``
placed FS or S), that is in the order in which ``optimize_mirroring``
visited them.

Each change alone left the database as it was; the two together, with no
command of the lane's run changed, gave another database. The tool's
result depends on the script's text as well as on the commands it runs,
most likely through the order of memory addresses. A stage edit is
therefore only neutral for a level once that level's stage has been rerun,
and a stamp may not be rewritten by hand on a reading of the script.

The same script of 767b8bd, run from a clean checkout in another folder
by ``make signoff`` (run 31), built the lane's clock tree with the cells of
``2c56691659141d53`` (its DEF equal line for line; its ``.odb`` bytes
differ, since the database holds the checkout's paths). So even the
script's path counts. From there the clean checkout routed the lane with
the same number of violations after each of the router's passes as the
main build, and its final DEF, final summary (setup +56.4 ps, hold
-2.5 ps, 38,872 cells), clock report and the four view files (LEF and the
SS, TT and FF Liberty) are equal to the main build's.

Consequences
------------

* The main build's lane (routed, its views and sign-off at 9e13afc) was
  rebuilt exactly by a clean checkout of 767b8bd. The script of 80f57f6,
  run in the main build's folder, builds the lane's clock tree with two
  cells mirrored the other way; that lane has not been routed. The top of
  80f57f6 was built on the lane views that both builds share.
* The lane's placement stage did reproduce: the ``flow/place.tcl`` of
  80f57f6 gave the routed lane's ``3_place.odb`` (``4bed53c444c98eb4``)
  again.
* ``make signoff`` from a clean checkout of 767b8bd (its own build folder)
  rebuilds both levels from synthesis with one set of scripts; its figures
  are in the README's table where it names that run.
