====
Flow
====

The flow is a small Tcl library in ``flow/lib/`` driven by the ``Makefile``.
Yosys synthesizes each level, every stage from the floorplan to the final
database is one OpenROAD session that reads the previous stage's database and
writes its own, and KLayout merges the layout. The steps in ``flow/steps/``
serve both levels, and whatever differs between the levels stands in
``flow/LEVEL/``. ``make LEVEL=pair_tile route`` builds the tile through
routing, and ``LEVEL`` defaults to ``pair_tile``. The tile is built first,
because the top reads the tile's abstract, Liberty views and layout from
``build/pair_tile/``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes to ``build/LEVEL/``
     - Work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - ``read_slang`` with the hierarchy kept and the hardened blocks as black
       boxes, generic synthesis, flops mapped to ``sg13g2_dfrbpq_1`` at the
       slow corner, ABC with a delay-oriented script, tie cells, cells and
       area by module, then the flat netlist with the parameters of the
       hardened blocks' instances removed, since those are linked by name
       alone
   * - ``floorplan``
     - ``flow/steps/floorplan.tcl``
     - ``2_floorplan.odb``, ``reports/floorplan.txt``
     - synthesis buffers removed, every flop swapped for its scan twin, then
       the level's ``floorplan.tcl``, and the cell and core area reported
   * - ``pdn``
     - ``flow/steps/pdn.tcl``
     - ``3_pdn.odb``
     - the level's ``pdn.tcl``, ``pdngen``, supply connections and the grid
       checked
   * - ``place``
     - ``flow/steps/place.tcl``
     - ``4_place.odb``, ``reports/scan_chains.txt``, ``reports/place.*``
     - ``check_setup``, timing-driven global placement at the level's density
       with one site of padding, scan chains stitched by location,
       ``repair_design``, detailed placement and mirroring, supply and macro
       checks, timing at the slow corner in functional mode
   * - ``cts``
     - ``flow/steps/cts.tcl``
     - ``5_cts.odb``, ``reports/cts.*``
     - a ``sg13g2_buf_4`` at every port, the level's ``clock.tcl``, the
       constraints read again for the built tree, repair of setup in
       functional mode and of hold with the test controls free at the repair
       corners, a second round after legalization with slews repaired and
       parasitics re-estimated, clock gates never cloned, then the timing and
       skew reports
   * - ``route``
     - ``flow/steps/route.tcl``, with ``flow/steps/detail_route.tcl`` and
       ``flow/steps/diodes.tcl``
     - ``6_route.odb``, ``reports/route.*``
     - diodes at the input ports and at the hardened blocks' pins and the gates
       that they drive, global route with the level's layer adjustments,
       repair with global-route parasitics, antenna repair, detailed route,
       further rounds of antenna repair and detailed routing, fill, supply
       check
   * - ``final``
     - ``flow/steps/final.tcl``
     - ``7_final.odb``, ``7_final.def``, ``7_final.v``, ``7_final.spef``,
       ``7_final.slow.spef``, ``7_final.fast.spef``, ``reports/final.*``
     - the level's ``eco.tcl`` if it has one, database, DEF and netlist
       (without fill) written ahead of extraction, one extraction written
       at nominal and at each corner's RC, the corner, timing, skew and area
       reports
   * - ``eco``
     - ``flow/steps/routed_eco.tcl``, with ``flow/steps/eco_sizing.tcl`` and
       ``flow/steps/diodes.tcl``
     - ``7_eco.odb``, ``7_eco.def``, ``7_eco.v``, ``7_eco.spef``,
       ``7_eco.slow.spef``, ``7_eco.fast.spef``, ``reports/routed_eco*``
     - only at a level that has an ``eco.tcl`` (the top): sizing on the final
       stage's extraction for load and setup, room made in the rows, a route
       of the nets on the changed and moved cells only, fill, extraction and
       reports as in the final step (described below)
   * - ``gds``
     - ``flow/steps/gds.py``
     - ``LEVEL.gds``, ``reports/LEVEL.png``
     - KLayout reads the DEF of the level's last stage with the LEF views of the cells, SRAMs and
       hardened blocks, replaces every abstract by its drawn layout, fails on
       a cell without one, and writes the merged layout and its picture
   * - ``abstract``
     - ``flow/steps/abstract.tcl``
     - ``LEVEL.lef``, ``LEVEL_CORNER.lib``
     - the abstract LEF and one Liberty timing model for each of the slow,
       typical and fast corners, one corner in each session, from
       ``ABSTRACT_SOURCE``

Reports go to ``build/LEVEL/reports/`` and logs to ``build/LEVEL/logs/``.
``reports/stage_times.txt`` keeps the wall time of each stage run. The
timing reports of a stage are ``STAGE.timing.txt`` (worst slacks and the
electrical violators), ``STAGE.paths.txt`` and one file for each timing group
of the level. From the tree on, ``STAGE.corners.txt`` gives the worst setup
and hold slack at each repair corner, and ``cts.clock.txt`` and
``final.clock.txt`` give the skew.
``make flow`` is the same as ``make place``, and ``make clean`` removes
``build/LEVEL/``.

Clock tree and repair
---------------------

The clock tree stage loads the repair corners together and releases the test
controls. It puts a buffer at every port, then runs the level's ``clock.tcl``
and reads the constraints again, because the port budgets count from the built
tree. Setup is repaired in functional mode, since with the test controls free
the clock gates' test enables would be timed at the functional period. Hold
is repaired with the test controls free, so that the shift paths are held
too. Legalizing the hold buffers moves cells, so the slews are repaired and
setup and hold repaired once more on re-estimated parasitics. Clock gates are
never cloned, because a clone lands away from its registers and splits a
gated branch of the built tree. Both repairs work to the level's
``setup_margin`` and ``hold_margin``.

Routing
-------

The route step puts an ``sg13g2_antennanp`` diode at every input port that
a cell reads. A hardened block below is seen through the antenna figures of
its own abstract, so the top's repair counts the tile's gates and drivers on
every net that reaches a tile pin, as it counts a cell's. An abstract states
no diffusion on an input, because the router may join the input's diode to
the pin only through a higher metal (run P25), so the level above protects
its own wiring to each input.

Global routing withholds the share of each layer's capacity that the level's
``layer_adjustments`` name. Setup and hold are repaired on global-route
parasitics as after the tree, and the changed nets are routed again
incrementally. Antennas seen by global routing are repaired before detailed
routing. After the first detailed route, diodes are added and the design
routed again while the repair finds a net to mend, for at most
``antenna_iterations`` rounds. Every repair works to limits
``antenna_ratio_margin`` percent under the kit's (10), because in run A1 the
kit's deck read one net at 200.48 against 200 that the router's own check
had passed. The kit's rules are cumulative, and ``repair_antennas`` applies
its own margin option to the partial ratios alone, so the repair lowers each
layer's limits in the database by the margin and sets them back after it. The router's message ``DRT-0349`` is suppressed, because the router
skips the technology LEF's LEF58 cut enclosure rules, which the kit's DRC
deck checks. The step saves ``6_route.odb`` and then fails if routing
violations remain.

Final database and views
------------------------

The final step sources ``flow/LEVEL/eco.tcl`` when the level has one, for
fixes made on the routed database. Extraction drops the router's patches from
the database, so the database, the DEF and the netlist are written before it.
One extraction with the platform's RCX rules is written at nominal
(``7_final.spef``) and, through ``flow/steps/rc_corners.tcl``, at the RC of
each repair corner as sign-off times it: the slow corner with max RC and the
fast corner with min RC, whose capacitances are 1.12 and 0.88 times nominal
(``7_final.slow.spef``, ``7_final.fast.spef``, which differ from the nominal
file only in their capacitance unit). Each corner is timed with its own
file. OpenRCX's ``adjust_rc`` is not used, since within one session it
scales from its earlier calls (run P10). In run P9, timed at nominal, the top's final stage read -0.075 ns
of setup slack where sign-off read -0.218 ns. The abstract reads each
corner's file for that corner's view, the slow view at max RC and the fast
view at min RC.

The abstract is written from ``ABSTRACT_SOURCE``. Its default is the
level's last stage (``7_eco`` at the top, ``7_final`` at the tile) when that
stage's stamp is current and ``4_place`` otherwise, so a level that has not been routed still gets views for the level
above. Each corner is written in a session of its own, since with several
corners loaded every view gets the slow corner's clock-to-output delay. The
test controls are released and the derates removed, because the level above
applies its own case analysis and derates to these arcs. A view from after
the tree carries the tree's latency. The step reads the source stage's SPEF
when there is one and estimates placement parasitics otherwise. The LEF is
written in the slow session with the occupied layers bloated.
``flow/steps/antenna_lef.py`` then adds the antenna figures of every signal
pin to the LEF from the source stage's database (the integration reference,
Antenna figures) and lists them in ``reports/antenna_lef.txt``.

Stage keys
----------

A stage is keyed on the content of its inputs and on the key of the stage
before it, and its stamp in ``build/LEVEL/stamps/`` carries that key in its
name. A stage is therefore run again when one of its inputs changes in
content, never for a new file date, and a change reruns every later stage.
A stage whose output file is missing is run again too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs hashed besides the key before it
   * - ``synth``
     - the level's RTL, every ``designs/*.json``, ``flow/synth.tcl``,
       ``flow/lib/*.tcl``
   * - ``floorplan``
     - the step, the level's ``setup.tcl`` and ``floorplan.tcl``,
       ``flow/lib/*.tcl``, and for the top the tile's LEF and Liberty views
   * - ``pdn``
     - the step, the level's ``pdn.tcl``
   * - ``place``
     - the step, the level's SDC files
   * - ``cts``
     - the step, the level's ``clock.tcl``
   * - ``route``
     - the step, ``flow/steps/detail_route.tcl``
   * - ``final``
     - the step, ``flow/steps/detail_route.tcl``, the level's ``eco.tcl``
   * - ``gds``
     - ``flow/steps/gds.py``
   * - ``abstract``
     - the step, the level's SDC files, the key and name of
       ``ABSTRACT_SOURCE``

The level's ``setup.tcl`` is read by every OpenROAD step but hashed only with
the floorplan, which reruns everything after it. The kit, the ``Makefile`` and
the scripts in ``scripts/`` are in no key.

Runs repeat exactly only at a fixed thread count, so ``THREADS`` is pinned
at 6 in the ``Makefile``, and OpenROAD and the flat timing check run with it.
The thread count is in no key, so a stage built with another ``THREADS`` is
not run again by a later ``make``. ``TMPDIR`` is set to ``/tmp``, because
Yosys's ABC can hang with a long one.

Logs
----

Every log is read by ``scripts/check_log.tcl`` after its stage. Any warning
or error fails the stage, and so does a log that lacks the line that the
stage prints last (``saved 2_floorplan`` and so on, ``End of script`` for
synthesis). This catches an SDC name that matches nothing (``STA-0366`` and
its kind). A warning that is known to be harmless is listed in the script
with its reason.

.. list-table::
   :header-rows: 1

   * - Warning
     - Reason it is harmless
   * - ``RSZ-0062``
     - Setup repair stopped short of its margin. The stage's timing report
       gives the slack, and sign-off judges it.
   * - ``DRT-0418``
     - The SRAMs' pins lie off the routing grid, and the router reaches them
       off the grid. On the top's run P5, sign-off's routing, DRC and LVS
       checks passed.
   * - KLayout's ``No mapping for purpose 'BLOCKAGE'``
     - The GDS step reads the DEF's placement blockages, which have no mask
       layer.

The place step also fails when ``check_setup`` reports anything
(``reports/check_setup.txt``). The pdn, place, cts and route steps fail on an
unconnected supply pin and on a grid that ``check_power_grid`` finds open, and
the place step on a macro that is not fixed, lies outside the core, is off
the manufacturing grid or overlaps another.

Handoff
=======

``make LEVEL=... handoff`` builds the level through ``gds``, writes the
abstract from the level's last stage (``7_eco`` at the top, ``7_final`` at
the tile) and collects what the level above
or the chip reads into ``build/LEVEL/handoff/``. The folder is emptied first.

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``LEVEL.gds``
     - the ``gds`` stage
   * - ``LEVEL.lef``, ``LEVEL_CORNER.lib``
     - the abstract from the last database, three corners
   * - ``LEVEL.v``
     - the last stage's netlist (``7_eco.v`` or ``7_final.v``)
   * - ``LEVEL.pg.v``
     - ``scripts/handoff_netlist.tcl``, the last database's netlist with
       supply pins and without fill cells
   * - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
     - the last stage's SPEF at max, nominal and min RC, through
       ``scripts/handoff_spef.py``
   * - ``LEVEL.MODE.CORNER.sdc``
     - ``scripts/handoff_sdc.tcl``, each mode's SDC with its budgets
       written out for one corner
   * - ``manifest.tsv``, ``SHA256SUMS``
     - ``scripts/handoff_manifest.py``, every view above with its SHA-256

The typical corner is timed on the nominal extraction, whose capacitance
factor is 1.0. The SPEF writer puts the run's date into the header and has no
option to leave it out, so ``handoff_spef.py`` blanks the ``*DATE`` line of
each copy and stops unless the source has exactly one. Identical runs then
give identical sums.

The committed SDC count their port budgets from a register chosen by the
sign-off tool's SDC procedures. ``handoff_sdc.tcl`` reads the last database with the
corner's views and SPEF, reads the mode's SDC after the parasitics as
sign-off does, and writes it again with the reference register's arrival as
a number. OpenSTA takes the reference's late arrival for a maximum delay and
its early arrival for a minimum one, so an input delay gains that arrival
and an output delay loses it. The clocks are set propagated in its place.
Any other line that uses those procedures stops the script. Each session also
writes ``reports/handoff_sdc.MODE.CORNER.txt`` with the reference register,
the clock arrivals at the level's flops, SRAMs and blocks, and the setup and
hold slack at every port.

``scripts/check_handoff_sdc.tcl`` then reads each written SDC with the
hand-off SPEF alone, in a fresh session without the tree flag, and fails
unless every port's setup and hold slack lies within 0.5 ps of the report
(``reports/check_handoff_sdc.MODE.CORNER.txt``). ``scripts/check_handoff_lef.py``
fails unless the LEF has a pin on the outline's edge for every port of the
netlist with its direction, one power and one ground pin with shapes on the
level's ``supply_pin_layer`` alone, obstructions on every layer up to that
one, no shape on any layer above it, a gate and a diffusion area on every
signal pin, and a positive gate area on every input that a cell of the
netlist reads (``reports/check_handoff_lef.txt``).
``handoff_manifest.py`` fails on a missing view and on a file that is no
view. At the tile,
``handoff`` also runs ``tile-targets-corners``, the register-file check of
``scripts/tile_targets.tcl`` at each corner on that corner's extraction
(``reports/tile_targets.corners.txt``).

.. list-table::
   :header-rows: 1

   * - Target
     - Failing case
   * - ``handoff-sdc-fault``
     - the tile's written ``func`` SDC at slow with the load inputs' maximum
       delay 0.2 ns later must fail on those ports and no other
   * - ``handoff-lef-fault``
     - a copy of the top's LEF with one ``VDD`` shape repeated on TopMetal2
       must fail on the supply layer and the free layers, and pass the pins
       and the obstructions
   * - ``handoff-lef-antenna-fault``
     - a copy of the tile's LEF without the gate area of ``ld0_data[3]``
       must fail on the antenna figures alone
   * - ``handoff-manifest-fault``
     - a copy of the tile's hand-off without its fast SPEF must fail on that
       file alone

``make integration-tables HANDOFF_RUN=...`` writes the generated tables of
the integration reference from both levels' hand-off folders and reports,
and names the run in each. The top reads the tile's views from
``build/pair_tile/`` itself, not from the handoff folder.

Level files
===========

``designs/LEVEL.json`` gives the top module, the RTL files and the macros. A
macro that has a design description of its own (``designs/pair_tile.json``)
is a hardened block: the level above reads it as a black box in synthesis and
by its abstract views in OpenROAD, from ``build/BLOCK/``.

``flow/LEVEL/setup.tcl`` is read by every OpenROAD step and by the project's
OpenROAD checks, and sets these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Levels
     - Meaning
   * - ``modes``, ``sdc(MODE)``
     - both
     - modes in order, the first being the one the flow closes, and the SDC
       of each
   * - ``core_utilization``
     - both
     - the level's utilization target, as the specification (section Sizes)
       defines it
   * - ``growth_allowance``, ``placed_growth``
     - both
     - routed and placed cell area over the synthesized, scan-swapped cell
       area of the reference run, for repair buffers, the clock tree and
       hold cells
   * - ``die_rows``
     - tile
     - die height in rows, so that two tiles fill a column of the top
   * - ``core_aspect``
     - top
     - the die's width over its height
   * - ``core_margin``
     - both
     - margin between die and core (um), rounded up to whole sites and rows
   * - ``tile_channel``, ``tile_channel_max``
     - top
     - least and greatest gap between the two tiles of a column (um)
   * - ``block_halo``
     - top
     - distance around the tiles and SRAMs in which no rows are laid (um)
   * - ``sram_halo``, ``sram_pin_halo``
     - top
     - an SRAM's keep-out on its other edges and on its pin edge (um)
   * - ``column_channel``, ``column_density``
     - top
     - width of the channel between a tile and its bank column (um), and the
       greatest cell density (%) of its partial blockage
   * - ``bank_cells``
     - top
     - width of cells in a bank channel between the pin halos of a sector's
       two banks (um)
   * - ``feeder_cells``
     - top
     - least depth of cells between the feeder SRAMs and the list banks below
       them, besides their halos (um)
   * - ``pin_gap``
     - top
     - gap left in the feeder SRAM row for the input pins (um)
   * - ``pin_layers``
     - both
     - pin layer of the east and west edges, then of the north and south
       edges
   * - ``pin_sides``
     - both
     - pairs of a port pattern and its edge, of which the first match holds
   * - ``macro_keep_out``
     - both
     - pairs of an instance pattern and the distance (um) that is kept free of
       cells and other macros around it. Every macro must match one.
   * - ``macro_orientation``
     - both
     - pairs of an instance pattern and its orientation. Every macro must
       match one.
   * - ``signal_layers``, ``supply_pin_layer``
     - both
     - signal routing layers and the layer of the supply pins
   * - ``place_density``
     - both
     - target density of global placement
   * - ``scan_enable_port``, ``test_controls``, ``scan_chains``
     - both
     - the port on every scan flop's SCE, the ports whose case analysis the
       flow removes, the number of chains
   * - ``scan_ports``, ``scan_column_width``
     - both
     - the scan input and output port of each chain that the place step
       stitches, and the width (um) of the columns in which it orders the
       flops
   * - ``repair_corners``
     - both
     - corners loaded together from the tree on, for repair and the reports
   * - ``setup_margin``, ``hold_margin``
     - both
     - margins (ns) to which ``repair_timing`` works
   * - ``layer_adjustments``
     - both
     - pairs of a layer and the share of its capacity withheld from global
       routing
   * - ``antenna_iterations``
     - both
     - the most rounds of antenna repair and detailed routing after the first
       detailed route
   * - ``antenna_ratio_margin``
     - both (kit)
     - the percentage under each antenna limit to which the repair works
   * - ``timing_groups``
     - both
     - triples of a name, launching and capturing register patterns, reported
       apart at every stage from placement on

The tile withholds most of Metal2 for pin access, since it is the most
crowded layer. The top withholds less on Metal2 and Metal3, because its bank
channels overflowed in global routing at larger adjustments. A level that
leaves ``scan_ports`` unset is not stitched. The top stitches chains 8 to 11
through its flops, and chains 0 to 7 run through the tiles.

``flow/LEVEL/floorplan.tcl`` is sourced by the floorplan step once the
netlist is linked, with ``synth_area`` set to the cell area after the scan
swap. It must call ``init_core`` with the core width, height and margin,
which also lays the rows and the routing tracks, then place and fix the
macros and place the pins (``place_edge_pins`` spreads ports along one edge
in the order of a list of patterns, and a ``-`` leaves a gap of four pin
pitches). The tile takes its height from ``die_rows`` and its width
from ``synth_area``, ``growth_allowance`` and ``core_utilization``. The top
derives its outline from the tile's abstract, the SRAM keep-outs and its own
cells at their routed size, fixes the tiles and SRAMs (each SRAM moved by
whole sites until its rail ends lie clear of the TopMetal1 straps, whose
width, pitch and offset the level's setup names), blocks the tile
channels and the SRAM keep-outs for cells, lays partial blockages over the
channels between the tiles and the bank columns, and removes the rows under
the blocks. The Top-level floorplan document gives the arrangement and its
figures.

The top's ``floorplan.tcl`` also shares the tie cells of the SRAMs' tied
pins (BIST, byte masks, delay select). With a tie cell for each such pin,
about 130 of them stood under every bank's pin edge and overflowed the bank
channels in global routing. Neighbouring pins of one polarity on one SRAM,
ordered by position, therefore share a tie cell in groups of eight, the
fanout limit.

``flow/LEVEL/pdn.tcl`` is sourced by the pdn step. It makes the global
connections and defines the voltage domain and the grids, and the step runs
``pdngen``. The tile's grid is described below. The top has Metal1 rails and
TopMetal1 straps, which are its supply pins, connects the tiles' Metal5 pins
to the straps, and crosses the SRAMs' upright Metal4 supplies with Metal5
stripes that the straps cross in turn.

``flow/LEVEL/clock.tcl`` is sourced by the cts step and builds the level's
tree. IHP's fanout limit of 8 binds clock nets too, so both levels cluster
the leaves by eight, buffer the root's branches every 100 um and leave the
clocks propagated. In the tile the clusters lie under the root and under each
register-file clock gate.

The top holds the SRAM clock pins apart while the register tree is built,
with the tiles balanced by the insertion delay of their timing views. It then
takes the median arrival at its standard-cell registers and drives each SRAM's clock
pin through a separate buffer, placed just outside the pin halo. The buffer
is fed from the tree net whose arrival lies closest to 0.8 ns ahead of that
median, with a small weight on distance, and only from nets that the pin's
own clock reaches through buffers. A branch behind a clock gate would clock
the SRAM only while that gate is open, which in run P5E fed the two gain
SRAMs from the collector's slot gates. The early clock covers the SRAM
input hold with few delay cells. The builder's obstruction avoidance is
turned off in the top. With it, the builder treated the SRAM halos and tile
columns as one block and put 115 of 424 leaf buffers at the north edge, up to
450 um from their registers. The legalizer moves the buffers out of the halos
instead.

``flow/LEVEL/eco.tcl`` is optional and is sourced by the final step. The
tile has none. The top's file repairs on the routed database and then routes
it again:

#. extract at each corner's RC, and time both corners on the routed wires
   (``reports/eco_routed.*``); the estimates of the stage take the
   platform's layer RC with the same corner factors
   (``set_corner_layer_rc``)
#. remove the fill, and repair slews and loads on Steiner estimates with a
   40% margin, because the nets that detour round the SRAM rows are far
   longer than their estimates
#. read the extracted parasitics back; give each driver still over its
   load limit the next drive of its cell, or a ``sg13g2_buf_8`` at its pin
   where it has none (``reports/eco_load_violators.*``; the stage stops on a
   report line that does not parse or on a driver still over after three
   rounds); size cells for setup and insert hold buffers, legalize
   (``reports/eco_repaired.*``)
#. clear the routes of every signal net, then global route and the route
   stage's repair on global routes with a setup margin of 0.2 ns
   (``reports/eco.*``), one more pass of sizing (margin 0.5 ns) and hold
   repair on those routes with an incremental route
   (``reports/eco_sized.*``), antenna repair, detailed route, antenna rounds
   and fill as in the route step

The resizer cannot buffer a routed net (``RSZ-0074``, no buffer tree from
the global routes), and the router cannot take up its own routes again
(``DRT-1010`` at the wire ends that it extended at off-grid pins), so the
whole design is routed afresh. The final step takes about as long as the
route step.

The repairs of that step judge the new routes by their global-route
estimates, which on the paths that missed came out well short of the
extraction: on run P12's final placement, global routes gave 0.117 pF where
the extraction read 0.355 pF on one list register's output, and the worst
setup slack read +0.170 ns on global routes against -0.114 ns extracted. The
routed ECO stage (``make LEVEL=pi0_veto eco``, ``7_eco.*``) therefore repairs
on the final stage's extraction and leaves the routing alone except where a
cell changed:

#. read the final database and its corner SPEFs; remove the fill; global
   route every net, from which the incremental route starts
#. give each driver over its load limit the next drive of its cell, or a
   ``sg13g2_buf_8`` at its pin where it has none
   (``reports/routed_eco_load.*``)
#. treat the same way each driver whose net is over 90% of a pin's slew
   limit or of the driver's load limit, with the limits read from the
   standard cells' Liberty at slow by pin (the library's default where a pin
   has none) and, for SRAM pins, the SRAM view's tightest input slew limit;
   tie cells are left out, since their nets are constant
   (``reports/routed_eco_margin.*``, three rounds). Run P19's routed ECO,
   which had no such step, left eight pins of four ``sg13g2_o21ai_1`` nets
   at 3.0 to 3.1 ns of slew against 2.507 ns, a hold buffer's SRAM data pin
   at 0.79 ns against 0.595 ns, and a list register's output at 311 fF
   against 300 fF after the route had moved its wire from 292 fF; sign-off
   failed all three.
#. for each endpoint under a setup target of 0.20 ns, worst first, try the
   two next larger drives of every cell on its data path, one at a time on
   the extracted parasitics, which a resized cell keeps; keep the trial that
   gains most at the endpoint (at least 2 ps) without a worse total negative
   slack or a hold slack below the hold margin
#. give a ``sg13g2_buf_8`` at its pin to each driver on a path still under the
   target that is at its largest drive and whose output slew is over 1 ns; on
   run P18 two ``sg13g2_o21ai_1`` on collector queue nets, at 3.8 and 4.2 ns
   of slew, held the final stage at -1.118 ns, and the stage ended at
   +0.069 ns with them buffered. Such a buffer, like a load buffer, is judged
   after the route.
#. give the next drive to each clock buffer whose slowest flip-flop clock
   pin reads over 0.189 ns of slew at slow, which stands for sign-off's
   150 ps at typical with a tenth of margin (the least ratio of slow to
   typical on the pins near the limit was 1.40 in trial P33, where seven
   pins of one leaf read 153 to 157 ps at typical and sign-off failed them);
   a tile's or a clock gate's leaf is left alone, since sizing it would move
   a whole branch. Where such a leaf's buffer stands more than 300 um from
   its flip-flops' centroid and every flip-flop lies within 100 um of it, the
   leaf instead takes a buffer of its driver's cell at that centroid, which
   drives the flip-flops, provided that their inputs keep 0.10 ns of hold
   and their outputs 0.5 ns of setup (the buffer adds about 0.04 ns at fast
   and 0.1 ns at slow to their clock). In trial P36 the crossbar leaf
   ``clknet_4_10_0_u_crossbar.sector_clk``, whose buffer stood 725 um from
   its seven flip-flops, was sized as above, but its rerouted wire went round
   the new SRAM-input diodes (0.189 pF against P35's 0.155 pF) and sign-off
   read 187 ps at typical. In trial P38 a buffer at the centroid of a leaf
   whose six flip-flops spread 286 um around it read 169 ps, where that
   leaf's sized driver had passed in P36; trial P39, with the spread bound,
   read 126 ps at worst.
#. put an ``sg13g2_buf_1`` and then an ``sg13g2_dlygate4sd2_1`` in front of
   the asynchronous reset pins that an input port's buffer drives directly:
   in shift mode, where the tester drives ``rst_n`` as a timed input, the
   reset synchronizer's two cleared stages missed removal by 0.025 ns at fast
   in sign-off on trial P33 (and by 0.152 ns at slow in
   ``check-flat-timing``). The path's maximum delay of 7.5 ns in func mode
   bounds the cells at slow: ``sg13g2_dlygate4sd3_1`` missed it by 0.060 ns
   in trial P34, and the shortest cell, ``sg13g2_dlygate4sd1_1``, met it by
   0.286 ns in trial P35 (run P35R) but missed removal in the flat design by
   0.031 ns at fast in shift mode. The pair gives the path 0.077 ns more than
   that cell at fast and 0.173 ns more at slow (the cells' tables at the
   pins' 15 fF).
#. put an ``sg13g2_dlygate4sd1_1`` at each register input (``D`` or ``SCD``)
   that an input port reaches with under 0.15 ns of hold slack in this
   session, unless its setup slack is under 1.0 ns. An input's budget counts
   from the mean clock arrival at the registers, which in the flat design
   takes in the tiles' registers and lies earlier than in this session,
   where the tiles are timing views: on trial P35 ``check-flat-timing`` read
   -0.008 ns at fast from ``in_valid`` to ``u_feeder.word_valid``, sign-off
   +0.056 ns and this session +0.038 ns. Most such inputs are the SRAMs' pin
   registers, whose leaves lie later than the mean (27 inputs on P35's
   final database).
#. put a diode beside each hold cell that a tile output drives, and beside
   each other gate that a tile output drives from more than 250 um, unless
   one stands within 5 um of its input: the stricter antenna deck found such
   hold cells on five tile-output nets at ratios up to 928 against 200 on
   trial P33's routed top, each on a net whose diodes stood at other pins,
   and on trial P40's 4:1 top the placement buffer ``place7742``, the only
   gate on ``u_tile3``'s output ``flag_bits[6]``, 704 um from the tile's
   pin, at 394.12 (134 of the 611 gates that the tiles drive stood farther
   than 250 um without a diode on P40's final database)
#. put a diode beside each SRAM input whose driver stands more than 250 um
   from the pin, unless one stands within 5 um: on trial P35's routed top the
   stricter deck found one gate inside ``u_lists.u_list2_1`` at a cumulative
   ratio of 201.77 against 200, under the pins ``A_ADDR[5]`` and
   ``A_ADDR[4]``, whose buffers stand 441 and 463 um away; the SRAM's own
   wiring to its gates adds to the top's route, which the flow's repair reads
   only through the macro's abstract (29 inputs from 292 to 464 um on P35's
   final database, the next at 181 um)
#. make room in each grown cell's row by moving the neighbours on one side
   along the row as far as the nearest gap, never past a fixed cell, a
   blockage or the row's end; a trial on run P12's final database without
   this put a grown register 250 um away, whose SRAM output then drove 0.14 pF
   against its limit of 0.06 pF. The legalizer then runs with every other
   cell held, and the stage stops if a held cell moved.
#. take up the wires of every net on a changed or moved cell, and of every
   signal net with a Metal2 wire within 1 um of a listed sign-off DRC marker,
   and route those nets (incremental global route, then the detailed router, which keeps the
   other nets' wires), antenna rounds as in the route step, fill, extraction
   and the reports ``reports/routed_eco.*``; the stage stops on any routing
   violation

The one listed marker is the M2.b (Metal2 space or notch, 0.21 um) of
release candidate P41 at (1709.28, 720.12) beside ``u_lists.u_list0_1``: the
final stage's route of ``u_feeder.write_pointer[27]`` steps one track west
in two Metal2 jogs whose centres lie 0.245 um apart, so that two inner
corners of the one net stand 0.205 um apart, a notch that the router's rules
do not hold. Its nets, ``_17052_`` and ``u_feeder.write_pointer[27]``, routed
again in trial T42, and sign-off found no marker there. A point that no
longer meets a net is reported in the stage's log and changes nothing.

The flow's timing reads 0.05 to 0.1 ns below sign-off's on the same layout
(runs P11 and P12), but flat timing reads what the flow reads, and the route
of the changed nets costs some of what sizing gains: on trial T42, with the
earlier target of 0.05 ns, the route round the new diodes took a collector
queue path from +0.064 ns after sizing to -0.012 ns, in the flow and in
``check-flat-timing`` alike. The target of 0.20 ns leaves twice that loss;
trial T43 ended at +0.024 ns in the flow (the input ``rst_n`` through its
reset cells), +0.150 ns in flat timing and +0.180 ns in sign-off. Sign-off, the GDS,
the hand-off views and the top's own checks read the ``7_eco`` files; the
tile has no ECO hook and keeps ``7_final``.

Kit set-up
==========

``flow/lib/kit.tcl`` names the kit's views. Standard cells come from
``sg13g2_stdcell`` at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and SRAMs from ``sg13g2_sram``, whose fast view is
characterized at -55 C. Layer and wire resistance and capacitance are those
of the kit's flow platform (its ``setRC.tcl``, read where it is installed),
and extraction uses the platform's RCX rules. Tracks on Metal1 to Metal5 have
pitches of 0.48 um in x and 0.42 um in y, which match the cells' pins better
than the platform's own tracks. The script also lists the cells kept out of
mapping and repair, among them the clock gates and the latches. Fill uses
``sg13g2_fill_*`` without decap cells, whose Metal1 breaks rule M1.b.

Scan
====

Every flop is swapped for its scan twin at the floorplan, before the core is
sized, so the area and timing of placement include scan. The swap keeps the
instance name and connections, ties SCE to ``scan_en`` and SCD to the flop's
own Q. The place step stitches the chains by location after global placement.
The flops are cut into bands of equal count across y, one band for each
chain, and a chain runs out from its ports along the half of its band that
lies farther from them and back along the nearer half, so that both ends lie
near the pins. Within each half the flops are ordered up one column and down
the next. The tie that held ``scan_out`` low in the RTL is removed, and a
buffer at the last flop drives the port. The chain lengths go to
``reports/scan_chains.txt``. ``scan_replace`` is not used, since it crashes
on this kit once the power grid is built.

Tile outline
============

The tile's outline follows from its synthesized area, enlarged by the routed
growth of run P14's tile (16.2%) for repair buffers, the clock tree and hold
cells, at 50% utilization. Its height is 135 rows of die, so that two tiles
fill a column of the top:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Synthesized cells, synthesis buffers removed
     - 18,057 cells, 209,039 um2
   * - 1,347 flops from ``sg13g2_dfrbpq_1`` (49.0 um2) to ``sg13g2_sdfrbpq_1`` (63.5 um2)
     - 228,593 um2
   * - Core, 16.21% growth at 50%
     - 531,295 um2
   * - Margins, whole sites and rows (21 sites, 3 rows)
     - 10.08 um and 11.34 um
   * - Height, 135 rows of die less the margins
     - 487.62 um, 129 rows
   * - Width, area over height, up to whole sites of 0.48 um
     - 1089.60 um
   * - Die
     - 1109.76 x 510.30 um

In trial T15A the routed cells took 264,888 um2 of the core's 530,375 um2 of
rows.
All 153 signal pins lie on Metal3 along the east edge, 2.52 um apart, in the
order ``ld0``, ``ld1``, the clock, reset and test group, ``win`` and ``flag``,
with a gap on either side of the clock, reset and test group and before
``flag``. The west tiles are placed R0 and the east tiles MY, so the same
edge faces the spine in all four. The grid has Metal1 rails, Metal4 straps
1.8 um wide every 50.4 um and Metal5 straps 1.8 um wide every 37.8 um, and the
Metal5 straps are the supply pins, which the top crosses with TopMetal1.

Checks
======

The project's checks print a ``PASS`` or ``FAIL`` line for each item and
exit non-zero when any item fails. A missing input, tool or report section
fails the check. Every check has a fault target that gives it a deliberately
bad input and passes only when the check fails on the damaged items. The bad
inputs are damaged copies in ``build/faults/`` or committed cases in
``tests/cases/``. Reports go to ``build/LEVEL/reports/``, and a target that
takes ``LEVEL`` runs on the tile unless told otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - What it judges
     - Failing case
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` on the placed database, and as
       ``check-floorplan-routed`` on the level's last database in
       ``make signoff``. Utilization is the standard-cell area, fill
       excluded, over the rows less the hard blockages on them. Routed, it
       lies within one point of ``core_utilization``. Placed, it lies within
       one point of the derivation's placed figure, ``core_utilization``
       times ``placed_growth`` over ``growth_allowance``. No cell lies in a
       keep-out or a hard blockage, no macro in another's keep-out, every macro has its stated
       orientation, pins lie on their edges and layers, supply pins on
       ``supply_pin_layer``, every flop is a scan flop with SCD and an SCE
       from ``scan_en`` through buffers and delay cells, and the scan ports exist. The
       level's layers and the database's shapes stay within the locked
       limits' ``top_layer`` and ``top_supply_layer``. Every channel
       between two partitions, a gap between facing tile edges that no
       macro crosses, is at most 30 um wide. A level with fewer than two
       partitions prints ``N/A channels`` and counts it apart from the
       passes.
     - ``check-floorplan-fault``: ``tests/cases/flow_damage_floorplan.tcl``
       moves ``flag_valid`` to the north edge, turns one scan flop back into
       a plain flop and adds 2,000 buffers. The check must fail on
       ``pin_sides``, ``scan_flops`` and ``utilization`` (above the figure).
       ``tests/cases/flow_damage_utilization.tcl`` then removes a sixth of the
       cell area from the tile's logic gates, and the check must fail on
       ``utilization`` alone (below it).
       ``check-floorplan-channel-fault``: ``tests/cases/flow_damage_channel.tcl``
       moves ``u_tile1`` of the routed top three rows south and ``u_tile0``
       three rows north, which widens their channel from 22.68 to 45.36 um.
       The check must fail ``channels``, and every other item must end as on
       the undamaged database.
   * - (every stage log)
     - ``scripts/check_log.tcl``, as under Logs.
     - ``check-log-fault``: ``tests/cases/flow_bad_place.txt`` holds an
       ``STA-0366`` warning and lacks ``saved 4_place``, and the check must
       name both.
   * - ``check-async-reset``
     - ``scripts/check_async_reset.tcl`` on both synthesized netlists. A
       register whose asynchronous clear is not tied off must match the
       allowed patterns, so that a reset can never reach the logic in front
       of an SRAM pin register between clock edges. The top allows the early
       synchronizer stages, ``in_ready`` and ``out_valid``, and the tile
       allows none. A netlist without any register that has a clear pin
       fails.
     - ``check-async-reset-fault``: ``tests/cases/async_reset_bad.v`` clears
       an SRAM address register from the raw reset, and the check must fail on
       ``u_feeder.table_addr``.
   * - ``check-tile-scan``
     - Icarus shift simulation (``scripts/scan_shift.sv``) of the tile's
       final netlist, with the chain lengths from ``scan_chains.txt``. Every
       chain must pass. The run-time copy of the cell models gives Q a delay
       of 0.1 ns, because without delays a flop behind a deeper clock tree can
       take its neighbour's new Q at the same edge.
     - ``check-tile-scan-fault``: ``tests/cases/flow_cut_chain.tcl`` cuts
       chain 0 at its 300th flop, which must fail chain 0 while chain 1
       passes.
   * - ``check-tile-targets``
     - ``scripts/tile_targets.tcl`` on the tile's final database with its
       slow-corner SPEF (max RC). At least 90% of the register-file flops are clocked through a
       clock gate, and the ``reg_file_read`` group has no negative slack at
       the slow corner.
     - ``check-tile-targets-fault``: ``tests/cases/flow_ungate_reg_file.tcl``
       moves a quarter of the register-file flops to the root clock, which
       must fail ``gated_flops``.
   * - ``check-current-density``
     - ``scripts/check_current_density.py`` on the level's final database
       and the supply currents that sign-off's IR check wrote to
       ``build/signoff/LEVEL/ir/``. Every current record must match the
       layout, and no wire or via may exceed the technology LEF's DC current
       density limit.
     - ``check-current-density-fault``: ``tests/cases/flow_scale_current.py``
       raises the largest VDD wire current a thousandfold, which must fail
       that net and layer and nothing else.
   * - ``check-topmetal2``
     - ``scripts/check_topmetal2.py`` on the level's GDS. No shape lies on
       TopMetal2 or TopVia2 in the flattened layout. Shapes on TopMetal2 are
       also held to the kit's ``TM2_bR`` spacing rule.
     - ``check-topmetal2-fault``: ``tests/cases/flow_topmetal2_box.py``
       writes a small layout with one TopMetal2 box in a child cell, which
       must fail as one shape.
   * - ``check-antenna-strict``
     - ``scripts/antenna_strict.sh`` on the level's GDS, at 4 threads: the
       kit's antenna deck made stricter, so that a protection diode counts
       for a layer only where the net reaches it through that layer or those
       below. Every gate is then held to the kit's own limits without a
       diode (Ant.b 200, Ant.d 20). Each of the four edits of the deck must
       match exactly one line of the kit's text, and the edited deck is
       written next to the report at run time. ``scripts/antenna_markers.py``
       reads the marker database, and any marker fails. A report that is
       missing, unreadable, for another cell or short of any of the deck's 31
       rules fails too, as does an error in KLayout's log. Because the edits
       clear the diode flag, the deck's with-diode limits (Ant.e, Ant.f) are
       not applied.
     - ``check-antenna-strict-fault``: ``tests/cases/flow_antenna_wire.py``
       writes two gates on 130 um Metal2 wires (ratio 402.46). One has no
       diode, and the other's diode joins only through Metal3. The check must
       fail both (12 markers at 2 places), while the kit's own deck fails
       only the gate without a diode.
   * - ``check-reset-four-state``
     - Icarus four-state simulation (``scripts/reset_four_state.sv``) of the
       level's final netlist, the top with the tile's netlist and the SRAMs'
       functional models. From unknown registers, ``in_ready`` and
       ``out_valid`` fall as soon as ``rst_n`` falls and stay low through the
       reset and the synchronizer, ``in_ready`` rises after it, and the
       control outputs and tile flags hold no X or Z for 400 edges. The tile
       alone is judged on its reset hold and ``flag_valid``. Any compiler
       message other than the models' ``ifnone`` notice fails.
     - ``check-reset-four-state-fault``: ``tests/cases/flow_unreset_flop.py``
       ties off the reset of the flop behind ``out_valid`` in a copy of the
       top's netlist, which must fail ``reset_entry`` while ``in_ready``
       stays known.
   * - ``check-top-scan``
     - Icarus shift simulation (``scripts/scan_shift_top.sv``) of the top's
       final netlist with the tile's. The top's chains 8 to 11 take their
       lengths from the top's ``scan_chains.txt``, and chains 0 to 7, two
       for each tile, from the tile's. All 12 chains must pass.
     - ``check-top-scan-fault``: ``tests/cases/flow_cut_chain.tcl`` cuts
       the top's chain 9 at its 300th flop, which must fail chain 9 while the
       other 11 pass.
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl`` in one ``sta`` session for each of the slow
       and fast corners, over the top's and the tile's final netlists and
       the corner's SPEF of each (the tile's read for each of its four
       instances), in functional
       mode with propagated clocks. Every input must exist, the top must hold
       four tiles, at most 10 loaded drivers may lack parasitics, and the six
       worst slacks (setup and hold, overall, into the tiles and out of them)
       must be reported. Setup and hold must be at zero or above in
       ``func`` and ``shift`` at the slow, typical and fast corners.
     - ``check-flat-timing-fault``: a missing top SPEF must fail as a missing
       input, the tile's SPEF read in its place must fail the annotation,
       and the functional SDC with a 4.5 ns period and 0.2 ns of hold
       uncertainty must fail setup and hold.
   * - ``check-clock-tree``
     - ``scripts/clock_tree.tcl``, flat over both levels as above, in each
       mode and corner: insertion delay and skew from ``clk`` to the top's
       registers, to the SRAM clock pins and to each tile's registers, held
       to the limits of the specification (section Clocks, reset and test,
       Clock tree). Every SRAM clock pin must lie 0.7 to 1.0 ns ahead of the
       top's median at slow, and each SRAM's lead over its own pin registers
       is reported beside it. Figures go to ``clock_tree.txt``.
     - ``check-clock-tree-fault``: 4 pF added to ``u_tile0``'s clock input in a
       copy of the top's SPEF must fail that tile's lead on the top. The SRAM
       window failed on the release 1.1 layout (0.482 to 0.703 ns).
   * - ``check-sram-hold-cells``
     - ``scripts/sram_hold_cells.tcl`` on the routed top: the delay cells
       whose outputs reach an SRAM input through buffers and delay cells
       alone, at most 100.
     - ``check-sram-hold-cells-fault``: a copy of the routed top with 101
       delay cells put in front of SRAM address and data pins
       (``tests/cases/flow_add_sram_hold_cells.tcl``) must fail. The check
       also failed on the release 1.1 layout (730 cells).

At the top, the final database, netlist and SPEF that these checks read are
those of the routed ECO (``7_eco.*``); at the tile they are ``7_final.*``.

No SDC of either level sets a maximum transition (``set_max_transition``,
with ``-clock_path`` or otherwise), so there is no clock-path slew limit to
check and the project has no clock-path slew check.

Sign-off
========

``make signoff`` builds both levels from the committed files to GDS and their
views and judges them with ``signoff`` and with the project's checks, in this
order:

.. list-table::
   :header-rows: 1

   * - Step
     - Run
   * - 1
     - ``make LEVEL=pair_tile handoff``
   * - 2
     - ``signoff run signoff/pair_tile.toml``, shown and kept in
       ``build/pair_tile/reports/signoff.txt``
   * - 3
     - the tile's ``check-tile-scan``, ``check-tile-targets``,
       ``check-topmetal2``, ``check-current-density`` and
       ``check-reset-four-state``
   * - 4
     - ``check-tile-scan-fault``, ``check-tile-targets-fault`` and
       ``check-current-density-fault`` on the tile, then the tile's
       ``check-antenna-strict`` and ``check-antenna-strict-fault``
   * - 5
     - ``make LEVEL=pi0_veto handoff``
   * - 6
     - the hand-off faults (``handoff-sdc-fault``, ``handoff-manifest-fault``,
       ``handoff-lef-fault``, ``handoff-lef-antenna-fault``),
       ``check-floorplan-routed`` on both levels and
       ``check-floorplan-channel-fault``
   * - 7
     - ``signoff run signoff/pi0_veto.toml``, kept in
       ``build/pi0_veto/reports/signoff.txt``
   * - 8
     - the top's ``check-topmetal2`` and ``check-topmetal2-fault``
   * - 9
     - the top's ``check-current-density``, ``check-reset-four-state`` and
       its fault case, ``check-top-scan`` and its fault case,
       ``check-flat-timing`` and ``check-clock-tree`` with their fault cases
   * - 10
     - the top's ``check-antenna-strict``, last because it takes the longest
       (14 minutes in run P25C)

Each ``signoff run`` uses ``SIGNOFF_CORES`` cores (12) and writes to
``build/signoff/LEVEL/``, from which ``check-current-density`` reads the
currents. The verdict of ``signoff`` decides whether the run goes on.
``SIGNOFF PASS`` and ``SIGNOFF OPEN`` exit 0, the latter when everything that
fails is on the pending list. ``SIGNOFF FAIL`` and ``SIGNOFF ERROR`` stop
the run. Only ``SIGNOFF PASS`` signs a level off, so the outcome of a
completed ``make signoff`` is read from the two ``signoff.txt`` reports.

A project check that fails stops the run, except the routed utilization of
each level and the top's current density, four-state reset, scan shift, flat
timing, clock tree and stricter antenna deck. These run through
``scripts/pending_check.sh`` under the keys ``tile_utilization``,
``top_utilization``, ``current_density``, ``four_state_reset``,
``top_scan_shift``, ``flat_timing``, ``clock_tree`` and
``top_antenna_strict``. When
``signoff/pending`` has a row for the key, the check may fail without stopping
the run and prints ``PENDING``. A listed check that passes stops the run, so
that its row gets removed. The fault cases run without the pending list, so
a pending check must still fail its deliberately bad input.

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Run
   * - ``validate``
     - ``signoff validate`` on both configurations
   * - ``early``
     - ``signoff run --early`` on the level's placement, into
       ``build/signoff/LEVEL_early/``
   * - ``synth-top``
     - the top's synthesis
   * - ``early-top``
     - the top's synthesis, the tile's abstract and ``signoff run --early``
       on the top's netlist

Landing checks
==============

``make ci`` runs the landing checks, and ``.ci/run`` calls it after
installing ``make``, Tcl and tcllib where they are missing and checking that
``openroad``, ``yosys``, ``signoff`` and ``python3`` are there. It prints the
wall time of ``make ci``. The target runs, in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Run
   * - 1
     - ``signoff run`` on the top with ``lock``, ``design``, ``bench``,
       ``coverage`` and ``mutants``
   * - 2
     - ``signoff run`` on the tile with ``lock`` and ``design``
   * - 3
     - the tile through placement
   * - 4
     - ``check-floorplan`` and ``check-floorplan-fault`` on the tile
   * - 5
     - ``check-log-fault``
   * - 6
     - ``check-async-reset`` and ``check-async-reset-fault``, which
       synthesize both levels
   * - 7
     - ``check-topmetal2-fault``
   * - 8
     - ``signoff run --early`` on the placed tile
   * - 9
     - ``early-top``, with the tile's abstract from its placement unless the
       tile's final database is current

The other checks need routed levels and run under ``make signoff`` only.
``check-topmetal2-fault`` runs in both, since it reads a committed layout.
