Top clock tree
==============

The top's tree must clock its own 8,967 registers together and clock the
six lanes so that each lane's flops, 317 ps behind the lane's ``clk`` pin at
SS (the ``max_clock_tree_path`` of the lane's timing view), tick with the
top's registers. Its trials below ran on a copy of the placed top from the
previous session (the one whose ``scan_out[19]`` endpoint fails, see
:doc:`top_scan_out`), with the lane's views written from the lane's clock
tree database (``4_cts``) in one session a corner, at 3 to 4 threads. They
are estimates from placement, and they decided ``flow/cts.tcl`` and
``flow/cts_top.tcl``. The ``scan_out[19]`` setup miss (-420 to -447 ps) is
the same in every trial and is left out below.

Stock tree
----------

With the lanes on the clock net, the tree builder put the six lanes and the
61 clock gates on one macro tree and the registers on another::

    [INFO CTS-0011]  Clock net "clk" for macros has 67 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1126 sinks.

The register tree was delayed by 16 buffers to meet the lanes' insertion,
while the gated branches, balanced as macros, came out up to 150 ps earlier
at FF. Hold was -152.8 ps before repair, and hold repair stopped at its
buffer limit (RSZ-0060) after 8,500 buffers with 4,714 endpoints failing.

Lane trunk
----------

``flow/cts.tcl`` now takes the lanes' ``clk`` pins off the net before the
tree is built, as it does with the SRAMs' clock pins in the lane. After the
tree, ``flow/cts_top.tcl`` builds a trunk: one buffer beside the tree's
root, and one buffer per lane column in the spine between the column's two
pins. It then adds one delay buffer at a time to the earliest column until
the columns are within 12 ps, and to the earlier of the trunk and the
register tree until the lanes' flops (pin arrival plus 316.8 ps) and the
mean of the top's registers are within 15 ps. The gated branches then sat
among the other registers, but the tree itself left 75 ps of skew at SS and
50 ps at FF, and hold repair again stopped at its limit (8,480 buffers).

Two settings of the tree builder were tried and dropped:

.. list-table:: Register clock arrival, lanes on their trunk, before repair
   :header-rows: 1

   * - Tree builder settings
     - Mean at SS (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
   * - ``-sink_clustering_enable -repair_clock_nets``
     - 642.6
     - 74.7
     - 50.1
   * - the same and ``-distance_between_buffers 100``
     - 705.2
     - 96.1
     - 62.5
   * - ``-sink_clustering_enable`` alone
     - 750.9
     - 223.9
     - 130.7

Leaf balance
------------

The worst hold paths ran between two gated branches of one lane port, for
example from ``gen_fifo[1]`` to ``gen_beat[0]``: the tree builder balances
the clock gates' inputs, not the subtrees below them, which differ by one or
two buffer levels. ``flow/cts_top.tcl`` therefore groups the registers by
the leaf net on their clock pins (994 leaves), and gives each leaf that is
early at both SS and FF delay buffers up to the latest leaf less 10 ps at SS
and 6 ps at FF. A leaf whose driver also feeds other branches gets a chain
of its own behind the driver, so that no other leaf is delayed with it. The
first version put that chain's last BUFx4 in front of up to 128 flops and
overshot. The leaves then spread over 53.8 ps at SS and 45.9 ps at FF, and
hold repair finished with ``-max_buffer_percent 50`` after 10,799 buffers.

It also took the row input's budget. The input registers (``in_data``)
had been delayed with their leaf, and at FF they were then clocked later
than the reference register of the port budgets, so hold repair put
buffers on ``s_axis_tdata``, and setup on those inputs fell from +189.7 ps
to -87.5 ps. The leaves of the registers on the row and token ports are
now kept at the tree's own arrival.

Moving each clock gate to the middle of its registers before the tree was
built (it drove up to 60 ps of wire into its subtree's root buffer) was
tried as well. It spread the leaves over 118 ps instead of 73 ps before
balancing, and was dropped.

Results
-------

.. list-table:: Placed top with the lane's clock-tree views, after hold repair
   :header-rows: 1

   * - Trial
     - Hold before repair (ps)
     - Hold buffers
     - Hold after repair (ps)
     - Worst setup other than ``scan_out[19]`` (ps)
   * - Stock tree
     - -152.8
     - 8,500, stopped (RSZ-0060)
     - failing
     - not reached
   * - Lane trunk
     - -87.2
     - 8,480, stopped (RSZ-0060)
     - failing
     - not reached
   * - Trunk and leaf balance
     - -79.8
     - 10,799
     - +8.2 (with a 10 ps margin)
     - -87.5 (``s_axis_tdata``)
   * - Trunk, leaf balance, port leaves kept
     - -59.6
     - 10,431
     - +8.2 (with a 10 ps margin)
     - -26.8 (``s_axis_tdata``)

In the last trial the lanes' ``clk`` pins are at 325.2 to 338.5 ps at SS,
so their flops are at about 649 ps, against a register mean of 631.5 ps.
The input port registers are 40 ps ahead of the mean at SS, and the row
input still misses by 26.8 ps after the hold buffers. That miss, and the
10,431 hold buffers, are open.

Hoisted balance and port leaves (commit 80f57f6)
------------------------------------------------

The routed top of commit 9601748 failed sign-off's ``clocks`` check: its
port registers were 101 ps ahead of the registers' mean at SS (limit
50 ps), since their leaves were kept at the tree's own arrival. Its worst
setup path, ``s_axis_tvalid`` into the enable of ``u_ingress.u_in_gate``
(-63.2 ps), had the gate's clock at 417 ps against a register mean of
711 ps: the balance had put 95 ps of delay below the gate, at its leaves.
And a leaf was pushed to 826 ps against a 737 ps target, since a buffer
counted as 15 ps adds 20 to 25 ps.

``flow/cts_top.tcl`` now walks the tree from the root. A net whose every
leaf is due at least n delay buffers gets the n once, ahead of its driver
(a clock gate's ``CLK`` pin included), and the leaves below get only the
rest. The port registers' leaves are balanced too, 30 ps short of the
target at SS and 16 ps at FF. A buffer counts as 24 ps at SS and 13 ps at
FF, so the first round undershoots and later rounds top up. The lane
trunk gets a repeater every 150 um on its way to a column (the farthest
column's buffer had seen 509 ps of slew on 314 um of wire).

Trials, on the placed top of commit 9601748 with the routed lane's views,
clock wires estimated on M5, 8 threads (build folders under /var/cache,
not kept):

.. list-table:: Placed top after the tree and hold repair
   :header-rows: 1

   * - Trial
     - Delay buffers
     - Register skew SS / FF (ps)
     - Port registers, mean vs all (ps)
     - Hold buffers, worst hold after (ps)
     - Worst setup (ps)
   * - 9601748 (leaf delay at the leaves, port leaves kept)
     - 2,609
     - 212.4 / 97.7
     - 641.6 and 617.1 vs 730.9
     - 11,972, +10.0
     - -47.3
   * - hoisted, port leaves at the mean, hold margin 20 ps
     - 1,814
     - 101.5 / 35.2
     - 712.3 and 713.8 vs 712.2
     - 12,007, -56.0 (RSZ-0064)
     - -61.3
   * - hoisted, port leaves 30 ps short
     - 1,804
     - 101.5 / 35.2
     - 709.5 and 709.8 vs 712.0
     - 12,040, -56.1 (RSZ-0064)
     - -61.2

In both hoisted trials one hold repair call stopped with 973 endpoints
open, stuck on ``u_ring_node.u_config.key_offset[0]/SI`` at -58 ps. A
second call on the saved database, from a fresh list of violations, closed
them: +5.4 ps after 3,303 more buffers with a 10 ps margin (6,193 with
20 ps). The flow now repeats hold repair up to three times
(``HOLD_REPAIR_ROUNDS``), with the top's tree margin back at 10 ps. The
worst setup paths left at the tree are ``scan_in[15]`` into lane 5
(-61.2 ps, two wire buffers with 417 ps of estimated wire delay) and the
inputs into clock-gate enables (``s_axis_tvalid`` -36.4 ps,
``m_axis_tready`` -32.1 ps; -63.2 ps before).
