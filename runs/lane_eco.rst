Lane timing ECO (runs 35 and 36)
================================

The lane's whole sign-off has left one check open since run 25: ``slack``,
with two misses that the repairs before detailed routing, on estimated
wires, cannot see. Run 34 (:doc:`clean_signoff`) gave them again on the
new machine, to the digit::

    hold/func/FF -0.002483 ns (at least 0), u_compressor.g_chunk[6].chunk[53]$_DFF_P_/QN to u_compressor.u_history.g_bank[3].u_bank.u_macro/wdata_in[53]; 2 of 16889 endpoints miss, by 0.00351 ns in all
    removal/shift/SS -0.050831 ns (at least 0), rst_n to u_clk_reset/stage2$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.1537 ns in all

The hold miss is the clock tree's 10 ps margin on estimated wires falling
short once the route is extracted. The removal miss is a path that only the
test modes time: ``test_mode`` bypasses the reset synchronizer, so
``rst_n`` is a timed input with a 0 ns minimum, and the flow repairs hold in
the functional mode only, where that path is false for hold.

The stage
---------

``flow/eco.tcl`` (commit ``c3a0276``) runs between the detailed route and
the final stage, in two sessions that ``make`` runs in turn:

1. In the functional mode it extracts the route and lists the endpoints
   with less than 30 ps of setup slack at SS or FF
   (``reports/eco_setup_guard.txt``). On the lane there were none.
2. In the capture mode it reads the extracted wires back, runs
   ``repair_design`` (nothing to do on the lane), and puts a ``BUFx2`` (RVT)
   in front of each endpoint whose hold or removal slack is below 10 ps at
   SS or FF, one buffer for the failing pins of one net, at their centroid.
   It times again and repeats, at most six buffers deep. Listed pins get
   no buffer. Only the new cells are legalized, every other cell locked;
   the wires of each net whose pins changed are destroyed, and the global
   and detailed routers route those nets around the wires that stay.

The capture mode was chosen because its constraints time every functional
hold check (the ports' minimum delays are 0 in every mode, with the same
10 ps of uncertainty) and, with the synchronizers bypassed, the resets'
removal checks as well.

What it found and added
-----------------------

On the extracted route of run 34, 258 endpoints were below 10 ps in the
capture mode, six of them below 0, the same misses that sign-off reports:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack before (ps)
   * - ``u_clk_reset`` stage 1 and 2 ``RESETN`` (``rst_n``)
     - -50.1 at SS
   * - ``u_ring_reset`` stage 1 and 2 ``RESETN`` (``ring_rst_n``)
     - -25.8 at SS
   * - history bank 3 ``wdata_in[53]``
     - -2.5 at FF
   * - history bank 2 ``wdata_in[53]``
     - -1.0 at FF
   * - 252 others, 0 to 10 ps at FF
     - 188 scan inputs (``SI``), 56 SRAM write data, 8 flop data

The ``ring_rst_n`` removal miss is not in sign-off's report; the stage sees
it with the flow's own clock arrivals and mends it with the rest. One round
put 242 buffers in; four more rounds deepened the chains on the reset
synchronizers (five buffers on ``rst_n``'s, three on ``ring_rst_n``'s) and
put 16 more in front of single pins, 264 buffers in all, and no endpoint was left below
10 ps. The legalizer moved no cell by more than 2.3 um, and 508 nets were
routed again (244 of them had wires).

The route
---------

The detailed router's first pass over the kept wires took 30 minutes and
left 962 markers, most of them M1 and M2 spacing at the new buffers' pins::

    [INFO DRT-0199]   Number of violations = 962.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      232    380      0      7      0      4      0      0      0      0
    Short                0     56      6     55      0      4      4     30      6     12
    eolKeepOut           0     54      0     21      0      9      0      0      0      0

The second pass took 22 minutes and left 625. The third stopped 13
minutes in::

    [ERROR DRT-1231] Pin u_compressor.u_token_queue.g_entry\[59\].word\[32\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_compressor.u_token_queue.g_entry\[60\].word\[22\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 320 DRT-1231

Neither pin is on a net that the stage changed. The router fixes each pin's
access points before it routes, and a new buffer placed beside a kept flop
can cover the points that the flop's kept wires use; when a later pass
rips such a wire up, the pin has no access point left. No database was
written, so the lane has no ECO result from this try.

The fix, in the second try (``flow/eco.tcl`` after ``c3a0276``): the nets
of every cell within 1 um of a new or resized cell are routed again as
well, so that their pins get new access points with the new cells in
place. The second try was started on the same routed database at 13:48
(see below).

Until a try ends clean, the stage stays out of the chain: the final stage
starts from the detailed route unless ``make`` is given ``ECO=1``, so that
``make signoff`` builds what it built before.

Second try (run 36)
~~~~~~~~~~~~~~~~~~~

Started at 13:48 with the neighbour nets added (commit ``33d710b``), on
the same routed database and at the same 8 threads. The timing part gave
the same 264 buffers. The 1 um halo took in 6,201 cells beside them, so
8,126 nets were routed again (7,862 of them had wires), a fifth of the
lane's nets. The router's first pass took 36 min 46 s and left about as
many markers as the lane's full route does after its first pass (10,296)::

    [INFO DRT-0199]   Number of violations = 10085.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      123    379      0    425      0    271      0     57      0      1
    Short                0   1152     64   1142     25    427     21     58      4      8
    eolKeepOut           0   1746      0    565      0    356      0     24      0      0

On this machine the full route needed 2 h 28 min to go from there to one
marker, which would not have ended within the time set aside for it, so the try was
stopped at 14:42, early in its second pass. It wrote no database.

What the two tries show: routing only the changed nets leaves pins beside
the new buffers without access (first try), and a 1 um halo of neighbour
nets makes the ECO as costly as a full route (second try). The next try
should destroy the wires of the nets that the router names in DRT-1231 and
of the changed nets only, as the first try did plus those pins' nets, and
place each buffer where its row has free sites beside it, so that fewer
kept pins lose their access points. Until one ends clean, the ECO stays
out of the chain. The neighbour halo is now off by default
(``ECO_NEIGHBOUR_HALO``, in um), so that the stage as committed does what
the first try did, the lighter of the two.

Sign-off
--------

No sign-off run has been made on an ECO database yet: the lane's sign-off
figures remain those of run 25 (and run 34), with ``slack`` open.
