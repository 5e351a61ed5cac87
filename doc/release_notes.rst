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
two reset faults (design review T33 to T35), and after run 58 for the
dispatch rate (T39). Run 60 (``runs/make_signoff_60.rst``, ``make
signoff`` from a clean clone of ``55a9b1e``) built both levels with those
changes; its lane's die broke the specification's limit (T40), and run 61
built the lane alone at ``dfb8b82`` with that mended.

.. list-table::
   :header-rows: 1

   * - Level
     - Latest sign-off
   * - ``scx_lane``
     - run 61 (``dfb8b82``): SIGNOFF PASS, 29 checks (a first run with
       ``--record`` renewed the figures), setup +16.9 ps
       at SS, hold +5.5 ps at FF, die 15,314 um2. Run 60 (``55a9b1e``):
       SIGNOFF FAIL on ``goals`` (die 15,479 um2 against 15,320) and
       ``record``, 27 checks pass
   * - ``scx_top``
     - not built on run 61's lane. Run 60's top, on the wider lane: stopped in round 7 of its ECO route, not signed off.
       Run 58 (``4d4cf0e``): SIGNOFF FAIL, 28 checks pass; ``slack`` failed
       on two egress hold endpoints 8.3 ps short at FF (T37, mended in the
       ECO by ``1b3cca7``) and on ``rst_n`` in the test modes (T38, mended
       in the constraints)

.. list-table:: The project's own checks, lane of run 61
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
     - pass: 0.347% VDD, 0.420% VSS (estimate)
   * - Floorplan and Vt
     - pass (SLVT 3.7% of 40,536 cells)

The top's own checks (scan shift through 21 chains, BIST on the final
netlists, flat timing, the top's IR map, floorplan and Vt) have not run on
the current design; run 58's are in its record.

The design is released only when one release run gives SIGNOFF PASS at
both levels and the checks above pass at both levels.

Open items
----------

``signoff/pending`` is empty. Open:

- One ``make signoff`` from a clean checkout of ``dfb8b82`` or later that
  gives SIGNOFF PASS at both levels, with the top's own checks, the
  top's ``--release`` run and ``make handoff``.
- The fitted hold buffer of T37 was tested by the ECO's edit step on run
  58's top; run 60's top did not need it, so no routed and signed-off top
  has one yet.
- ``lane_rate_random`` passes at seed 2 only within its one-beat
  allowance (0.8199 token words a cycle on lane 5, 0.856 before
  ``0bb95c7``): a weakness listed in :doc:`verification`.
- ``make signoff`` within five hours (run 58: 5 h 06 min); the timing
  ECO's functional hold pass on the functional constraints themselves
  (design review T27); the ECO route's cost (about 16 to 25 minutes a
  round at the top); the top's clock-tree redesign (T2).
