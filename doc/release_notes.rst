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

Release 1.0 has not been made: the top is not signed off. The last
figures are those of run 48, a ``make signoff`` from a clean checkout of
``2f2863e`` whose lane steps after the detailed route were rerun with the
Makefile of ``a16d714`` (see ``runs/make_signoff_48.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Last whole sign-off
   * - ``scx_lane``
     - SIGNOFF PASS: 29 checks pass (run 48, ``2f2863e``)
   * - ``scx_top``
     - SIGNOFF OPEN: 27 checks pass; ``slack`` (setup -15.2 ps at SS,
       hold -24.4 ps at FF, removal -1.8 ps at FF) and ``electrical``
       (7 pins over slew) open (run 48, ``2f2863e``)

.. list-table:: The project's own checks, run 48
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run
     - pass, 13,018 ``clk`` edges
   * - Scan shift, final netlists
     - pass: lane 4 chains, top 21 chains (lanes as chain models)
   * - BIST through the ring, final netlists
     - pass: every lane, and the planted fault reported by lane 5
   * - Flat timing, extracted
     - fail: setup -51.7 ps at SS, hold -64.9 ps at SS and -54.0 ps at FF
       across a lane edge, 2 to 3 pins over slew
   * - IR drop at 1.25 times peak, lane (0.63%)
     - pass: 0.408% VDD, 0.389% VSS (estimate)
   * - IR drop at 1.25 times peak, top (2.38%)
     - pass: 1.228% VDD, 1.007% VSS (estimate)
   * - Floorplan and Vt
     - pass at both levels (SLVT 3.4% in the lane, 8.6% in the top)
   * - Hand-off views
     - HANDOFF PASS: both levels gathered by ``make handoff``

Added, the two levels' worst drops come to 0.408% + 1.228% = 1.636% on
VDD and 0.389% + 1.007% = 1.396% on VSS, against the 3% limit. The design
is signed off only when one release run gives SIGNOFF PASS at both levels
and the checks above pass.

Open items
----------

Each item stands in ``signoff/pending`` with its full figure, cause and
attempts: ``flat_timing``, ``scx_top:slack:*`` and
``scx_top:electrical:*``.
