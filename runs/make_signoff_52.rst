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
case-analysis one.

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
