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

Release 1.0 has not been made: both levels pass sign-off, each from its
own build, but ``make signoff`` has not yet run from a clean checkout in
one piece. The last figures are those of runs 54 and 55
(``runs/make_signoff_54.rst``): the lane built from an empty build at
``7922bf8`` and signed off at ``d9db4d5``, whose lane inputs are the same;
the top built at ``6f40b0d`` with the ECO route of ``487aef3`` on that
lane, and signed off at ``ab925d1``.

.. list-table::
   :header-rows: 1

   * - Level
     - Last whole sign-off
   * - ``scx_lane``
     - SIGNOFF PASS: 29 checks pass, setup +29.7 ps at SS, hold +1.6 ps
       at FF (run 54)
   * - ``scx_top``
     - SIGNOFF PASS: 29 checks pass, setup +26.6 ps at SS, hold +5.4 ps
       at FF, ``drc``, ``lvs``, ``routing``, ``electrical`` and ``clocks``
       among them (run 55)

.. list-table:: The project's own checks, runs 54 and 55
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
     - pass: setup +26.6 ps at SS, hold +1.6 ps at FF, every mode, no pin
       over slew
   * - IR drop at 1.25 times peak, lane (0.63%)
     - pass: 0.408% VDD, 0.389% VSS (estimate)
   * - IR drop at 1.25 times peak, top (2.38%)
     - pass: 0.903% VDD, 0.934% VSS (estimate)
   * - Floorplan and Vt
     - pass at both levels (SLVT 3.4% in the lane, 7.9% in the top)
   * - Hand-off views
     - HANDOFF PASS: both levels gathered by ``make handoff``

Added, the two levels' worst drops come to 0.408% + 0.903% = 1.311% on
VDD and 0.389% + 0.934% = 1.323% on VSS, against the 3% limit. The design
is released only when one release run gives SIGNOFF PASS at both levels
and the checks above pass.

Open items
----------

``signoff/pending`` is empty. Open: ``make signoff`` in one piece from a
clean checkout (its stages add up to about four hours on the machine of
runs 54 and 55, measured in parts); the timing ECO's functional hold pass
on the functional constraints themselves (design review T27).
