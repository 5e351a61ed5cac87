Release notes, 1.0
==================

Release 1.0 of Brucite-SCX is the hard macro ``scx_top`` with six
instances of the hard macro ``scx_lane``, built in ASAP7 for 1.0 GHz. It
has not been released. These notes are filled in from the release run, a
``make signoff`` from a clean checkout, once that run has ended, and the
columns marked pending come from it.

Built from commit: to be named when the release run has ended.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file
     - ``rtl/``
   * - Testbench, SRAM models, reference model and cases
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of each level by mode (``func``, ``shift``, ``capture``)
     - ``constraints/``
   * - Synthesis settings and the flow's stages
     - ``flow/``, ``Makefile``
   * - Sign-off configurations, locked limits and open items
     - ``signoff/``
   * - Specification, interface, review, verification and integration
       notes
     - ``doc/``
   * - Run table and run records
     - ``runs/``
   * - GDS, LEF, Liberty at SS, TT and FF, netlists with and without
       supplies, SPEF and constraints of each level, with their listing
     - ``build/handoff/scx_lane/``, ``build/handoff/scx_top/``, written by
       ``make handoff`` (not in the repository)
   * - IR maps at 1.25 times peak, with the SRAM figures used
     - ``build/own/ir/`` of the release run (not in the repository)
   * - BIST and scan shift simulations on the final netlists
     - the logs of the release run under ``build/signoff/`` and
       ``build/own/`` (not in the repository)

What the views hold, and what rests on the typical-only SRAM views, is
described in :doc:`integration`.

Sign-off state
--------------

Release 1.0 has not been made, and the design is not signed off: no ``make
signoff`` of one commit has yet given SIGNOFF PASS at both levels with the
current design. The RTL changed after run 56 for the lane's throughput and
two reset faults (design review T33 to T35), after run 58 for the dispatch
rate (T39), and after run 61 for the lane's token-word rate (T41). Run 62
(``runs/make_signoff_62.rst``, ``make signoff`` from a clean clone of
``a890453``, with every change) signed off the lane and stopped in the
top's timing ECO (T42). Run 64 (``runs/make_signoff_64.rst``, ``make
signoff`` of ``2142023``, with T42's mend) signed off the lane again and
was stopped in the top's detailed route, once a trial sign-off of the top
that it would build had failed ``electrical`` (T43, mended by
``1c130a3``).

.. list-table::
   :header-rows: 1

   * - Level
     - Latest sign-off
   * - ``scx_lane``
     - run 64 (``2142023``) and run 62 (``a890453``), the same lane:
       SIGNOFF PASS, 29 checks, ``record`` among them; setup +17.3 ps at
       SS, hold +5.4 ps at FF, die 15,314 um2
   * - ``scx_top``
     - not signed off. Run 64 was stopped before the top's sign-off. Trials
       on run 62's route (not ``make signoff`` runs): with ``2142023``'s
       ECO, SIGNOFF FAIL, 28 checks pass, ``electrical`` (T43) and
       ``record`` fail; with ``1c130a3``'s ECO, ``electrical`` and ``slack``
       pass. Run 62: stopped in its timing ECO's route (T42). Run 58
       (``4d4cf0e``): SIGNOFF FAIL, 28 checks pass; ``slack`` failed on two
       egress hold endpoints 8.3 ps short at FF (T37, mended in the ECO by
       ``1b3cca7``) and on ``rst_n`` in the test modes (T38, mended in the
       constraints)

.. list-table:: The project's own checks, lane of run 64 (as run 62)
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run
     - pass
   * - Ring reset skew bench
     - pass (CONFIG RESET PASS)
   * - Scan shift, final netlist
     - pass: lane 4 chains
   * - IR drop at 1.25 times peak, lane (0.63%)
     - pass: 0.322% VDD, 0.345% VSS (estimate)
   * - Floorplan and Vt
     - pass (SLVT 4.0% of 40,429 cells)

The top's own checks (scan shift through 21 chains, BIST on the final
netlists, flat timing, the top's IR map, floorplan and Vt) have not run on
the current design; run 58's are in its record.

The design is released only when one release run gives SIGNOFF PASS at
both levels and the checks above pass at both levels.

Open items
----------

``signoff/pending`` is empty. Open:

- One ``make signoff`` from a clean checkout of one commit that gives
  SIGNOFF PASS at both levels with the current design, with the top's own
  checks, the top's ``--release`` run and ``make handoff``. Run 62's top
  stopped in its ECO route (design review T42, mended by ``2142023``), and
  run 64 was stopped before the top's sign-off (T43, mended by
  ``1c130a3``).
- The fitted hold buffer of T37 was tested by the ECO's edit step on run
  58's top; the tops of runs 60 and 62 did not need it, so no routed and
  signed-off top has one yet.
- ``make signoff`` within five hours (run 58: 5 h 06 min; the ECO route
  now takes about an hour in two rounds on run 62's input); the timing
  ECO's functional hold pass on the functional constraints themselves
  (design review T27); the top's clock-tree redesign (T2).
