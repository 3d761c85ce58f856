======================
pair_tile to placement
======================

The first placement of the tile (T1) met the slow corner with 0.37 ns to
spare, but the log showed that global placement ran without its timing
driver. ``global_placement -skip_io`` turns timing-driven placement off in
this OpenROAD build without a warning. With the option removed, WNS rose to
+0.73 ns. A delay-oriented ABC script then replaced the first one, which had
cost 0.5 ns on the lane's mass product.

The core was first sized at exactly 50% of the synthesized area with scan
flops, and the placed tile read 52.5% with its 1,553 repair buffers, before
any clock tree. The tile is now sized with an allowance of 12% for repair,
the tree and hold cells, which gives a core of 1138.56 x 449.82 um and a
placed utilization of 46.9% (T2).

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Placed utilization
     - WNS (ns)
     - Register-file read slack (ns)
   * - T1
     - 1081.92 x 423.36
     - 52.5%
     - +0.371
     - +2.446
   * - T2
     - 1138.56 x 449.82
     - 46.9%
     - +0.699
     - +2.406

The worst path in both is the lane's mass product (``energy12`` to
``mass``). The register-file read is driven through a chain of buffers that
``repair_design`` built for the address fanout; it meets timing, but the
address copies could be placed better.


Reshaped tile and its density
=============================

The tile was reshaped to fill its column at the top. The trials below used
the first growth allowance of 1.16 (core 1087.68 x 487.62 um); the committed
allowance of 1.1621, P14's routed growth, gives 1089.60 x 487.62 um.
Routed at the old target density of 0.62, its west fifth is nearly empty,
as it was in P14. The pins all lie on the east edge, and at 50% utilization a
local density of 0.62 needs only about four fifths of the core's width, so
the placer packs the cells against the pin edge. The register file's
read-address fanout, driven through the buffer chain that ``repair_design``
builds, pulls the operand registers of the lanes towards the scheduler in the
same direction. Two trials took the reshaped tile to its final stage from
the same netlist and floorplan, at 0.62 (T15A) and at 0.52 (T15B), both at
four threads in scratch checkouts of the working tree before commit aba0c91.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Cell area by fifth of the core, west to east
     - Setup slow / hold fast (ns)
     - Register-file read slack (ns)
     - Routed cells (um2)
     - Route stage (s)
   * - P14 (old outline)
     - 0.62
     - 5, 20, 23, 25, 27%
     - +0.381 / +0.059
     - +2.176
     - 265,646
     -
   * - T15A
     - 0.62
     - 2, 22, 23, 26, 27%
     - +0.666 / +0.043
     - +3.079
     - 264,888
     - 1,252
   * - T15B
     - 0.52
     - 15, 20, 21, 22, 23%
     - +0.490 / +0.047
     - +2.702
     - 266,069
     - 928

Spreading the cells into the west fifth costs 0.18 ns of setup, 0.38 ns of
register-file read slack and 1,181 um2 of cells, and saves five minutes of
detailed routing. The packed form is kept (0.62), because timing is the
binding figure of the tile and the routing time is not. Both routed tiles
stand at 50% utilization (T15B 50.2% by ``check_floorplan``). Slack figures
are the flow's own final reports.
