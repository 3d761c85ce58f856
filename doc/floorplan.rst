===================
Top-level floorplan
===================

The top level is a strip four times as wide as it is tall. The four tiles
stand at its ends, two on each side, and the twelve SRAMs and the top's own
logic fill the spine between them. Cluster words enter at the middle of the
north edge and meet the feeder SRAMs along that edge. Records spread from the
crossbar in the middle of the spine to the list banks beside each tile, and
the veto records leave at the middle of the south edge.
``flow/pi0_veto/floorplan.tcl`` derives every position below from the
synthesized netlist and the tile's abstract, and finds the tiles and SRAMs by
master and instance name. The figures below are those of the current netlist
and abstract.


Arrangement
===========

::

              north edge: scan_in, test_mode, scan_en, clk, rst_n, in_
   +------------+--------------------------------------------------+------------+
   |            |  theta    gain0   [pins]   gain1    phi    (R0)  |            |
   |  u_tile0   |                 feeder band                      |  u_tile3   |
   |  sector 0  |  list0_1 (R0)                    list3_1 (R0)    |  sector 3  |
   |  R0   pins |  bank channel       centre       bank channel    | pins   MY  |
   |            |  list0_0 (MX)       column       list3_0 (MX)    |            |
   +------------+                                                  +------------+
   |            |  list1_1 (R0)                    list2_1 (R0)    |            |
   |  u_tile1   |  bank channel                    bank channel    |  u_tile2   |
   |  sector 1  |  list1_0 (MX)                    list2_0 (MX)    |  sector 2  |
   |  R0   pins |                                                  | pins   MY  |
   +------------+--------------------------------------------------+------------+
              south edge: out_, scan_out

Every tile has its pins on one edge, which faces the spine. The west tiles are
placed R0 and the east tiles MY, so one abstract serves all four. Sectors 0
and 1 lie on the west side and sectors 3 and 2 on the east side, so each
sector's two neighbours are across a tile channel or across the spine, and the
copies between sectors 3 and 0 cross only the spine.

The SRAMs have all their pins on the bottom edge (Metal2), so R0 faces them
south and MX north. The gain, theta and phi tables stand along the north edge
facing south into the feeder band, split around the input pins. Each sector's
bank 0 (MX) and bank 1 (R0) face each other across a bank channel beside the
sector's tile. The channel holds the pin and output registers of both banks
and the path from the output registers to the tile pins. Bank 1 lies above
bank 0 because the tile's ``ld1`` pins lie above its ``ld0`` pins. The centre
column between the two bank columns holds the crossbar, the window sequencer,
the configuration port and the collector, which the placer draws towards the
south pins.


Outline
=======

The die plan gives the top a 4:1 strip between the cluster finder and the
link block. The tiles fill the columns at its ends, so the column sets the
height and the strip's aspect sets the width. The top's utilization is its
routed standard-cell area, fill excluded, over the free rows: the core less
the tiles, the SRAMs, their keep-outs and every hard placement blockage (the
specification, section Sizes). The script first sizes the core for 52%, with
the top's cells counted at their routed size, the synthesized area grown by
1.1924. That is the growth of trial P29's routed top (1.1995) less the 246
hold cells that the SRAM pin registers' delay took out at the clock stage in
trial P31. The tiles fill their columns, which take no top cells, so a column
counts in full. Keep-outs are clipped at the core edge and counted once where
they meet, so the sizing repeats from the placed keep-outs until it settles.
The height is the larger of the aspect's and the tile column's, in whole
rows, and the width the larger of the area's and the 4:1 strip's at that
height, in whole sites.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Tile abstract
     - 1053.60 x 510.30 um, 135 rows
   * - Tile columns with the row cut on their spine edge, SRAMs and keep-outs,
       counted once
     - 3,103,536 um2
   * - Top cells, 499,002 um2 synthesized with scan and without synthesis
       buffers, grown by 1.1924
     - 595,010 um2
   * - Room for them at 52%
     - 1,144,249 um2
   * - Margins, whole sites and rows
     - 10.08 um and 11.34 um
   * - Core height: the tile column, two tiles and a 15.12 um channel, above
       the aspect's 1,022 um
     - 1035.72 um (274 rows)
   * - Core width: the 4:1 strip at a die height of 1058.40 um, above the
       area's 4,101 um
     - 4213.44 um
   * - Core width with the east tiles' supply clear of the straps
     - 4215.36 um
   * - Die
     - 4235.52 x 1058.40 um (4.002 to 1), 4,482,874 um2
   * - Free rows and the expected utilization
     - 1,262,396 um2, 47.1%

The east tiles stand mirrored at the core's east end. At 4213.44 um the west
end of their Metal5 supply stripes lay 1.44 um from the centre of a 4 um
TopMetal1 strap, and the power grid placed no via there on 26 stripes
(PDN-0110), so the core grows by four sites until both ends of the supply lie
at least 0.5 um clear of every strap. The die aspect stays within the goal of
3.98 to 4.02, and the die lies within the outline goal of 4,600,000 um2.
Release 1.2's release run, P42, built this outline, and its sign-off
measured a die aspect of 4.0018 and 47.1% of routed utilization.

The strip holds 118,147 um2 more free rows than the top's cells need at 52%,
so the top's utilization comes out below its target. This is a miss of the
specification's 52% figure, kept because the strip and the tile column are
fixed by the die plan and the tile. The tile
channel is held to at least four rows (15.12 um), since with the two rows that
the column left (7.56 um) the power-grid check found every ``VDD`` rail of the
top unconnected in trial P28D, and it stays under the limit of 30 um. The
channel is blocked to the top's cells, since it can be reached only from the
spine's end. The SRAM stack (two bank pairs with their channels, the gap
between the pairs, the least feeder band and the feeder row) needs 870.78 um
and fits below the column's height.


Macros
======

Coordinates are the lower-left corners of the placed macros in the die, in
um. The floorplan script derives them from the tile's abstract and the
synthesized area, so every run of this netlist gives the same figures.
Every macro is fixed on the site grid. The Metal1 rails stop 2.40 um (the
block halo in whole sites) short of an SRAM's west and east edges, and a
TopMetal1 strap that lies over a rail's end with less than a via's width of
rail beneath it gets no via there (PDN-0110). Each SRAM is therefore moved by
whole sites, the least distance away from its neighbour or its tile, until
both its rail ends lie at least 0.5 um clear of every strap. Only the east
bank column moved, 1.44 um west.

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
   * - ``u_tile0``
     - 10.08
     - 536.76
     - R0
   * - ``u_tile1``
     - 10.08
     - 11.34
     - R0
   * - ``u_tile2``
     - 3171.84
     - 11.34
     - MY
   * - ``u_tile3``
     - 3171.84
     - 536.76
     - MY
   * - ``u_feeder.u_theta``
     - 1393.92
     - 926.10
     - R0
   * - ``u_feeder.u_gain0``
     - 1830.72
     - 926.10
     - R0
   * - ``u_feeder.u_gain1``
     - 2168.16
     - 926.10
     - R0
   * - ``u_feeder.u_phi``
     - 2424.96
     - 926.10
     - R0
   * - ``u_lists.u_list0_0``, ``u_lists.u_list3_0``
     - 1099.68, 2537.76
     - 362.88
     - MX
   * - ``u_lists.u_list0_1``, ``u_lists.u_list3_1``
     - 1099.68, 2537.76
     - 574.56
     - R0
   * - ``u_lists.u_list1_0``, ``u_lists.u_list2_0``
     - 1099.68, 2537.76
     - 11.34
     - MX
   * - ``u_lists.u_list1_1``, ``u_lists.u_list2_1``
     - 1099.68, 2537.76
     - 223.02
     - R0

The SRAM instances are the ``u_macro`` cells inside the named wrappers.


Keep-outs and channels
======================

Each SRAM has a hard placement blockage around it, and rows are cut 2 um
around every macro. The widths follow from what each edge must protect.

.. list-table::
   :header-rows: 1

   * - Edge
     - Keep-out (um)
     - Reason
   * - Pin edge
     - 20
     - About 270 Metal2 pins at a mean pitch of 2.2 um leave the edge upright
       and turn on Metal3 to their pin registers, which stand just beyond it.
       Run P14 routed 313 to 401 Metal2 wires across each bank channel with
       this keep-out and no routing violation.
   * - Other edges
     - 10
     - The SRAM's supplies are joined inside its outline, from Metal5
       stripes over its Metal4 pins, so the strap connection needs no room
       outside it. The keep-out keeps cells off the macro's edge obstruction
       and leaves about 23 tracks a layer for wires that turn round a corner.

The channels between SRAM rows and beside the tiles are sized from the wires
that cross them on run P14's routed database, counted by
``scripts/channel_crossings.py`` at each channel's middle line. Each figure is
the most found in the four copies of a channel, against its tracks on that
layer.

.. list-table::
   :header-rows: 1

   * - Channel
     - Run P14
     - Wires along it on P14
     - Now (um)
     - Made of
   * - Bank channel, pin edge to pin edge
     - 92.90 um
     - Metal3 113 and Metal5 104 of 221
     - 92.90
     - two 20 um keep-outs and 50 um of cells, up to whole rows
   * - Between the north and south bank pairs
     - 81.56 um
     - Metal3 18 and Metal5 3 of 194
     - 21.08
     - two 10 um keep-outs, up to whole rows
   * - Tile to bank column
     - 40.32 um, no cells
     - Metal2 37 and Metal4 48 of 84
     - 73.44 west, 73.58 east
     - a 10 um keep-out and rows that take cells at 30% at most, wide
       enough to hold a ``TopMetal1`` strap of each supply
   * - Feeder band, bank 1 to the feeder row
     - 172.28 um
     - Metal3 165 and Metal5 82 of 410
     - 240.32
     - a 10 um and a 20 um keep-out and 206 um of cells
   * - Feeder row, theta to gain0 and gain1 to phi
     - 40 um
     - none
     - 20
     - two 10 um keep-outs
   * - Feeder row, gain0 to gain1
     - 100 um
     - Metal2 36 and Metal4 66 of 208
     - 95.36
     - the north pins and their wires, with cells between the keep-outs
   * - Tile channel
     - 22.68 um
     - none
     - 22.68
     - what is left of the column, blocked

The channel from a tile to its bank column carries the load path from the
banks' output registers to the tile pins and the window and flag nets of the
centre column. Its rows take cells, so the bank column is moved outward from
the least channel of 36 um until a strap of each supply crosses the rows
between the tile and the bank (``powered_bank_x`` in the floorplan script). It is a partial blockage, so the placer may put load-path
buffers into it but cannot fill it. Partial blockages count as free rows in
the utilization. The gap between the two bank pairs carries only a few wires,
since horizontal nets can cross the SRAMs on Metal5 between the supply
stripes, so it shrank from two 40 um halos to two 10 um keep-outs and the
feeder band gained the height.


Pins
====

All signal pins are on Metal4, 1.44 um (three tracks) apart, centred on the
middle of their edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, from west to east
     - x (um)
   * - north
     - ``scan_in[0]`` to ``scan_in[11]``, ``test_mode``, ``scan_en``,
       ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data[0]`` to
       ``in_data[39]``
     - 2090.40 to 2172.48
   * - south
     - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[47]``,
       ``scan_out[0]`` to ``scan_out[11]``
     - 2087.52 to 2175.36

The north pins lie over the 95.36 um gap between the two gain tables, so their
wires reach the feeder band without crossing an SRAM.


Power grid
==========

The supply nets are ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!``
join ``VDD`` and their ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch of each net (um)
     - Joined to
   * - Metal1
     - rails along every row
     - 0.44
     - 3.78
     - TopMetal1 by via stacks of ten cuts a level
   * - Metal5
     - stripes over each SRAM
     - 1.8
     - 12.6
     - the SRAM's Metal4 supply pins, and TopMetal1
   * - TopMetal1
     - straps across the whole core, the block's supply pins
     - 4.0
     - 78.72, ``VSS`` midway between ``VDD``
     - the tiles' Metal5 supply pins, and the Metal5 stripes
   * - TopMetal2
     - none, it is the chip's
     -
     -
     -

The straps are fed where the chip's TopMetal2 straps cross them, and the
top's share of the static drop is 2% of 1.20 V, 24 mV. Each tile draws
85.7 mW in its own placed run and the top's cells and SRAMs about 55 mW, so
the block draws about 400 mW. The tile columns carry the densest current,
0.13 A/mm2. The drop has three parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
     - Drop (mV)
   * - A TopMetal1 strap, fed only at TopMetal2 straps next to the north and
       south edges (D = 1058 um)
     - J P (0.021 / 4.0) D^2 / 8, with P = 78.72 um
     - 7.6
   * - Into a tile, 180 crossings of four TopVia1 cuts (1 ohm each crossing)
     - 0.40 mA a crossing
     - 0.4
   * - Rails and stacks in the spine, 9 ohm a stack
     - about 20 uA a stack
     - 0.2

With TopMetal2 straps at most 300 um apart, the strap term falls to about
0.6 mV. PDNSim, with the straps fed along their whole length and each tile at
its placed power, gives 9.6 mV (0.80%) on ``VDD`` at the node where it lumps a
tile's current, 2.1 mV at the worst standard cell and 3.9 mV (0.33%) on
``VSS``. Its figure and the strap term together stay under 18 mV (1.5%). The
worst current density is 2.7 mA/um in a TopMetal1 strap fed from one end,
against 15 mA/um, and 0.1 mA a TopVia1 cut into a tile, against 1.4 mA.


Placement
=========

Global placement is timing-driven, with the macros fixed and the keep-outs,
the tile channels and the partial blockages in place. Its target density is
0.60. In trial placements of this floorplan against the tile's
placement-stage views, the collector's logic packed tighter at 0.70 and its
worst path read -1.33 ns, against -0.02 ns at 0.62 and +0.03 ns at 0.60.

Every SRAM pin that is tied (BIST inputs, byte masks, delay select) had a
tie cell of its own, about 130 under each bank's pin edge. The floorplan step
now ties neighbouring pins of one polarity through a shared tie cell by
eights, the fanout limit, which leaves 208 of the 1,544. With the same RTL
the placed top's worst setup slack rose from -1.33 ns to +0.25 ns.

The collector's 192 slot flag registers (three slots of the four sectors'
16 flags) are fixed by the floorplan in the centre column, between the
collector's select registers and ``out_data``. Their array is 280.80 um wide
and 117.18 um tall, with its lower-left corner at (1978.56, 238.14) um. Each
flag's three slot registers stand side by side, one column of groups for each
sector, with a free row between rows of groups for the multiplexer. The
output multiplexer that reads them is then local, and only the flag inputs
from the tiles cross the spine, with a whole cycle to do it. Left to the
placer, the registers sat at the tiles' flag pins in the spine's four corners,
and the multiplexer's nets ran round the SRAM rows (run P8).

Routing
=======

The SRAM columns cannot be crossed upright below Metal5, since the macros
block Metal1 to Metal4 and Metal5 runs across. A net between a bank channel
and the feeder band must therefore leave the column through the channel's
mouth. Global routing of the clocked top leaves 1,620 overflows after three
rounds and 332 after 100, with the adjustments 0.3, 0.25, 0.1 and 0.1 on
Metal2 to Metal5 (6,126 after three rounds at the tile's 0.65 on Metal2).
Most of the rest lie over the east column's SRAMs, on nets from feeder
logic that the placer put into the bank channels (run P4).

The bank channels were then narrowed from 80 um of cells to 50 um, and the
feeder band gained the 60 um (run P5). The outline and the utilization stay
as they were. After the clock tree, three rounds of global routing leave
1,056 overflows instead of 1,620, and nine rounds leave none. Metal2 to
Metal5 are then 32%, 34%, 11% and 15% used.
