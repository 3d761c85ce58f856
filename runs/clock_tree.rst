==============================
Top clock tree, series buffers
==============================

Run CT1 read P14's routed ECO database (``build/pi0_veto/7_eco.odb``,
f80206d) in a scratch OpenROAD session with the slow Liberty views, the slow
SPEF (max RC) and the functional SDC, and walked every clock net. Besides
the builder's H-tree and leaf buffers the tree holds 76 buffers: 44 delay
buffers from the builder's latency balancing and 32 split buffers from the
top's clock step. 74 clock buffers, all ``sg13g2_buf_16``, drive exactly one
other buffer and nothing else (dummy loads aside), so each of them stands in
series with the next. The twelve SRAM tap buffers also drive one pin each,
as the clock step intends, and are left out of that count.

.. code-block:: text

   [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 44 delay buffers
   clock: 2 of 2 sinks of clknet_4_0_0_clk_regs beyond 423 to 542 um moved to clock_split_buffer_0 at 1513 198
   clock: 1 of 1 sinks of clknet_2_1_0_clk_regs beyond 635 to 754 um moved to clock_split_buffer_6 at 1731 826
   clock: 32 tree nets split at an SRAM row

The series links have three causes. The Liberty fanout limit of 8 is none of
them, since a fanout split puts buffers side by side and not in series.

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Links in series
     - Longest chain
     - Delay of a link, slow (ns, mean)
   * - latency balancing of the builder (``delaybuf_*``)
     - 44
     - 37
     - 11 (``delaybuf_8`` to ``delaybuf_18``)
     - 0.113
   * - split at the SRAM rows in the clock step (``clock_split_buffer_*``)
     - 32
     - 27
     - 9 (``clock_split_buffer_31`` to ``clkbuf_leaf_282_clk_regs``)
     - 0.121
   * - the builder's 100 um buffer distance (``clkbuf_L_N_0`` to ``_1``),
       and the register tree's root buffer ahead of its H-tree
     - part of the H-tree
     - 10
     - 2
     - 0.129

Latency balancing
=================

The builder builds a tree for the macro sinks (the four tiles, which carry
the insertion delay of their timing views, and the 31 clock gates) and one
for the registers, and then balances their latencies. The register tree's
root (``clkbuf_regs_0_clk``) is fed through seven delay buffers, from
0.163 ns at the input of ``delaybuf_37_clk`` to 1.023 ns at the root, and
the other chains feed ``u_tile1``, ``u_tile2``, three of the slot and queue
clock gates and seven leaf buffers of the macro tree. These chains are needed
for the balance. Without the 0.860 ns ahead of the register tree the tiles'
registers would lie about 0.6 to 0.8 ns after the top's median at slow, an
estimate from CT1's arrivals that was not timed, against the limit of
0.27 ns in the specification, section Clock tree. Seven ``sg13g2_buf_16`` in
series are a costly way to make 0.86 ns, but fewer and slower cells were not
tried.

Split at the SRAM rows
======================

The clock step moves the sinks beyond an SRAM row to a new buffer of the
driver's master, fed from the driver's input net and placed among those
sinks. The new buffer stands at the driver's depth, but its input wire now
crosses the row, so the next round finds the parent net split and repeats the
move one level up. Each round leaves the previous new buffer with a single
load, which is the next buffer of the chain, until the driver lies outside the
row's span or within 75 um of its end. A chain is therefore a copy of the
tree's path down the far side of the row, with the same number of buffers,
and the registers behind it are not late.

.. list-table::
   :header-rows: 1

   * - Split buffers on the path
     - Top registers
     - Late arrival at slow, min / median / max (ns)
   * - 0
     - 2,646
     - 2.535 / 2.743 / 3.078
   * - 1 or 2
     - 1,714
     - 2.521 to 2.843 (medians 2.831 and 2.731)
   * - 4 to 8
     - 282
     - 2.601 to 2.876

The chains keep the balance and are needed as the step builds them. Where a
split moves every sink of a net, the driver is left with none: four
``sg13g2_buf_16`` of the H-tree (``clkbuf_2_1_0_clk_regs``,
``clkbuf_2_3_0_clk_regs``, ``clkbuf_4_0_0_clk_regs`` and
``clkbuf_4_14_0_clk_regs``) drive nothing and are not needed. Moving the
driver in such a case, or removing it, would save them. The clock step was
not changed in this run.

Buffer distance
===============

Nine branches of the H-tree longer than the builder's 100 um step have a
second buffer right after their first, 70 to 362 um apart, and in a tenth the
second place is held by a split buffer. Whether these branches would meet the
clock slew limit with a longer step was not tried, since that needs the tree
stage and every stage after it.

Clock-tree check on P14
=======================

``make check-clock-tree THREADS=3`` at b76d830 on P14's build passed in both
modes at every corner, with the same figures in ``func`` and ``shift``. The
top's latest register is ``u_lists.u_list3_0.read_data[4]`` and sits behind
no split buffer.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, min / median / max (ns)
     - Top skew (ns)
     - Tile skew (ns)
     - Tile medians against the top's (ns)
     - SRAM lead (ns)
   * - slow
     - 2.521 / 2.743 / 3.078
     - 0.557
     - 0.243 to 0.244
     - -0.273 to -0.041
     - 0.505 to 0.722
   * - typ
     - 1.597 / 1.749 / 1.971
     - 0.374
     - 0.157 to 0.159
     - -0.112 to +0.035
     - 0.321 to 0.471
   * - fast
     - 1.098 / 1.202 / 1.364
     - 0.267
     - 0.099 to 0.100
     - -0.042 to +0.063
     - 0.216 to 0.327

The check's fault case puts 0.6 pF more on ``u_tile3``'s clock pin in a copy
of the slow SPEF, which makes that tile 0.479 ns late and fails its balance
alone. It also moves ``u_tile2``'s median by 0.044 ns, because ``u_tile2`` is
clocked through ``delaybuf_7_clk``, whose input hangs on the same net
(``clknet_leaf_2_clk``) as ``u_tile3``'s pin.

CT1's counts and arrivals come from a scratch session that is not committed,
and the register arrivals in its tables use the tiles' slow timing views
rather than their netlists.
