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

Release 1.0 has not been made. The RTL changed after run 56 for the lane's
throughput and two reset faults (design review T33 to T35). Run 57
(``runs/make_signoff_57.rst``, ``e1fa26e``) built the new lane, which
passes every check but ``slack`` (one scan hop 0.469 ps short of hold at
FF, T36) and ``record`` (its figures renewed after the run); its top was
stopped in its detailed route. The tables below are run 56's, on the RTL before the
repairs: the lane was signed off and the top failed one check.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 56's sign-off
   * - ``scx_lane``
     - SIGNOFF PASS: 29 checks pass, setup +29.7 ps at SS, hold +1.6 ps
       at FF; ``signoff run --release`` passes on the same build
   * - ``scx_top``
     - SIGNOFF FAIL: 29 checks pass (setup +12.4 ps at SS, hold +4.7 ps
       at FF, ``drc``, ``lvs``, ``routing``, ``electrical``, ``ir``,
       ``equiv``, ``rtl``, ``gatesim`` and ``goals`` among them) and
       ``clocks`` fails: one clock pin at 74.955 ps of slew at TT against
       60 ps (design review T32); ``signoff run --release`` fails the same
       way

.. list-table:: The project's own checks, run 56
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run
     - pass, 13,018 ``clk`` edges
   * - Scan shift, final netlists
     - pass: lane 4 chains, top 21 chains (lanes as chain models)
   * - BIST through the ring, final netlists
     - pass (BIST NETLIST PASS)
   * - Flat timing, extracted
     - pass: setup +12.4 ps at SS, hold +1.6 ps at FF, every mode, no pin
       over slew
   * - IR drop at 1.25 times peak, lane (0.63%)
     - pass: 0.408% VDD, 0.389% VSS (estimate)
   * - IR drop at 1.25 times peak, top (2.38%)
     - pass: 1.105% VDD, 0.941% VSS (estimate)
   * - Floorplan and Vt
     - pass at both levels (SLVT 3.4% in the lane, 8.0% in the top)
   * - Hand-off views
     - HANDOFF PASS: both levels gathered by ``make handoff``

Added, the two levels' worst drops come to 0.408% + 1.105% = 1.513% on
VDD and 0.389% + 0.941% = 1.330% on VSS, against the 3% limit. The design
is released only when one release run gives SIGNOFF PASS at both levels
and the checks above pass.

Open items
----------

``signoff/pending`` holds one row, ``scx_lane:slack:hold/*/FF`` (T36;
the lane's timing ECO, tried on run 57's route, left 3 new corner spacings
after six route rounds).
The top's clock slew miss of run 56 (T32) is mended in the tree script and
waits for a sign-off of the routed top. Also open: ``make signoff`` within five hours (run 56: 5 h 21 min,
on a machine that ran CI and both release runs beside it); the timing
ECO's functional hold pass on the functional constraints themselves
(design review T27); the ECO route's cost, six rounds that each route
every released net again; the top's clock-tree redesign (T2).
