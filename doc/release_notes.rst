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
throughput and two reset faults (design review T33 to T35). Run 58
(``runs/make_signoff_58.rst``, ``make signoff`` from a clean checkout of
``4d4cf0e``) built both levels with those changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 58's sign-off
   * - ``scx_lane``
     - SIGNOFF PASS: 29 checks pass, setup +37.6 ps at SS, hold +4.5 ps
       at FF; ``signoff run --release`` passes on the same build
   * - ``scx_top``
     - SIGNOFF FAIL: 28 checks pass (``clocks`` 24 of 24, ``drc``,
       ``lvs``, ``routing``, ``electrical``, ``ir``, ``equiv``,
       ``gatesim``, ``crossings``, ``goals`` and ``levels`` among them);
       ``slack`` fails on two egress hold endpoints 8.3 ps short at FF
       (T37) and on ``rst_n`` into the lanes' ``rst_n`` pins in the test
       modes (T38, since bounded in the constraints), and ``record`` on
       changed figures

.. list-table:: The project's own checks, run 58
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run
     - pass, 13,005 ``clk`` and 1,298 ``ring_clk`` edges checked
   * - Ring reset skew bench
     - pass (CONFIG RESET PASS)
   * - Scan shift, final netlists
     - pass: lane 4 chains, top 21 chains (lanes as chain models)
   * - BIST through the ring, final netlists
     - pass (BIST NETLIST PASS)
   * - Flat timing, extracted
     - fail: setup +14.6 ps at SS, hold -8.3 ps at FF on the egress pair
       of T37, no pin over slew
   * - IR drop at 1.25 times peak, lane (0.63%)
     - pass: 0.322% VDD, 0.423% VSS (estimate)
   * - IR drop at 1.25 times peak, top (2.38%)
     - pass: 1.195% VDD, 1.096% VSS (estimate); with the lane 1.517% and
       1.519%, against 3%
   * - Floorplan and Vt
     - pass at both levels (SLVT 3.6% in the lane, 8.3% in the top)
   * - Hand-off views
     - HANDOFF PASS: both levels gathered by ``make handoff``

The design is released only when one release run gives SIGNOFF PASS at
both levels and the checks above pass.

Open items
----------

``signoff/pending`` holds one row, ``scx_top:slack:hold/*/FF`` (design
review T37): two egress hold endpoints up to 8.3 ps short at FF, which the
top's ECO left because its setup guard (30 ps) refused their hold buffers.
The top's test-mode setup miss on ``rst_n`` (T38) is settled by a
constraint exception that a whole ``make signoff`` has not yet run with.
Also open: ``make signoff`` within five hours (run 58: 5 h 06 min); the
timing ECO's functional hold pass on the functional constraints themselves
(design review T27); the ECO route's cost (six rounds of about 16 minutes
in run 58); the top's clock-tree redesign (T2); a test that kills lane
mutant 16 (:doc:`verification`).
