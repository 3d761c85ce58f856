==============================
pi0_veto integration reference
==============================

``pi0_veto`` is delivered to the chip as one hardened block of LEF class
BLOCK. Its input stream enters on the north edge and its output stream leaves
on the south edge, both on Metal4, and its supply pins are TopMetal1 straps
across the whole block. Inside, it holds four instances of the hardened
partition ``pair_tile`` and twelve SRAMs of the kit. TopMetal2 is left to the
chip.

Figures of both levels come from the build of run P42 (commit 605356d,
``make signoff`` from a clean checkout, the release run of 1.2) and both
levels' sign-off in it. The outline built by run P42 is 4235.52 x 1058.40 um,
an aspect ratio of 4.002:1. The figures of earlier releases are kept in the
run records. Other sizes and positions stand only in the generated tables.
Those tables are written into
this document by ``scripts/integration_tables.py`` (``make
integration-tables HANDOFF_RUN=...``) from the hand-off views and reports of
the run that the comment above each table names, and they are not edited by
hand.


Views
=====

``make LEVEL=pi0_veto handoff`` writes the views into
``build/pi0_veto/handoff/`` from the level's last database, the routed ECO
(``7_eco``). ``make LEVEL=pair_tile handoff`` writes the tile's views in the
same way from its ``7_final`` database. The folder is emptied first.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pi0_veto.gds``
     - layout, with the layouts of the tiles and the SRAMs merged in
   * - ``pi0_veto.lef``
     - abstract with the outline, the signal pins, the TopMetal1 supply pins
       and the obstructions
   * - ``pi0_veto_slow_1p08V_125C.lib``, ``pi0_veto_typ_1p20V_25C.lib``,
       ``pi0_veto_fast_1p32V_m40C.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``pi0_veto.v``
     - netlist, without supply pins and fill cells
   * - ``pi0_veto.pg.v``
     - netlist with ``VDD`` and ``VSS`` on every cell, as LVS compares it
   * - ``pi0_veto.slow.spef``, ``pi0_veto.typ.spef``, ``pi0_veto.fast.spef``
     - parasitics at max, nominal and min RC
   * - ``pi0_veto.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift``, one file for each corner
   * - ``manifest.tsv``, ``SHA256SUMS``
     - every view with its view kind, corner, mode, size and SHA-256

The Liberty views are the abstract stage's. It runs ``write_timing_model``
in one session a corner, with the test controls free of case analysis and
without derates, so that the chip applies its own. Each corner's view is
written from that corner's extraction: the slow view from maximum RC, the
fast view from minimum RC and typical from nominal, at both levels.

The SPEF files are the routed ECO's extraction. The writer puts the date of
the run into the header and has no option to leave it out, so the hand-off
copies carry an empty ``*DATE``. Two runs that give the same database then
give the same sums.

The committed constraints count their port budgets from the clock arrival at
a register that the sign-off tool's SDC procedures choose when the SDC is
read. The chip does not have those procedures, so ``scripts/handoff_sdc.tcl`` writes
each mode's constraints again with that arrival as a number, which holds for
one corner only. ``make handoff`` then reads every written SDC with the
hand-off SPEF alone and requires the setup and hold slack at every port to
equal that of the committed SDC within 0.5 ps. This passed for all 152 ports
of the tile and all 119 ports of the top (P42), in both
modes at all three corners. The LEF is held to the netlist's ports, its
supply pins to TopMetal1 alone, and TopVia2 and TopMetal2 must be empty.


Outline and orientation
=======================

The origin is the lower left corner of the outline. The LEF states no
symmetry. The block was built and checked in R0, with the input stream on the
north edge.

.. begin generated outline
.. written by scripts/integration_tables.py from the hand-off LEFs of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Block
     - LEF class
     - Size (um)
     - Origin
     - Symmetry
   * - ``pi0_veto``
     - BLOCK
     - 4235.52 x 1058.40
     - 0, 0
     - none
   * - ``pair_tile``
     - BLOCK
     - 1053.60 x 510.30
     - 0, 0
     - none

.. end generated outline

The tiles and the SRAMs stand inside the block as given below, each at the
lower left corner of its placed outline.

.. begin generated instances
.. written by scripts/integration_tables.py from the top's 7_eco.def of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Placed at (um)
     - Orientation
     - Size (um)
   * - ``u_feeder.u_gain0.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1830.72, 926.10
     - R0
     - 236.80 x 118.78
   * - ``u_feeder.u_gain1.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2168.16, 926.10
     - R0
     - 236.80 x 118.78
   * - ``u_feeder.u_phi.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2424.96, 926.10
     - R0
     - 416.64 x 118.78
   * - ``u_feeder.u_theta.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1393.92, 926.10
     - R0
     - 416.64 x 118.78
   * - ``u_lists.u_list0_0.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1099.68, 362.88
     - MX
     - 596.48 x 118.78
   * - ``u_lists.u_list0_1.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1099.68, 574.56
     - R0
     - 596.48 x 118.78
   * - ``u_lists.u_list1_0.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1099.68, 11.34
     - MX
     - 596.48 x 118.78
   * - ``u_lists.u_list1_1.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1099.68, 223.02
     - R0
     - 596.48 x 118.78
   * - ``u_lists.u_list2_0.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2537.76, 11.34
     - MX
     - 596.48 x 118.78
   * - ``u_lists.u_list2_1.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2537.76, 223.02
     - R0
     - 596.48 x 118.78
   * - ``u_lists.u_list3_0.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2537.76, 362.88
     - MX
     - 596.48 x 118.78
   * - ``u_lists.u_list3_1.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2537.76, 574.56
     - R0
     - 596.48 x 118.78
   * - ``u_tile0``
     - ``pair_tile``
     - 10.08, 536.76
     - R0
     - 1053.60 x 510.30
   * - ``u_tile1``
     - ``pair_tile``
     - 10.08, 11.34
     - R0
     - 1053.60 x 510.30
   * - ``u_tile2``
     - ``pair_tile``
     - 3171.84, 11.34
     - MY
     - 1053.60 x 510.30
   * - ``u_tile3``
     - ``pair_tile``
     - 3171.84, 536.76
     - MY
     - 1053.60 x 510.30

.. end generated instances


Pins
====

Signal pins lie on the block's edges, on the layers given below. Positions
are the centres of the pin shapes in the block's coordinates.

.. begin generated pins
.. written by scripts/integration_tables.py from the top's hand-off LEF of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - Centre along the edge (um)
     - Pitch (um)
     - Centre across (um)
     - Shape (um)
   * - north
     - ``scan_in[0]`` to ``scan_in[11]``
     - input
     - Metal4
     - 2076.96 to 2092.80
     - 1.44
     - 1057.90
     - 0.20 x 1.00
   * - north
     - ``test_mode``
     - input
     - Metal4
     - 2094.24
     - 
     - 1057.90
     - 0.20 x 1.00
   * - north
     - ``scan_en``
     - input
     - Metal4
     - 2095.68
     - 
     - 1057.90
     - 0.20 x 1.00
   * - north
     - ``clk``
     - input
     - Metal4
     - 2097.12
     - 
     - 1057.90
     - 0.20 x 1.00
   * - north
     - ``rst_n``
     - input
     - Metal4
     - 2098.56
     - 
     - 1057.90
     - 0.20 x 1.00
   * - north
     - ``in_valid``
     - input
     - Metal4
     - 2100.00
     - 
     - 1057.90
     - 0.20 x 1.00
   * - north
     - ``in_ready``
     - output
     - Metal4
     - 2101.44
     - 
     - 1057.90
     - 0.20 x 1.00
   * - north
     - ``in_data[0]`` to ``in_data[39]``
     - input
     - Metal4
     - 2102.88 to 2159.04
     - 1.44
     - 1057.90
     - 0.20 x 1.00
   * - south
     - ``out_valid``
     - output
     - Metal4
     - 2074.08
     - 
     - 0.50
     - 0.20 x 1.00
   * - south
     - ``out_ready``
     - input
     - Metal4
     - 2075.52
     - 
     - 0.50
     - 0.20 x 1.00
   * - south
     - ``out_data[0]`` to ``out_data[47]``
     - output
     - Metal4
     - 2076.96 to 2144.64
     - 1.44
     - 0.50
     - 0.20 x 1.00
   * - south
     - ``scan_out[0]`` to ``scan_out[11]``
     - output
     - Metal4
     - 2146.08 to 2161.92
     - 1.44
     - 0.50
     - 0.20 x 1.00

The east and west edges hold no signal pin.

.. end generated pins


Supply
======

``VDD`` and ``VSS`` leave the block as upright TopMetal1 straps, which are its
supply pins. Inside, the straps reach the Metal1 rails, the Metal5 supply pins
of the tiles and the Metal5 straps over the SRAMs. The short pieces in the
table feed the Metal1 rails beside the SRAMs through via stacks.

.. begin generated supplies
.. written by scripts/integration_tables.py from the top's hand-off LEF of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Count
     - Width (um)
     - Centre x (um)
     - Pitch (um)
     - y (um)
     - Note
   * - ``VDD``
     - TopMetal1
     - upright, full height
     - 53
     - 4.00
     - 69.12 to 4162.56
     - 78.72
     - 11.12 to 1047.28
     - every place of the pitch filled
   * - ``VDD``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 1818.76
     - 
     - 918.32 to 1047.28
     - 
   * - ``VDD``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 2412.44
     - 
     - 918.32 to 1047.28
     - 
   * - ``VSS``
     - TopMetal1
     - upright, full height
     - 54
     - 4.00
     - 29.76 to 4201.92
     - 78.72
     - 10.71 to 1047.69
     - every place of the pitch filled
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 1080.76
     - 
     - 10.71 to 132.93
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 1080.76
     - 
     - 214.83 to 344.61
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 1080.76
     - 
     - 358.47 to 488.25
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 1080.76
     - 
     - 570.15 to 699.93
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 1825.32
     - 
     - 917.91 to 1047.69
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 2419.00
     - 
     - 917.91 to 1047.69
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 3157.00
     - 
     - 10.71 to 132.93
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 3157.00
     - 
     - 214.83 to 344.61
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 3157.00
     - 
     - 358.47 to 488.25
     - 
   * - ``VSS``
     - TopMetal1
     - upright, short
     - 1
     - 4.00
     - 3157.00
     - 
     - 570.15 to 699.93
     - 

.. end generated supplies

The chip's grid meets the block with horizontal TopMetal2 straps that cross
these pins, joined to them by TopVia2 at each crossing. In OpenROAD this is a
macro grid for ``pi0_veto`` with ``add_pdn_connect`` between TopMetal1 and
TopMetal2 and no stripes of its own. Every full-height strap must be crossed
at least once. The short pieces should be crossed too, because the drop below
assumed every pin shape fed. In run P42, sign-off fed the grid at the
TopMetal1 pin shapes with ideal supplies and found a static drop of 0.097% on
``VDD`` and 0.093% on ``VSS`` at 69.40 mW, against the specification's 2.0%.
The chip's grid adds its own drop to these figures.


Keep-outs
=========

The obstructions cover Metal1 to TopMetal1 over the outline, except two
columns at the east and west edges that are free on every layer.

.. begin generated obstructions
.. written by scripts/integration_tables.py from the top's hand-off LEF of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Layer
     - Lower left (um)
     - Upper right (um)
   * - Metal1
     - 10.08, 0.00
     - 4225.44, 1058.40
   * - Metal2
     - 10.08, 0.00
     - 4225.44, 1058.40
   * - Metal3
     - 10.08, 0.00
     - 4225.44, 1058.40
   * - Metal4
     - 10.08, 0.00
     - 4225.44, 1058.40
   * - Metal5
     - 10.08, 0.00
     - 4225.44, 1058.40
   * - TopMetal1
     - 10.08, 0.00
     - 4225.44, 1058.40

TopMetal2 carries no obstruction and no pin.

.. end generated obstructions

The Metal4 obstruction also covers the pin shapes, so a router must reach
each pin from outside the edge along Metal4.


Antenna figures
===============

Both LEFs give every signal pin the antenna model of the LEF reference
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``, ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA``, model ``OXIDE1``), so that the chip's router and
antenna check can count what lies behind each pin. The abstract stage
derives them from the level's last routed database
(``flow/steps/antenna_lef.py``). The gate and diffusion areas are the sums of
the figures that the kit's cell LEFs, the SRAM LEFs and the tile's own LEF
state for every instance pin on the pin's net. The metal area is the union
of the net's routed wires, via enclosures and pin shapes on each layer, and
the cut area is the sum of its via cuts. The cells' own pin metal is not
counted. Every input of either block has an ``sg13g2_antennanp`` diode at
its pin, but the router may join that diode to the pin only through a higher
metal, and then it does not protect a wire that reaches the pin on the pin's
own layer (run P25, the record of the top's antenna fault). So an input
states a diffusion area of zero, and the chip must protect its own wiring to
each input as if it met a bare gate. An output states the diffusion of its
driver. Only an input that no cell reads states a gate area of zero. The
hand-off LEF check requires a gate and a diffusion figure on every signal
pin and a positive gate area on every input that is read.

.. begin generated antenna
.. written by scripts/integration_tables.py from both hand-off LEFs of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Block
     - Pins
     - Direction
     - Gate area (um2)
     - Diffusion area (um2)
     - Metal area (um2)
     - Cut area (um2)
   * - ``pi0_veto``
     - ``clk``
     - input
     - 1.451
     - 0.000
     - 119.441
     - 0.975
   * - ``pi0_veto``
     - ``in_data`` (40)
     - input
     - 0.109
     - 0.000
     - 5.181 to 13.143
     - 0.144 to 0.289
   * - ``pi0_veto``
     - ``in_ready``
     - output
     - 0.000
     - 1.414
     - 5.660
     - 0.108
   * - ``pi0_veto``
     - ``in_valid``
     - input
     - 0.315
     - 0.000
     - 9.527
     - 0.253
   * - ``pi0_veto``
     - ``out_data`` (48)
     - output
     - 0.000
     - 0.299 to 1.414
     - 2.744 to 5.696
     - 0.108 to 0.180
   * - ``pi0_veto``
     - ``out_ready``
     - input
     - 1.451
     - 0.000
     - 6.515
     - 0.253
   * - ``pi0_veto``
     - ``out_valid``
     - output
     - 0.000
     - 1.414
     - 4.736
     - 0.108
   * - ``pi0_veto``
     - ``rst_n``
     - input
     - 1.451
     - 0.000
     - 7.149
     - 0.144
   * - ``pi0_veto``
     - ``scan_en``
     - input
     - 0.181
     - 0.000
     - 7.462
     - 0.180
   * - ``pi0_veto``
     - ``scan_in`` (12)
     - input
     - 0.109 to 0.725
     - 0.000
     - 5.217 to 222.546
     - 0.144 to 0.325
   * - ``pi0_veto``
     - ``scan_out`` (12)
     - output
     - 0.000
     - 1.414
     - 3.980 to 5.600
     - 0.108
   * - ``pi0_veto``
     - ``test_mode``
     - input
     - 0.394
     - 0.000
     - 49.638
     - 0.433
   * - ``pair_tile``
     - ``clk``
     - input
     - 1.451
     - 0.000
     - 65.437
     - 0.325
   * - ``pair_tile``
     - ``flag_bits`` (16)
     - output
     - 0.000
     - 1.414
     - 5.983 to 19.854
     - 0.072 to 0.144
   * - ``pair_tile``
     - ``flag_valid``
     - output
     - 0.000
     - 1.414
     - 6.763
     - 0.072
   * - ``pair_tile``
     - ``ld0_addr`` (4)
     - input
     - 0.109
     - 0.000
     - 8.598 to 10.974
     - 0.144 to 0.253
   * - ``pair_tile``
     - ``ld0_data`` (40)
     - input
     - 0.000 to 0.315
     - 0.000
     - 0.200 to 16.530
     - 0.000 to 0.253
   * - ``pair_tile``
     - ``ld0_valid``
     - input
     - 0.109
     - 0.000
     - 10.864
     - 0.217
   * - ``pair_tile``
     - ``ld1_addr`` (4)
     - input
     - 0.109
     - 0.000
     - 10.954 to 19.620
     - 0.144 to 0.289
   * - ``pair_tile``
     - ``ld1_data`` (40)
     - input
     - 0.000 to 0.109
     - 0.000
     - 0.200 to 16.458
     - 0.000 to 0.289
   * - ``pair_tile``
     - ``ld1_valid``
     - input
     - 0.109
     - 0.000
     - 13.371
     - 0.144
   * - ``pair_tile``
     - ``rst_n``
     - input
     - 0.181
     - 0.000
     - 8.188
     - 0.180
   * - ``pair_tile``
     - ``scan_en``
     - input
     - 0.181
     - 0.000
     - 10.283
     - 0.253
   * - ``pair_tile``
     - ``scan_in`` (2)
     - input
     - 0.109
     - 0.000
     - 7.975 to 8.214
     - 0.180 to 0.217
   * - ``pair_tile``
     - ``scan_out`` (2)
     - output
     - 0.000
     - 1.414
     - 3.811 to 4.171
     - 0.072
   * - ``pair_tile``
     - ``test_mode``
     - input
     - 0.315
     - 0.000
     - 9.483
     - 0.180
   * - ``pair_tile``
     - ``win_count`` (5)
     - input
     - 0.109
     - 0.000
     - 7.665 to 10.063
     - 0.144 to 0.217
   * - ``pair_tile``
     - ``win_hi`` (16)
     - input
     - 0.109
     - 0.000
     - 12.635 to 18.754
     - 0.144 to 0.325
   * - ``pair_tile``
     - ``win_lo`` (16)
     - input
     - 0.109
     - 0.000
     - 8.998 to 19.761
     - 0.144 to 0.289
   * - ``pair_tile``
     - ``win_start``
     - input
     - 0.109
     - 0.000
     - 6.729
     - 0.180

.. end generated antenna


TopMetal2
=========

The block draws no shape on TopMetal2 or TopVia2 (``check-topmetal2`` on the
GDS files of run P42). TopMetal2 over the whole outline is left to the
chip's grid and routing.


Clock
=====

``clk`` is the only clock. It runs at 7.5 ns in ``func`` and at 40 ns in
``shift``, and the constraints give it a 50% duty cycle. The table gives the
arrival of the rising edge at the block's clock pins after the edge at
``clk``, on the flow's extraction of each corner with the 5% derates. The
mean is the SDC procedures' mean over the block's own flops, and the reference
register is the flop nearest that mean at every corner, whose late and early
arrivals the port budgets count from. The last column gives the clock-tree
arcs of the Liberty view, written from that corner's extraction.

.. begin generated clock
.. written by scripts/integration_tables.py from the hand-off SDC reports and Liberty views of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Corner
     - RC
     - Mean at the flops (ns)
     - Reference register, late / early (ns)
     - Own flops, earliest to latest (ns)
     - SRAM clock pins (ns)
     - Tile clock pins (ns)
     - Liberty view, min / max tree (ns)
   * - slow_1p08V_125C
     - max
     - 3.292
     - 3.489 / 3.095
     - 2.858 to 4.047 (4656)
     - 2.203 to 2.602 (12)
     - 1.163 to 1.375 (4)
     - 2.319 / 3.855
   * - typ_1p20V_25C
     - nominal
     - 2.046
     - 2.184 / 1.909
     - 1.780 to 2.479 (4656)
     - 1.358 to 1.622 (12)
     - 0.715 to 0.848 (4)
     - 1.429 / 2.361
   * - fast_1p32V_m40C
     - min
     - 1.365
     - 1.452 / 1.279
     - 1.178 to 1.652 (4656)
     - 0.893 to 1.090 (12)
     - 0.465 to 0.554 (4)
     - 0.940 / 1.574

The reference register of the ``func`` budgets is ``u_collector.g_sector[0].position[3]$_SDFFE_PN0P_/CLK`` at the slow corner.

.. end generated clock

Sign-off in run P42 measured a mean arrival of 3.294 ns at slow, 2.048 ns
at typical and 1.366 ns at fast on its own extraction. The constraints assume
a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold, and a
``sg13g2_buf_4`` driving ``clk``.

The chip's clock tree must deliver these:

* The clock at ``clk`` with the mode's period and a 50% duty cycle, from a
  driver at least as strong as ``sg13g2_buf_4``.
* Jitter and skew between the chip's registers and the block's reference
  register within the uncertainty above.
* The chip's registers on both streams clocked at the block's mean arrival,
  so the chip's tree must reach the ``clk`` pin earlier than those registers
  by the insertion delay in the table. Any difference comes off the port
  budgets.


Reset
=====

``rst_n`` is the only reset and the only asynchronous input. Its minimum low
time is 4 cycles of ``clk``.

.. list-table::
   :header-rows: 1

   * - Event
     - Behaviour
   * - ``rst_n`` falls
     - ``in_ready`` and ``out_valid`` fall at once, without a clock edge
   * - first and second rising edges after the fall
     - a word offered there can still be taken although ``in_ready`` is low
       (also at the third, when ``rst_n`` falls just before the first)
   * - second rising edge after the fall
     - the reset of every other register is asserted
   * - fourth rising edge after ``rst_n`` rises
     - the internal reset is released
   * - fifth rising edge after ``rst_n`` rises
     - ``in_ready`` rises, and a word offered in that cycle is accepted at
       the sixth

The reset synchronizer has two stages cleared by ``rst_n`` and two plain
stages after them. Assertion and release may therefore come at any time. In
``func`` the constraints bound the paths from ``rst_n`` to one period,
ignoring the clock latency, and check no removal. In scan test
(``test_mode`` = 1) the synchronizer is bypassed, ``rst_n`` resets every
register directly and is timed as an ordinary input of ``shift``.

Every cluster, window, record and reply in the block is discarded, and
``mass_lo``, ``mass_hi``, ``strip[k]`` and the counters return to their reset
values, so no record is vetoed until the bounds are written again. The gain,
theta and phi tables live in SRAM and keep their contents through a reset.
The block takes words on a copy of ``in_ready`` that changes only at clock
edges, and its output handshake runs on a copy of ``out_valid`` of the same
kind, so that no logic behind the ports sees ``rst_n`` fall between edges.
Every table write accepted before ``rst_n`` fell, or taken at the edges after
it while ``in_ready`` was already low, is made in full at its own address, so
that entry holds its old or its new value and no other entry changes. A
sender that keeps its word offered across those edges, as valid and ready
require, causes at most a repeat of that one write. A sender that must be sure
of it writes the entry again, or reads it back, after the reset. The sender's
``in_valid`` and ``in_data`` must change only after rising edges of ``clk``,
also as ``rst_n`` falls, since the block samples them at those edges. On the
output side the receiver sees ``out_valid`` fall without a handshake, and the
word that was offered is lost. The contents are undefined at power-up.


Port budgets
============

A budget is the time taken outside the block, counted from the rising edge of
``clk`` as it arrives at the block's registers. That edge is the arrival at
the reference register of the clock table, late for a maximum and early for a
minimum. The hand-off SDC carry it as a number, added to an input delay and
taken off an output delay, and state the register and the arrival in a
comment above the delays.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - ``func`` input, max
     - ``func`` output, max
     - ``shift``, max
   * - ``in_valid``, ``in_data``, ``in_ready``
     - north
     - 3.0 ns
     - 3.0 ns
     - 10 ns
   * - ``out_ready``, ``out_valid``, ``out_data``
     - south
     - 3.4 ns
     - 3.4 ns
     - 10 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - north
     - 3.0 ns
     -
     - 10 ns
   * - ``scan_out``
     - south
     -
     - 3.4 ns
     - 10 ns

Every minimum is 0, so the chip must hold each input until that edge, and an
output may change right after it. Inputs are driven by
``sg13g2_buf_4`` and outputs load 15 fF in the constraints.


Streams
=======

Both streams follow the usual valid/ready rules. A word is transferred at a
rising edge of ``clk`` where valid and ready are both high. ``in_ready``,
``out_valid`` and ``out_data`` come straight from registers. No input reaches
an output inside the block except ``rst_n``, which clears ``in_ready`` and
``out_valid`` at once.

.. list-table::
   :header-rows: 1

   * - Stream
     - Rules
   * - input (``in_valid``, ``in_data``, ``in_ready``)
     - ``in_ready`` may rise and fall at any edge, independent of
       ``in_valid``. The sender may hold or change ``in_data`` while
       ``in_ready`` is low. After the last cluster of a window ``in_ready``
       stays low for the 8-cycle input gap at least.
   * - output (``out_valid``, ``out_data``, ``out_ready``)
     - ``out_valid`` never falls and ``out_data`` never changes while a word
       waits for ``out_ready``. A stall of any length loses and reorders
       nothing.

The word formats, the window rules and the latency are given in the
interface reference.


Scan
====

Full scan uses ``sg13g2_sdfrbpq`` flip-flops in twelve chains. Chains 0 to 7
run through the tiles, two a tile, with no top flop in between, and chains 8
to 11 through the top's own flops. Every ``scan_in`` pin is on the north edge
and every ``scan_out`` pin on the south edge.

.. begin generated scan
.. written by scripts/integration_tables.py from the scan-chain reports of both levels of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops of
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``u_tile0``
     - 673
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``u_tile0``
     - 674
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``u_tile1``
     - 673
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``u_tile1``
     - 674
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``u_tile2``
     - 673
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``u_tile2``
     - 674
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``u_tile3``
     - 673
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``u_tile3``
     - 674
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - top
     - 1164
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - top
     - 1164
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - top
     - 1164
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - top
     - 1164

.. end generated scan

In ``shift`` both ``test_mode`` and ``scan_en`` are held at 1 and ``clk`` is
the shift clock at 40 ns. ``test_mode`` opens every clock gate through its
test enable and hands ``rst_n`` to every register. In operation both are held
at 0. The shift simulation of run P42 (``check-top-scan``) shifted all twelve
chains through the final netlists.


SRAM test pins
==============

The BIST ports of all twelve SRAMs are tied inactive and ``A_DLY`` is tied
to 1 inside the SRAM wrappers, as the kit's datasheet asks. None of them
reaches a pin of the block. The table gives the ties as they stand in the
hand-off netlist.

.. begin generated ties
.. written by scripts/integration_tables.py from the top's hand-off netlist of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Pin
     - Bits over 12 SRAMs
     - Value
     - Driven by
   * - ``A_DLY``
     - 12
     - 1
     - ``sg13g2_tiehi``
   * - ``A_BIST_EN``
     - 12
     - 0
     - ``sg13g2_tielo``
   * - ``A_BIST_CLK``
     - 12
     - 0
     - ``sg13g2_tielo``
   * - ``A_BIST_REN``
     - 12
     - 0
     - ``sg13g2_tielo``
   * - ``A_BIST_WEN``
     - 12
     - 0
     - ``sg13g2_tielo``
   * - ``A_BIST_MEN``
     - 12
     - 0
     - ``sg13g2_tielo``
   * - ``A_BIST_ADDR``
     - 96
     - 0
     - ``sg13g2_tielo``
   * - ``A_BIST_BM``
     - 480
     - 0
     - ``sg13g2_tielo``
   * - ``A_BIST_DIN``
     - 480
     - 0
     - ``sg13g2_tielo``

.. end generated ties


Register file of the tiles
==========================

The worst register-file read in each tile runs from the scheduler's address
register through the 16:1 multiplexer to a lane's operand register. The table
gives its worst setup slack at each corner on the tile's final database, each
on that corner's extraction, and the share of register-file flops behind
clock gates. All four tile instances use one tile view, so one figure covers
all four.

.. begin generated register_file
.. written by scripts/integration_tables.py from the tile's register-file report of P42; edit the script, not the table

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst read slack (ns)
     - Parasitics
     - Verdict
   * - slow_1p08V_125C
     - 1.945
     - ``7_final.slow.spef``
     - PASS
   * - typ_1p20V_25C
     - 3.998
     - ``7_final.spef``
     - PASS
   * - fast_1p32V_m40C
     - 5.175
     - ``7_final.fast.spef``
     - PASS

Register-file flops behind clock gates: 624 of 624 (100.0%, PASS).

.. end generated register_file


Power
=====

Sign-off in run P42 gave 69.40 mW at the typical corner. The activity came
from the bench's ``workload`` run (``+test=workload +seed=1``, 30.6 us) on the
final netlist at 7.5 ns, simulated without cell delays, so glitch power is
left out. Each tile counted with the 8.32 mW of its own sign-off (P42).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock network
     - 12.13
   * - flip-flops
     - 11.00
   * - combinational cells
     - 6.26
   * - four tiles
     - 33.26
   * - twelve SRAMs
     - 6.76
   * - total
     - 69.40

Leakage is 0.01 mW of the total. The SRAMs' share is the sum of their
instances in sign-off's power report of the same run.


Not checked at this level
=========================

* The density rules of the DRC deck were not run. The block's GDS holds
  filler cells but no density fill, so the chip's fill must bring the
  block's area within those rules.
* DRC and LVS inside the tiles and the SRAMs, which sign-off at this level
  treats as black boxes. The tile passed its own DRC, with the kit's extra
  rules, and its LVS in run P42, and the SRAMs are the kit's.


Known weaknesses
================

.. list-table::
   :header-rows: 1

   * - Item
     - Condition
     - Effect
   * - CR-2 (design review, open)
     - a stall of ``out_ready`` during windows that all fill one sector
     - the backlog is never worked off, and every window accepted after the
       stall leaves about 207 cycles after its last cluster, past the
       160-cycle latency (windows in flight during the stall up to about 250,
       the stall included)
   * - CR-3 (design review, open)
     - a window of more than 130 clusters, in one sector or spread, followed
       by full-rate 64-cluster windows
     - the period slips once, to 73 cycles after 131 clusters, 92 after 150
       and 198 after 256
   * - DR-12 SRAM clock tap (open)
     - the slow corner
     - the SRAM clock pins are 0.842 to 0.978 ns ahead of the top's median
       register arrival in run P42, against the planned 0.8 ns, and hold
       repair left 1 delay cell on the SRAM inputs
   * - hand-off SDC per corner
     - reading one file at another corner
     - the budgets count from the wrong arrival, by up to the difference of
       the means in the clock table

The latency condition of CR-2 is stated in the interface reference (Flow
control).
