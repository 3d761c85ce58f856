=================================
pi0_veto at 52% of its free rows
=================================

Run P14 signed off with 601,221 um2 of routed top cells in an outline whose
free rows, counted as the specification now defines them, held about
792,000 um2: 76%, where the target is 52%. The old count took the synthesized
area over a core that still held the blocked strips above and below each
tile, and the floorplan check took the keep-outs as 20 um where the
floorplan blocked 40 um. The tile was reshaped to 135 rows so that two tiles
fill a column, the strips went, and the top was sized again for P14's routed
growth (1.2018) at 52%.

Channels
========

``scripts/channel_crossings.py`` counted the routed wires of P14's
``7_eco.def`` along and across every channel between two facing macros.
The most crowded copy of each channel:

.. code-block:: text

   channel                              gap_um  along: layer wires/tracks
   rows     u_list0_0 | u_list0_1        92.90  along: Metal3 95/221 Metal5 89/221
   rows     u_list3_0 | u_list3_1        92.90  along: Metal3 113/221 Metal5 104/221
   rows     u_list2_1 | u_list3_0        81.56  along: Metal3 18/194
   rows     u_list1_1 | u_list0_0        81.56  along: Metal3 10/194 Metal5 3/194
   columns  u_list3_0 | u_tile2          40.00  along: Metal2 34/83 Metal4 48/83
   rows     u_list0_1 | u_theta         172.28  along: Metal3 165/410 Metal5 82/410
   columns  u_gain0 | u_gain1           100.16  along: Metal2 36/208 Metal4 66/208
   columns  u_theta | u_gain0            40.32  along: none

The gap between the bank pairs carried at most 21 wires on 194 tracks a
layer, since horizontal nets cross the SRAMs on Metal5 between the supply
stripes. It shrank to two 10 um keep-outs (21.08 um). The channel from a tile
to its bank column carried up to 48 wires on Metal4 of 84 tracks and stays
36 um wide, a third of it hard keep-out and the rest open to cells at 30%.
The floorplan document gives the full table.

Placement density
=================

Three placements of the new floorplan, against the tile's placement-stage
views, compared the target density (scratch checkouts of 7e1be17's working
tree; 0.70 and 0.62 at four threads, 0.60 at six):

.. list-table::
   :header-rows: 1

   * - Density
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - 0.70
     - -1.325
     - -74.4
   * - 0.62
     - -0.015
     - -0.111
   * - 0.60
     - +0.027
     - 0

At 0.70 the collector's logic packs tighter and its wires to the queue
entries grow (``u_collector.arrived[45]`` to ``g_queue[*].entry[34]``). The
flow keeps 0.60.

Trial F1
========

F1 took the new top through routing and its final stages in the project's
own folder, from the working tree of commit 7e1be17, against the views of the
trial tile T15B (a core of 1087.68 um, 1.92 um narrower than the committed
tile, so its outline is 3.84 um narrower than the committed one).

.. list-table::
   :header-rows: 1

   * - Stage
     - F1
     - P14
   * - Placement, WNS / TNS (ns)
     - -0.100 / -0.100
     - +0.214 / 0
   * - Clock tree, setup / hold (ns)
     - +0.057 / +0.050
     - +0.065 / +0.050
   * - Register leaves, median at slow (ns)
     - 3.141
     - 2.753
   * - SRAM clock pins at slow (ns)
     - 2.473 to 2.639
     - 2.000 to 2.292
   * - Global route overflow, extra rounds
     - 0, 9
     - 0, 4
   * - Metal2 to Metal5 use
     - 31.3, 35.8, 9.5, 12.9%
     - 31.3, 35.1, 11.2, 14.6%
   * - Setup at global route, before / after repair (ns)
     - -1.842 / -0.065
     - -0.660 / -0.073
   * - Pins over their slew limit after the route stage
     - 62
     - 23
   * - Route stage, violations and time
     - 0 after 3 antenna rounds, 2,639 s
     - 0, 2,626 s
   * - Cells after the route stage (um2)
     - 593,500
     - 591,848
   * - Final stage, setup / hold (ns)
     - -0.702 / -0.013 (fast)
     - -0.114 / +0.056
   * - Routed ECO, setup / hold (ns)
     - +0.085 / -0.012 (fast)
     - +0.105 / +0.056
   * - Routed cells (um2), utilization
     - 607,483, 52.6%
     - 601,221

The final stage's worst path ran from ``u_collector.arrived[96]`` to
``u_collector.g_queue[11].entry[37]``: a ``sg13g2_buf_1`` driving 0.212 pF
(1.04 ns), a ``sg13g2_nand2_1`` driving 0.133 pF (1.05 ns), and the capture
register behind its queue entry's clock gate 0.45 ns ahead of the launch. The
routed ECO sized both drivers up and closed setup at +0.085 ns. It does not
repair hold, and hold at fast ended at -0.012 ns on three of the tiles'
``flag_bits[7]`` outputs into the collector's slot registers:

.. code-block:: text

   Startpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_collector.g_slot[0].flags[55]$_DFF_P_
      0.461    0.461   clock network delay (propagated)
      0.759    1.219 v u_tile3/flag_bits[7] (pair_tile)
      1.393    1.393   clock network delay (propagated)
             -0.012   slack (VIOLATED)

The final stage's hold repair had these endpoints at +0.07 ns on
global-route parasitics and stopped with RSZ-0064, which the log check did
not yet allow, so a ``make`` run would have stopped there. The tile's fast
view now comes from its minimum-RC extraction, which makes its outputs
earlier than the nominal view did. At fast, 3 endpoints lay under 0 ns of
hold, 29 under 0.05 ns, 198 under 0.10 ns and 1,396 under 0.15 ns. The top's
hold margin became 0.10 ns (about 200 more endpoints to pad), RSZ-0064 joined
RSZ-0062 as a warning that the log check passes, since the stage's report
gives the slack and sign-off judges it, and the floorplan check's
scan-enable trace now passes the delay cells that hold repair put on
``scan_en`` (``u_feeder.stage_raw[0]`` and two more in F1). F1 routed the new
outline at 52.6% of its free rows, within the target's point.


Runs P18 and P18C
=================

P18 is ``make signoff`` from a fresh clone of 106dc81, the committed tile
(core 1089.60 um) and the hold margin of 0.10 ns. The tile signed off (28
checks, record compared). The top's final stage read -1.118 ns at slow:

.. code-block:: text

   Startpoint: u_collector.arrived[96]$_DFF_P_
   Endpoint: u_collector.g_queue[9].entry[36]$_DFF_P_
     4    0.293    0.093    0.072    3.904 v _25529_/Y (sg13g2_inv_16)
     1    0.287    4.220    3.451    7.356 ^ _25705_/Y (sg13g2_o21ai_1)
     1    0.122    1.322    2.080    9.436 v _25709_/Y (sg13g2_nand2_2)
                                    -1.118   slack (VIOLATED)

``sg13g2_o21ai_1`` has no larger drive and ``sg13g2_nand2_2`` is the largest
NAND2, so the routed ECO's sizing could not reach them and the stage ended
at -1.001 ns. The routed ECO now puts a buffer at the pin of a driver at its
largest drive whose output slew on a path under the target is over 1 ns.
On P18's final database it buffered four such drivers, and its load pass
buffered two drivers over their load limit, the first time that branch ran
on a routed database:

.. code-block:: text

   eco_sizing: _25797_/Y (sg13g2_o21ai_1) at 3.824 ns of slew buffered as routed_eco_setup_1
   eco_sizing: _25705_/Y (sg13g2_o21ai_1) at 4.220 ns of slew buffered as routed_eco_setup_3
   routed_eco: after sizing on the extraction, setup -0.086 ns, hold 0.066 ns
   routed_eco: 45 nets on changed or moved cells, 39 routed nets cleared
   routed_eco: 0 routing violations after 0 antenna rounds

P18C is ``make signoff`` again in P18's build at 8257a3b, which rebuilt
only the routed ECO and what follows it. The routed ECO ended at +0.069 ns
setup and +0.067 ns hold (fast) in the flow, and sign-off read +0.217 ns and
+0.093 ns. The top's cells grew to 618,416 um2, 53.5% of the free rows,
against F1's 607,483 um2: the hold margin of 0.10 ns left 1,727 hold cells
(F1: 1,152), 799 of them on SRAM inputs (13,047 um2). The utilization is
pending, and the next outline takes P18's growth of 1.236.

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - P18C
   * - Die (um), area (um2)
     - 4233.60 x 1058.40, 4,480,819
     - 4238.40 x 1062.18, 4,501,944
   * - Routed top cells (um2)
     - 601,221
     - 618,416
   * - Utilization of the free rows
     - about 76%
     - 53.5%
   * - Setup / hold, sign-off (ns)
     - +0.179 / +0.065
     - +0.217 / +0.093
   * - Power at typical (mW)
     - 115.8
     - 116.2
   * - Hold cells, on SRAM inputs
     - 1,336, 612
     - 1,727, 799

Outline for P18's growth
========================

The outline was sized again with P18's growth over synthesis: 1.0272
placed and 1.2362 routed (513,876 um2 and 618,416 um2 from 500,266 um2). The
core grew to 4242.72 x 1043.28 um (die 4262.88 x 1065.96 um, 4,544,060 um2,
within the goal of 4,600,000 um2), one row taller, so the tile channel is
22.68 um. On the first try the grid stage stopped on 80 PDN-0110 warnings:
two TopMetal1 straps lay over the Metal1 rail ends beside ``u_feeder.u_theta``
and the east bank column with less than a via's width of rail beneath them.
The floorplan now moves each SRAM by whole sites, the least distance away
from its neighbour or tile, until both its rail ends lie at least 0.5 um
clear of every strap: ``u_theta`` and ``u_gain0`` 4.80 um east, the east
banks 1.44 um west (40fd5a4).

Run P19 took the top from its floorplan through the routed ECO in a copy of
P18's build, whose tile and top synthesis have the same keys. Its routed ECO
closed setup, but sign-off (P19R) failed it on slew and load: eight pins of
four ``sg13g2_o21ai_1`` nets at 3.0 to 3.1 ns against 2.507 ns, a hold
buffer's SRAM data pin at 0.79 ns against 0.595 ns, and one list register's
output at 311 fF against 300 fF after the ECO's route had moved its wire from
292 fF. The flow's own extraction showed the same pins. The routed ECO had
repaired loads only, with no margin, and slews not at all. It now treats a
driver whose net is over 90% of a slew or load limit as over it (86e5a45),
and run P21 rebuilt the routed ECO on P19's final database with that step: 11
drivers sized up and 10 buffered, setup +0.081 ns and hold +0.037 ns (fast) in
the flow.

P19's route stage read -2.849 ns after repair on global routes, against P18's
-0.430 ns. Its worst paths ran from ``u_collector.arrived[96]`` through a
``sg13g2_o21ai_1`` at (1262, 514) that drove 0.259 pF to a
``sg13g2_a22oi_1`` at (1261, 196), in the bank channels of sectors 0 and 1:
the wire runs round the bank pair between them. 1,248 of the 2,155 gates
whose loads lie only in the fan-in of the collector's queue stand inside the
bank columns (P18: 1,216 of 2,144). Neither cell has a larger drive, and
timing repair neither sized nor buffered them. Trial P20 gave such drivers a
buffer at their pin on the route stage's global routes ahead of timing repair
(28 drivers) and read -0.254 ns after repair; it was stopped there, since
P19's final stage (-0.389 ns) and routed ECO recovered setup, and the change
is not in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - P18C
     - P19 / P21
   * - Die (um), area (um2)
     - 4238.40 x 1062.18, 4,501,944
     - 4262.88 x 1065.96, 4,544,060
   * - Placement, WNS (ns)
     - -0.255
     - +0.028
   * - Global route overflow, extra rounds
     - 0
     - 0, 9
   * - Route stage after repair on global routes (ns)
     - -0.430
     - -2.849
   * - Final stage, setup / hold (ns)
     - -1.118 / +0.066
     - -0.389 / +0.035
   * - Routed ECO, setup / hold (ns)
     - +0.069 / +0.067
     - +0.081 / +0.037
   * - Routed top cells (um2), utilization
     - 618,416, 53.5%
     - 613,224, 51.6%
   * - Hold cells, on SRAM inputs
     - 1,727, 799 (13,047 um2)
     - 1,580, 606 (9,896 um2)
   * - SRAM clock pins ahead of the top's median at slow (ns)
     - 0.546 to 0.729
     - 0.569 to 0.711
