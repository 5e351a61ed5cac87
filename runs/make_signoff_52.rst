Run 52: the whole timing ECO again, with functional-mode hold and the Vt swaps on the route's own database
==========================================================================================================

Run 51 (:doc:`make_signoff_51`) left the routed top of run 50 with hold
-5.6 ps at FF on 11 lane-output endpoints in the functional mode, 4 pins
over slew, and ``lvs``, ``drc`` and ``routing`` failing on wire ends that
the ECO's guard step had re-encoded (design review T26). This run signs
off run 50's top after the ECO of ``48dae27``:

- the Vt swaps applied to ``5_route.odb`` as the router wrote it
  (``flow/eco_vt_apply.py``, ``169fba4``; T26);
- hold mended in the shift mode and then once more with ``test_mode`` and
  ``scan_en`` at 0 (``ECO_FUNC_CASE``), since in the shift mode OpenSTA
  times neither the scan flops' data pins nor the registers behind clock
  gates whose test enable is held at 1 (T27);
- long nets near their slew limit given the clock nets' layers, M4 to M7,
  for their global route, in place of run 51's repeaters (T25).

How the run was made
--------------------

Run 51's worktree and build (run 50's top, run 49's lane with the hold
views of ``c9f37fc``), checked out at ``48dae27`` and then ``c121ddf``
(which takes the pending rows for the top's ``slack``, ``lvs``, ``drc``
and ``routing`` out). ``make LEVEL=scx_top eco`` found the stages up to
the detailed route up to date and began at the guard step; then
``make LEVEL=scx_top gds views``, ``make handoff`` and
``scripts/signoff_all.sh --part top --jobs 11 --record``. Threads: the top
at 7, the ECO's scratch route at 7.

Before it, the edit step was run four times by hand on the same build
while it was written: the first form listed the functional mode's short
endpoints in the guard step and counted, in the shift mode, what each
one's earliest arrival gained; it stopped on scan inputs whose launching
register sits behind a clock gate, which have no arrival at all in the
shift mode. That is the same blindness, so the form was dropped for the
case-analysis one. The other tries stopped on errors in the new code: a
wire length read through ``dbWire getLength``, which returns a pointer in
Tcl (replaced by the pins' half perimeter), and a load taken off a
``dont_touch`` net (ODB-0372; the mark was moved after it).

The ECO
-------

- Guard step, 17:11 to 17:13: 21 Vt swaps to SLVT (as in runs 50 and 51),
  8 endpoints under 30 ps of setup slack kept from hold buffers.
- Vt-swap step: the 21 swaps applied to ``5_route.odb``.
- Edit step, 17:13 to 17:16:

  - long nets: 41 nets whose loads read above 240 ps (75% of 320 ps) and
    whose pins span at least 50 um were marked clock nets for the global
    route. 27 of them were laid mostly on M3 to M7 (``place12061/A``, 337
    ps before, 138 um of its 166 um now on M4 to M7). 14 kept guides on
    M2 along their whole span, among them the four 166 um nets along the
    die's lower edge under lane 2 (``wire19881/A`` 432 ps,
    ``wire19887/A``, ``wire19894/A``, ``wire19883/A``): the global router
    did not give them the clock nets' layers; why was not found.
    ``repair_design`` then changed nothing;
  - port skew: the same three port-leaf delay buffers as run 51 (34.9,
    26.0 and 29.5 ps ahead of the mean of 529 port registers at SS);
  - hold in the shift mode: 14 endpoints under their margins, 21 buffers
    in four rounds;
  - hold with ``test_mode`` and ``scan_en`` at 0: 176 endpoints under
    their margins (6 ps, 10 ps on paths from a lane), 152 buffers in five
    rounds, 0 left;
  - 176 new cells, legalized with at most 5.5 um of displacement; 306
    nets to route.
- Scratch route, 17:16 to 17:52: 357 kept nets over the new cells
  released, 663 nets routed: 659 violations after the first pass, 30, 6,
  6, and 0 after the fifth.
- Final stage, GDS and views, 17:52 to 18:01; ``make handoff``: HANDOFF
  PASS.

Sign-off
--------

``signoff run -j 11 signoff/scx_top.toml --record`` on the final database
of ``c121ddf`` (by ``scripts/signoff_all.sh --part top --jobs 11
--record``), 18:01 to 19:11, beside the own checks at 3 threads:

.. code-block:: text

    SIGNOFF FAIL scx_top (not signed off): 26 passed; failed: routing, drc;
    open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  lvs          7 of 7 items passed, 1326 s
    PASS  slack        60 of 60 items passed, 1706 s
    PASS  clocks       24 of 24 items passed, 2541 s
    PASS  ir           2 of 2 items passed, 2894 s
    OPEN  electrical   10 of 19 items passed, 1704 s
          fail slew/func/SS: 4 pins over; worst wire19881/A 0.4323 ns (at most 0.32),
               gen_lane[1].u_lane/scan_in[2] 0.1906 ns (at most 0.15)
    FAIL  drc          3 of 6 items passed, 3973 s
          fail rule/M2.S.6: 9 (corner-to-corner spacing), rule/M3.S.6: 36,
               rule/M4.S.2: 2 at (590.43, 132.59)
    FAIL  routing      5 of 11 items passed, 4170 s
          fail rules/Corner_Spacing/M2: 22, M3: 43, M4: 1; Lef58EolKeepOut/M4: 3,
               Lef58SpacingEndOfLine/M4: 1, Metal_Spacing/M4: 1 (_01473_ and
               _01616_ at 590.444 132.588 um)
    PASS  lock, size, structure, design, equiv, bench, coverage, gatesim, rtl,
          mutants, grid, crossings, placement, parasitics, corners, macros,
          power, exceptions, constrained, sdc, levels, goals

Setup +20.2 ps (SS), hold +1.3 ps (FF), cell area 7,407.9 um2, wire
585,551 um, 337.3 mW. Its ``runs/signoff.csv`` is committed with this
record.

- ``lvs`` passes, and the wire-end markers of run 51 are gone (no
  ``V1.M2.EN.2``, no ``Min_Area``): applying the Vt swaps to the route's
  own database was the mend of T26.
- ``slack`` passes in every mode and corner: the functional-mode hold
  rounds (T27) took the 11 lane-output endpoints of run 51 from -5.6 ps to
  above zero; the worst hold is +1.3 ps at FF.
- ``drc`` and ``routing``: 65 corner-spacing markers on M2 and M3 and one
  spacing cluster on M4, each between a net that the ECO routed (a changed
  net, or a kept net released over a new cell: ``_03435_``, ``_00130_``,
  ``_01514_``, ``_01616_``) and a kept net beside it. The scratch route
  reported 0 violations: it holds the kept nets as special wires, and it
  does not count these spacings against them (design review T28).
- ``electrical``: the same 4 pins as in run 51's ECO before its repeaters,
  to 0.01 ps (T25); the pending row stood.

Own checks of the top's part
----------------------------

``scripts/signoff_all.sh --part top --skip-signoff --jobs 3`` beside the
sign-off (18:02 to 18:31): scan shift through the 21 chains (pass), BIST
through the ring on the final netlists (258 s, BIST NETLIST PASS),
floorplan 13 of 13, SLVT 7.9% of 51,339 cells, clock report: pass. Flat
timing (647 s, FLAT TIMING PASS):

.. code-block:: text

    mode     corner   setup_ps    hold_ps    cross_setup     cross_hold    slews
    func     ss        20.2       18.5           54.7           56.7        3
    func     ff       150.2        1.6          331.7            4.8        2
    shift    ss       725.3       27.4         1122.6           88.1        3
    shift    ff       869.4        6.6         1629.2           32.0        2
    capture  ss       725.3       18.5         1122.6           56.7        3
    capture  ff       869.4        1.6         1629.2            4.8        2

``ir_top`` first failed at once (the sign-off's power run had not ended)
and was run again by hand with the same command once
``power/instances.tsv`` was written: PASS, VDD 0.904% and VSS 0.937% of
0.7 V at 1.25 times peak against 2.38% (estimate, typical-only SRAM
views); with the lane's 0.408% and 0.389% (run 49) the rails sum to
1.312% and 1.326%, under 3%.

CI
--

``.ci/run`` with an empty HOME at 3 threads on a clean checkout of
``48dae27``, beside the ECO: 14 passed, 0 failed (17:12 to about 17:52).

Run 53: the ECO of ``bdccc64`` (run 51's slew repair, both hold passes)
-----------------------------------------------------------------------

After run 52, the ECO's slew repair went back to run 51's form
(``repair_design`` and repeaters), with both hold passes kept. A copy of
run 52's build (without its sign-off folder) in a worktree at ``bdccc64``
ran ``make LEVEL=scx_top eco``, which began at the guard step, and
``make LEVEL=scx_top gds``, at the top's 7 threads under ``nice`` beside
run 52's own checks, 18:57 to 19:38, and then ``signoff run -j 4 --only
slack,electrical,clocks`` (19:38 to 20:08). Not signed off whole: ``drc``,
``routing``, ``lvs`` and the rest were not run on it. A first start at 4
threads was stopped after a minute: the thread count is part of every
stage's stamp, so make had begun synthesis again and emptied the ORFS
synthesis folder; the synthesis stamp was copied back from run 52's build
(``1_synth.v`` was untouched) and the run started again at 7 threads.

- Edit step: ``repair_design`` 2 buffers in 4 nets, 4 slew repeaters,
  21 hold buffers in the shift mode and 147 with the test ports at 0;
  177 new cells, 271 nets to route. Scratch route: 358 kept nets released,
  629 nets routed, violations 577, 76, 42, 5, 5 and 0 after the sixth pass.
- ``slack`` PASS, 60 of 60: setup +18.4 ps at SS, hold +1.3 ps at FF.
- ``clocks`` PASS, 24 of 24.
- ``electrical`` OPEN (the pending row of ``bdccc64`` stood): 4 pins over
  slew in every mode, ``eco_slew_025705/A`` 347 ps, ``wire19877/A``
  333 ps, ``eco_slew_325708/A`` 332 ps, ``eco_slew_225707/A`` 329 ps
  against 320 ps, as in run 51.
