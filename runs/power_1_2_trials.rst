=========================================
Release 1.2 trials: clock trees and tiles
=========================================

These trials built parts of release 1.2's power plan outside main, to judge
the clock trees, the SRAM clock chains and the outlines before the plan's RTL
lands. None of them ran sign-off. Their figures are the flow's own reports,
``scripts/clock_tree.tcl`` and ``scripts/sram_hold_cells.tcl`` on their
databases, and sessions of ``report_power`` at the typical corner with every
data net at activity 0.1, which count every gate as open.

Top clock tree, P28K
====================

Release 1.1's tree is 1,202 ``sg13g2_buf_16`` of 1,223 clock buffers, 35.8 of
its 36.4 mW (P27's clock-tree stage). Without ``-sink_clustering_buffer`` the
builder sizes each leaf for a wire as long as the core, and it builds every
level from the largest buffer of ``-buf_list``. Its SRAM taps, one
``sg13g2_buf_8`` on the nearest tree net, were aimed at the net's driver and so
landed 0.17 to 0.29 ns late, and the early tree nets lie 300 to 1,500 um from
the SRAMs.

P28K ran on release 1.1's RTL and tile in a scratch clone, from P26T's placed
top. The tree has ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` levels and root,
buffers every 200 um and macro sinks clustered within 400 um, and no clock net
drives more than eight pins. Each SRAM has a chain of ``sg13g2_buf_8``, stages at
most 300 um apart, re-aimed in rounds. The clock step is commit e100a00
(not on main).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (P27)
     - P28K, aimed 0.87 ns
     - P28K, aimed 1.05 ns
   * - Clock group at typ (mW, gates open)
     - 36.43
     - 18.71 (routed ECO 18.91)
     - 18.72
   * - Top median and spread at slow, routed ECO (ns)
     - 3.101, 0.502
     - 2.856, 0.516
     - 2.840, 0.506
   * - SRAM lead at slow, routed ECO (ns)
     - 0.482 to 0.703
     - 0.835 to 0.969
     - 1.016 to 1.129
   * - SRAM lead at fast, routed ECO (ns)
     - 0.228 to 0.310 (clock-tree stage)
     - 0.341 to 0.390
     - 0.422 to 0.461
   * - Delay cells on SRAM inputs, routed ECO
     - 730 of 1,681
     - 448 of 1,295
     - 49 of 889
   * - Setup at slow, routed ECO (ns)
     - +0.151
     - +0.081
     -
   * - Hold at slow and fast, routed ECO (ns)
     - +0.219, +0.085 (sign-off)
     - +0.174, +0.083
     -

The chains at 0.87 ns pass ``check-clock-tree``, its new SRAM window included,
in both modes at every corner. The fast corner sets the SRAM input hold: the
lead at fast is 0.42 to 0.45 of the lead at slow, and the SRAMs need about half
of the slow figure, so the window of 0.7 to 1.0 ns at slow leaves about 450
SRAM inputs under the 0.10 ns hold margin. At most 100 delay cells needs about
1.05 ns at slow, outside the window. The route stage first read -0.296 ns of
setup, on a gated queue branch clocked 0.625 ns ahead of its launch (P27:
0.278 ns), which the routed ECO closed to +0.081 ns. The routed slew at the
tiles' clock pins rose to 316 to 413 ps at typ (P27: 67 to 291 ps).

Tile, P28A to P28C
==================

The tile's tree of 418 ``sg13g2_buf_16`` drew 5.81 mW of each tile's 14.24 mW
on the workload (PB1). Built of ``sg13g2_buf_4`` under an ``sg13g2_buf_8`` root
with a named leaf buffer, it drew 2.28 mW in a trial on release 1.1's RTL, and
the breakdown of P26T's top with that tile gave 102.92 mW. P28A to P28C
built the gated RTL (commit 1a41cbc, not on main) with this tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (die, um)
     - Routed cells (um2)
     - Utilization
     - Setup slow (ns)
     - Hold slow, fast (ns)
   * - P28A
     - 1103.04 x 510.30 (release 1.1's growth)
     - 251,891
     - 47.7%
     - +0.439
     - +0.195, +0.034
   * - P28B
     - 1053.60 x 510.30 (P28A's growth)
     - 253,241
     - 50.3%
     - +0.585
     - +0.140, +0.010
   * - P28C
     - 1053.60 x 510.30, hold repaired to 0.08 ns
     - 255,061
     - 50.6%
     - +0.460
     - +0.235, +0.057

P28C's register-file read slack is +1.945 ns at slow on its extraction, and
all 624 register-file flops are gated. P28B's hold at fast was a scan hop from
a gated lane register to ``operand_valid`` across 0.16 ns of skew; the higher
repair margin of P28C covers it.

Top on the new tile, P28D
=========================

P28D took the gated RTL with P28C's tile views and P28K's growth of 1.1446.
The outline came to 4074.72 x 1058.40 um, with the tile column setting the
height. With the two rows that the column left between the tiles (7.56 um),
the power-grid check found every ``VDD`` rail of the top unconnected
(``PSM-0069``); with four rows (15.12 um) it passed. Global placement then
diverged once overflow reached about 0.22::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0508817, HPWL increase: 25.2982%.
    [WARNING GPL-0999] Revert to iter:  371 overflow: 0.231 HPWL: 1489183221
    [ERROR DPL-0036] Detailed placement failed.

It diverged at release 1.1's growth of 1.2362, at a target density of 0.65,
with release 1.1's tile Liberty, with a 22.68 um tile channel, with the
resizer's changes reverted and without timing-driven placement. The same
netlist with release 1.1's tile views and outline placed. After the divergence
the densest 40 um bins (0.80 to 0.94) lay around the collector's fixed slot
flag registers. The cause is not found, so the plan's RTL and flow stay off
main and no later stage of P28D ran.
