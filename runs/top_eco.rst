======================
Top layout and its ECO
======================

P5's routed database was judged by ``signoff run --only
drc,lvs,routing,antenna`` once its GDS merged, and then taken through the ECO
stage (``flow/pi0_veto/eco.tcl``, run inside the final step) as run P5E.
Run P6 tried the electrical repair on the global routes of the route stage
instead, and was stopped.

P5 layout
=========

The GDS step had stopped on four SRAM kit cells without layout. They are
empty in the kit's own SRAM streams too (bit-cell corner and edge
placeholders), so the merge check now fails only on a cell that its stream
leaves empty. P5's layout then merged into 313 cells. The GDS is also written
without timestamps, since two builds of the same tile had given different
bytes.

.. list-table::
   :header-rows: 1

   * - Check (``signoff``, P5)
     - Result
     - Time (s)
   * - routing
     - PASS, 6 of 6
     - 873
   * - lvs
     - PASS, 13 of 13 (tiles and SRAMs as black boxes)
     - 2,802
   * - drc
     - PASS, 3 of 3 (density not checked)
     - 3,785
   * - antenna
     - FAIL, ``flag_bits[21]`` on Metal2 at ``hold9929/A``, ratio 221.57
       against 200
     - 75

The router's 476 DRT-0418 warnings (SRAM pins off the routing grid) left no
DRC, LVS or routing fault, so the log check now lists DRT-0418 as harmless,
and P5's route stage was stamped after its log passed that check. The
routed database is the one that the committed route step wrote.

ECO on the routed database
==========================

Two ways to repair the routed database in place failed.

- The resizer, run on the routed database, crashed in
  ``grt::GlobalRouter::getPinGridPositions`` while it buffered a net. After a
  global route in the same session it stopped instead with
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_32641_/Y' and net '_00980_' ... found route to 1 pins, expected 2``.
  Sizing, pin swaps and hold buffers worked. Electrical repair on Steiner
  estimates (parasitics source ``placement``) also worked, and it inserted
  120 buffers and resized 103 cells.
- The router cannot take up its own routes. With them kept, it stopped in
  its first pass with ``[ERROR DRT-1010] Unsupported non-orthogonal wire
  begin=(1189.92, 348.6) end=(1224.48, 349.44), layer Metal2 on net
  win_count\[8\]`` on 74 nets, each with a wire end that it had extended at an
  off-grid tile or SRAM pin. 1,740 nets of P5 carry such ends. With the routes
  of those nets and of the 1,356 nets that the repair changed cleared, it ended its first pass with
  305,455 violations (155,126 shorts on Metal3) against 11,892 for a route
  from nothing, and that run was stopped.

The ECO stage therefore repairs on the extracted parasitics, legalizes, and
routes every signal net again on the repaired placement with the route
stage's settings, antenna repair and fill.

Run P6
======

P6 moved the electrical repair into the route stage. After global routing it
ran ``repair_design`` with a 40% slew and capacitance margin, then the
incremental route and the usual timing repair. The repair inserted 173
buffers and resized 61 cells, and legalizing them moved cells by 46,274 um in
all (up to 208 um). After the timing repair and the incremental route the
slow corner read -13.219 ns, on a path through ``_31575_`` (``a221oi_1``)
with a slew of 4.86 ns on 0.250 pF. P6 was stopped in detailed routing and
the change was taken back out of the route stage.

Run P5E
=======

P5E is P5's routed database taken through the committed ECO stage (369a71c)
by ``make LEVEL=pi0_veto final``, then ``gds``. On the extracted routes the
stage found slews and loads over the limit on about 100 pins, and the
electrical repair resized 103 cells and inserted 120 buffers in 211 nets.
Sizing for setup resized 4 more and stopped short of its margin (RSZ-0062),
and the hold repair inserted 28 buffers. The new routes had no global-route
overflow (Metal2 33%, Metal3 37%, Metal4 12%, Metal5 19%) and no violation
after nine passes (11,488 after the first), and two antenna rounds left no
antenna net. The stage took 5,059 s on 6 threads.

.. list-table::
   :header-rows: 1

   * - After
     - Setup slow (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Slew, load and fanout violators
   * - P5, routed and extracted
     - -1.241
     - -6.332
     - -0.039
     - 175
   * - repair, on P5's routes
     - -0.275
     - not kept
     - +0.050
     -
   * - routed again and extracted
     - -4.131
     - -4.443
     - +0.043
     - 40

Hold, the antenna net and most slews are closed, but one collector path got
worse. ``_31566_`` (``a22oi_1``, in the collector's output multiplexer) sits
at y 604.8 um and its load ``_31567_`` at y 797.6 um, 193 um apart on either
side of an SRAM row of the east bank column. The route runs round the SRAMs
and loads the gate with 0.279 pF (slew 3.58 ns, 2.83 ns of delay), while its
Steiner estimate is about 0.03 pF, so neither the route step's repair nor the
ECO's electrical repair on estimates saw it.

.. code-block:: text

     2    0.279    3.578    2.831   11.061 ^ _31566_/Y (sg13g2_a22oi_1)
     1    0.004    0.480    0.722   11.783 v _31567_/Y (sg13g2_a21oi_1)
   ...
                                    -4.131   slack (VIOLATED)

P5E sign-off
============

``signoff run signoff/pi0_veto.toml -j 8`` on P5E gave ``SIGNOFF FAIL``
with 21 checks passed. DRC (2,405 s), LVS, routing, antennas, the grid,
placement, macros, parasitics, corners, crossings, constraints, exceptions
and the SDC pass, and ``levels`` finds the tile's own run (T6) on the same
GDS and RTL.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 498 s
           fail macros: 2 of 2776 macro inputs differ from the synthesised netlist:
           u_feeder.u_gain1.u_macro/A_CLK, u_feeder.u_gain0.u_macro/A_CLK
   FAIL  gatesim      12 of 24 items passed, 466 s
           fail final/test=workload,seed=1: ... expected ... energy 430 ..., got ... energy 852 ...

The synthesized netlist passes every bench run and the final one fails every
run from its first record, with wrong calibrated energies. Tracing the two
gain SRAMs' clock pins back through buffers ends at the collector's slot
clock gates (``u_collector.g_slot[1].u_gate.u_cell`` and ``g_slot[0]``),
while the other ten SRAMs reach ``clk``. The clock step taps each SRAM on
the tree net nearest in arrival and distance, and had picked gated branches.
It now takes only nets that the pin's own clock reaches through buffers, and
stops with an error when there is none. Rebuilt to the tree (4 threads),
all twelve pins trace back to ``clk`` and the tree's figures are unchanged
(setup +0.051 ns, hold +0.050 ns). Power and IR drop could not run, since
they simulate the workload on the final netlist, and the current-density
check has no currents to read.

The other failures are the timing described above (setup -4.839 ns with
maximum RC, 11 endpoints), 27 slew and 30 load pins over their limits, one
clock pin at 164 ps against 150 ps at the typical corner, the removal check
of ``rst_n`` in shift mode (-0.019 ns at fast), three collector registers
that the RTL check left undecided, and the record check, since
``runs/signoff.csv`` has no row for the top. Four reserved output bits
(``out_data[41:38]``) failed the structure check as constant outputs. The
interface gives them as 0, so they are now allowed, and ``signoff --only
structure`` passes.

The project's own checks on P5E's final netlist pass: the scan shift through
all twelve chains, the four-state reset (9 items), TopMetal2 (no shape) and
flat timing. Flat timing over the top's and the tiles' netlists and SPEF
reads the same worst slacks as the top's own final report.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, flat (ns)
     - Setup, top's report (ns)
     - Hold, flat (ns)
     - Into the tiles, setup / hold (ns)
     - Out of the tiles, setup / hold (ns)
   * - slow
     - -4.131 (TNS -4.265)
     - -4.131 (TNS -4.443)
     - +0.058
     - +1.416 / +1.022
     - +1.677 / +0.256
   * - fast
     - +2.151
     - +2.174
     - +0.043
     - +3.254 / +0.293
     - +2.886 / +0.094

Sign-off reads -4.839 ns, because it times the slow corner with the RC
extraction scaled by 1.12.

Run E2, buffering the detoured nets
===================================

E2 tried to give the ECO stage the nets that its Steiner estimates miss. On
P5's extracted routes it took every driver of a net over the slew or load
limit (68) and put an ``sg13g2_buf_8`` beside it, before the same repairs and
the same fresh route as P5E. The route was clean (no violation, three antenna
rounds), but the new routes sent other nets of the collector's output
multiplexer round the SRAM rows, and the slow corner read -18.886 ns
(TNS -36.879 ns), with hold -0.052 ns at fast.

.. code-block:: text

     2    0.303    5.852    4.488   10.368 ^ _31572_/Y (sg13g2_a221oi_1)
     1    0.397    5.085    4.003   15.322 ^ _31720_/Y (sg13g2_a22oi_1)
     1    0.277    3.431    5.021   20.343 v _31721_/Y (sg13g2_nand2_1)
     1    0.310    4.117    4.561   24.903 ^ _31735_/Y (sg13g2_a22oi_1)

Every fresh route detours a different set of these nets, so buffering the
ones that detoured last time does not converge. The cause lies in the
placement: cells of the collector's output multiplexer sit in the east bank
column on both sides of an SRAM row, and their nets must go round the SRAMs.
The change was not committed. The next step is to keep the collector's cells
in the centre column (a placement region, or a blockage of the bank columns
to cells other than the banks' own) and route again, which needs the route
and final stages.

Run P7
======

P7 builds the committed flow with the clock fix (00f9a5a) from the tree on:
the tree gives setup +0.051 ns and hold +0.050 ns at 6 threads, as in P5,
and global routing gives -1.409 ns before repair and -0.562 ns after it
(hold +0.017 ns at fast), against -1.695 and -0.264 ns in P5, with no
overflow. Its detailed routing was cut short by the end of the session, so it
has no routed, final or sign-off figures.

Placement experiments N1 to N3 and C1
=====================================

These were judged at placement, by the signal nets whose cells lie above and
below an SRAM row inside the row's span, so that their wire must run round
the row. The counts of N1 and N2 come from a first form of that count; its
committed form is ``scripts/row_crossings.py``, which gives 252 such nets
for P5's (and P7's) placement where the first form gave 260. None of the
changes below was committed.

- N1 moved the north pair of banks up by 72 um, so that their channel lay
  27 um below the middle of the north tiles' load pins rather than 99 um,
  the outline unchanged. The band between the pairs then opened to 70 um and
  took cells that joined both pairs' channels: 588 nets across a row.
- N2 was N1 with that band blocked: 295 nets, and the placer stopped with
  GPL-0302, since the spine lost the free area of the feeder band above the
  banks.
- N3 ordered the top's scan chains row by row instead of column by column.
  The chains of P5 already had no hop across a row (0 of 4,638, 82,970 um in
  all, by the same script), and the count was unchanged.
- C1 blocked the corners beside the north tiles, between the feeder SRAMs
  and the tile columns above the north banks: 271 nets across a row, and
  GPL-0302 again.

So the crossings are not a matter of the pair positions or the chains. They
are gates of the collector's output multiplexer and of the crossbar's write
data that serve two bands of one bank column, and the two things that matter
for timing are the clock tree and the collector's multiplexer, both changed
in P8.

Run P8, route stage
===================

P8 rebuilds the top from synthesis with the flow of b636b29: the clock fix of
00f9a5a, the tree split at the SRAM rows, and the shared repair on
global-route parasitics. Its placement is P7's, bit for bit. The split gave 76
tree nets a second buffer; by ``scripts/row_crossings.py`` the tree nets with
their driver in a row's span and sinks beyond it went from 29 (P7's tree) to
2, both ending within 75 um of the row's end towards the middle. After the
tree, setup was +0.024 ns and hold +0.051 ns at fast.

The route stage (5,754 s on 6 threads) read -2.694 ns at its global routes
and -8.273 ns after the repair and the incremental route, all of it one path
into ``u_collector.out_data[45]``: gates of the collector's output
multiplexer in the north channel of sector 3 (y 578 to 608 um) and in the
feeder band (y 798 um) on either side of ``u_list3_1``, whose nets carried
0.185 to 0.238 pF. The next worst endpoint was at -0.007 ns. Global routing
had no overflow (Metal2 32%, Metal3 36%, Metal4 12%, Metal5 17%), and
detailed routing ended with no violation after three antenna rounds.

Run M1, the multiplexer moved to the middle column
==================================================

M1 took P8's tree and moved the gates whose every load lies in the fan-in of
``u_collector.out_data`` and that sat inside a bank column's span (396 of 835)
to the edge of the spine's middle column at the same height, then ran the
route stage's global route and repair. The legalizer moved cells by at most
50 um.

.. list-table::
   :header-rows: 1

   * - At global route
     - P8
     - M1
   * - before repair, setup slow (ns)
     - -2.694
     - -0.554
   * - after repair and incremental route, setup slow (ns)
     - -8.273
     - -0.030
   * - hold fast (ns)
     - +0.050
     - +0.042

The move went into the ECO stage (86e8d1b), which routes every net again,
since P8's route stage had ended by then.

Run E3, the new ECO stage on P5
===============================

E3 took P5's routed database through the ECO stage of b636b29 (repair on the
ECO's own global routes, the removal of ``rst_n`` timed, no multiplexer move)
on 4 threads. The electrical repair on Steiner estimates inserted 120 buffers;
the ECO's global routes read -1.311 ns, repair brought them to -0.150 ns, and
routing ended with no violation after two antenna rounds.

.. list-table::
   :header-rows: 1

   * - After
     - Setup slow (ns)
     - Hold fast (ns)
   * - P5, routed and extracted
     - -1.241
     - -0.039
   * - repairs on P5's routes
     - -0.275
     - +0.050
   * - the ECO's global routes
     - -1.311
     - -0.038
   * - repair on them
     - -0.150
     - +0.048
   * - routed again and extracted
     - -1.152 (TNS -1.194)
     - -0.058

The worst setup path is the same multiplexer (``_31594_`` on 0.246 pF), and
the worst hold path runs from ``u_tile2/flag_bits[4]`` into
``u_collector.g_slot[2].flags[36]``. The removal check of ``rst_n`` at the
synchronizer reads +0.182 ns. Eight pins were over the slew limit and six over
the load limit in the flow's view. Against P5E (-4.131 ns) the repair on the
new global routes gained 3 ns; the hold drift of 0.106 ns from global to
detailed routing led to a hold margin of 0.15 ns for that repair (f3b41a1).

Run P8, final stage
===================

P8's routed database (extracted: -12.318 ns setup at slow, -0.218 ns hold at
fast) went through the ECO stage three times.

.. list-table::
   :header-rows: 1

   * - Try (flow)
     - Repairs on the old routes, then
     - ECO's global routes, setup slow (ns)
     - After the repair on them (ns)
     - Outcome
   * - 1 (86e8d1b and f3b41a1)
     - move ahead of the repairs, hold margin 0.15 ns on the new routes
     - -14.690
     - repair stuck at -13.379
     - stopped: 1,579 hold endpoints under the margin, the hold repair cycling on ``u_tile0/ld0_data[3]``
   * - 2
     - move after them, repair_design on the new routes, margin 0.08 ns
     - -1.115
     - -0.168 in the repair's view
     - DPL-0036: 13 of repair_design's ``wire`` buffers could not be legalized
   * - 3 (18022af)
     - move after them, no repair_design on the new routes, margin 0.08 ns
     - -4.074
     - +0.052 in the repair's view, -11.746 after legalization and the incremental route
     - stopped at the end of the session in the global routing after the antenna repair (about 55 min there)

The electrical repair on Steiner estimates inserted 177 buffers in 320 nets
in try 1, after the move, and 180 in 319 nets in tries 2 and 3, before it, so
the order of the move did not change that repair. The comment in
``flow/pi0_veto/eco.tcl`` of 18022af that tied try 1's -14.690 ns to those
buffers was wrong, and only its comment was changed afterwards; the stage's
commands are those of 18022af. In the route stage and in try 3 the same thing
happened: the timing repair on global routes reached -0.420 ns and +0.052 ns
in its own view, and the legalization and incremental route that follow it
took the slack to -8.273 ns and -11.746 ns, the legalizer moving cells by up
to 238 um (70,659 um in all) in try 3. M1 did not show it. Its cause is not
found yet; the repair's buffers landing across an SRAM row from their nets is
the first thing to look at.

Runs D1 to D3, where the slack goes after the repair
====================================================

D1 to D3 take P8's tree through the route stage's diodes, global route and
repair on global routes, and record every cell's place before and after the
legalization that follows the repair (scripts in the run's folder, not
committed).

- D1, the route stage's own commands, gives its figures exactly: -2.694 ns
  before the repair, -0.420 ns after it, -8.273 ns after the legalization and
  the incremental route. The legalization moved 868 cells by more than
  20 um, the largest by 238 to 250 um straight up, from the north bank
  channel of sector 0 (y 563 to 593 um) to the feeder band (y 797 to 831 um),
  across ``u_list0_1``: tie cells, the antenna diodes at the tile's pins,
  inverters and buffers. Each such cell leaves its net running round the
  SRAM row.
- D2 limited the legalizer to 240 um across and 30 um up or down at both of
  the stage's legalizations, and the first one, after the diodes, stopped
  with DPL-0036 on diodes at the tile's pins.
- D3 limited only the legalization after the repair, which stopped with
  DPL-0036 on 122 cells, of the collector, the crossbar, the feeder and the
  north banks among them: the repair's buffers and upsized cells leave the
  bank channels with no free site within 30 um of their cells, so the
  legalizer finds room only across an SRAM row.

So the bank channels, 50 um of cells between each pair of banks, are full
once the tree and the repairs have been added, and every legalization spills
their cells across the rows. That is also what P6 showed (cells moved by up
to 208 um after its repair). The channels need room for the repairs (wider
channels, or a partial blockage there during global placement), and the
top's legalizations a vertical limit below the height of an SRAM row with
its halos, so that a cell that does not fit fails loudly instead of crossing.

Run X1, room in the channels
============================

X1 put a partial placement blockage at 50% over each of the four bank
channels (not committed). The global placer warned that its target density of
0.74 was too low for the free area left (GPL-0302), and the legalizer after
placement stopped with DPL-0036 on 701 cells. The spine has no area to spare
at the outline of the specification's utilization: the room that the repairs
need in the channels has to come from the floorplan (wider channels, or fewer
cells drawn into them), which changes the outline or the spine's partition.

Run P9, slot flag registers fixed in the centre column
======================================================

Reading P8's placement for the one path that D1 followed
(``u_collector.out_slot[0]`` to ``out_data[45]``) showed where the
collector's output multiplexer went long: its 192 slot flag registers
(``u_collector.g_slot[k].flags[b]``, three slots of 64 bits) were placed at
the tiles' flag pins, in the spine's four corners (sector 0 at x 1218 to
1263 um, y 818 to 917 um; sector 1 at y 569 to 815 um on the west side;
sector 2 at x 2868 to 3022 um, y 569 to 607 um; sector 3 at x 2984 to
3026 um, y 818 to 920 um), while ``out_data[45]`` leaves at (2137.68,
20.79) um. Each output bit's multiplexer thus spanned up to 1.75 mm across
SRAM rows. The channels being full (D1 to D3, X1) was what the legalizer
showed after the repair, not the first cause of the miss.

P9 (66a1be3) fixes the 192 registers, FIRM, in an array of 280.80 x
117.18 um in the centre column at (1976.16, 238.14) um, between the
collector's select registers and ``out_data``: one column of three-flop
groups a sector, 76.8 um apart, on every other row, so that only the flag
inputs cross the spine. The floorplan step stops unless it finds exactly
192. The tile views are those of T7; every other file is that of P8.

.. list-table::
   :header-rows: 1

   * - Stage
     - P8 setup, slow (ns)
     - P9 setup, slow (ns)
     - P9 hold (ns)
   * - placement (ideal clocks)
     - -0.251, TNS -4.084
     - +0.214, TNS 0
     - -0.712 (ideal, indicative)
   * - clock tree
     - +0.024
     - +0.065
     - +0.051 slow, +0.050 fast
   * - route stage, global routes before repair
     - -2.694
     - -0.660
     - -0.029 slow, -0.131 fast
   * - route stage, after repair, legalization and incremental route
     - -8.273
     - -0.073, TNS -0.264
     - +0.052 slow, -0.002 fast
   * - route stage, routed
     - 0 router violations
     - 0 router violations
     -
   * - ECO stage, routed and extracted (nominal RC)
     - -12.318
     - -0.217
     - -0.033 slow, -0.029 fast
   * - ECO stage, after its repairs, legalization and incremental route
     - -11.746 (third try, then stopped)
     - -0.055, TNS -0.122
     - +0.141 slow, +0.072 fast
   * - final, routed and extracted (nominal RC)
     - not reached
     - -0.075, TNS -0.102
     - +0.121 slow, +0.059 fast
   * - sign-off (slow with max RC, fast with min RC)
     - not run
     - -0.218, 23 of 10,494 endpoints, 0.879 in all
     - +0.057 fast

Other figures of P9: at placement ``out_data[45]`` had +0.610 ns and the
flag registers' inputs +5.5 ns; ``check-floorplan`` passed (44.3%, 46.3% with
repair buffers; channels 22.68 um); ``signoff run --early`` on the placement
gave PARTIAL with its four checks passed. ``scripts/row_crossings.py`` on the
tree counts 241 signal nets across an SRAM row (P8 258), no scan hop and two
clock nets, so the crossings changed little while the slack changed by
8 ns. The route stage took 3,622 s at 6 threads (P8 5,754 s): global route
37 s with no overflow (Metal2 31.3%, Metal3 35.1%, Metal4 11.2%, Metal5
14.6% used), a repair of 32 buffers, 30 resized cells and 210 hold buffers,
and detailed routing with no violation after its antenna rounds.

The ECO stage (1,884 s) repaired slews and loads on Steiner estimates
(112 buffers in 176 nets, 10 cells resized), inserted 25 hold buffers on the
extracted parasitics, moved 109 of the 763 gates in the fan-in of
``out_data`` out of the bank columns by 9,268 um in all, and after its global
route repaired timing with one buffer, 4 resized cells and 158 hold buffers;
80, 12 and 1 antenna diodes went in over three rounds, and detailed routing
ended clean. The GDS step took 13 s.

P9 was built by ``make signoff`` in a clean clone of 8ddadfd on a new
machine: both levels from synthesis, the tile with T6's figures (+0.675 ns
setup, +0.084 ns hold, 265,646 um2, ``SIGNOFF PASS`` with 27 checks; its
views were not compared byte for byte with T7's, which went with the old
machine), and the top's stages to the route stage with
the same figures as the first try of P9, whose ECO stage was lost with the
old machine. The top's ``signoff`` run took about 17 minutes at 12 jobs (DRC
966 s) and ended ``SIGNOFF FAIL``, which stopped ``make signoff``:

- open: setup -0.218 ns at slow with max RC (``in_data[6]`` to
  ``u_feeder.u_phi.address_pin[6]``; ``out_ready`` to
  ``u_collector.staged_record[11]`` through three ``sg13g2_buf_1`` fanout
  buffers of 0.43 to 0.59 ns each); 14 driver pins over their load limit at
  slow, worst ``u_lists.u_list0_0.read_data[27]`` at 388.5 fF against
  300 fF, all on nets from the list registers and the crossbar to the tiles;
  no record row;
- failed only because their pending rows were stale: gatesim, equivalence,
  the RTL check, power (115.6 mW, 20.6 mW of it in the clock), IR drop
  (0.114%, limit 2.0%) and clocks (clock-pin slew 67 ps at typical) all
  passed their items;
- passed: DRC, LVS (tiles and SRAMs as black boxes), routing, antennas,
  grid, structure, crossings, macros, constraints, corners, parasitics, the
  bench, coverage and mutants; hold +0.057 ns at fast in both modes.

The project's own checks of the top were then run by hand in that clone,
each with its failing case: TopMetal2 (0 shapes), current density (worst
0.333 of the DC limit, VSS Metal1), the four-state reset and the twelve-chain
scan shift passed. The flat timing check, which read each level's nominal
SPEF, one corner a session, gave +0.041 ns setup at slow (+1.958 ns into the
tiles, +1.759 ns out of them) and +0.058 ns hold at fast, against the top's
own final report of -0.075 ns and +0.059 ns at the same nominal RC with both
corners in one session, and sign-off's -0.218 ns at max RC.

So the final stage was judged at the wrong RC: the flow extracted once at
the kit's nominal rules and timed both corners with it, while sign-off times
the slow corner with capacitances 1.12 times nominal, which costs about
0.26 ns on these paths and puts the long nets from the list registers over
their load limit. The next run repairs at the sign-off corners' RC.

Run P10, the ECO at the sign-off corners' RC
============================================

P10 (30a3379) ran the top's final stage again on P9's routed database, in
the same clone, with the ECO extracting at the sign-off corners' RC, its
estimates at the corners' layer RC, the drivers over their load limit sized
up (9 cells, and 2 flops already at their largest drive buffered with
``sg13g2_buf_8``) and one more sizing pass on its global routes. The stage
took 2,203 s.

.. list-table::
   :header-rows: 1

   * - Point in the ECO stage
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - routed and extracted (max RC at slow)
     - -0.716
     - -0.037 (RC wrong, below)
   * - after the repairs on the routed parasitics and the move
     - +0.062
     - +0.050
   * - ECO's global routes
     - -0.456
     - +0.018
   * - after the repair on them (63 buffers, 68 resized, 157 hold buffers)
     - -0.125
     - +0.076
   * - after the sizing pass (11 resized, 1 hold buffer)
     - +0.005
     - +0.080
   * - final report
     - -1.119 (RC wrong, below)
     - +0.038

Detailed routing ended with no violation after three antenna rounds. The
final report's -1.119 ns (TNS -166 ns) was wrong: the corner SPEFs were
scaled with OpenRCX's ``adjust_rc``, which, within one session, scales from
the factors of its earlier calls. A test on P10's final database gave, for
factors of 1.12, then 0.88/1.12, a second extraction and 1.12 again, files at
1.12, 0.786 and 1.4255 times nominal, so the final report timed the slow
corner at 1.4255 times nominal capacitance, and the ECO's fast corner ran at
0.786 times nominal instead of 0.88 (its slow corner, the first call, was
right). Timed again with files whose capacitance unit carries the factor,
P10's final database reads -0.227 ns at slow with max RC (one endpoint,
``in_data[4]`` to ``u_feeder.u_phi.address_pin[4]``, behind a 0.709 ns hold
buffer on the input and two ``sg13g2_buf_1`` fanout buffers of 0.75 and
0.94 ns; the next endpoints have +0.018 ns), +0.024 ns at nominal, +0.044 ns
hold at fast, and 8 pins over their load limit at slow (worst
``u_lists.u_list3_1.read_data[46]``, 0.36 pF against 0.30). No GDS or
``signoff`` run was made of P10. A ``make signoff`` of 30a3379 in a fresh
clone, started beside it, was stopped in the top's route stage once this
fault was found, and gave no figures.

Run P11, corner SPEFs by their capacitance unit
===============================================

P11 (57ae08d) is ``make signoff`` run again in the clone of P9 after the
corner SPEFs were written with the corner's factor in their capacitance unit
and the ECO's repairs on its global routes were given a setup margin of
0.2 ns. The stage keys left synthesis to the route stage of both levels as
they were; the tile's final stage, GDS, views (byte for byte those of T8,
LEF and Liberty) and ``signoff`` run again (``SIGNOFF PASS``, 27 checks; the
register-file read slack is +2.176 ns at max RC), then the top's final stage
(1,643 s), GDS, ``signoff`` at 8 jobs and the own checks.

.. list-table::
   :header-rows: 1

   * - Point in the ECO stage
     - Setup, slow, max RC (ns)
     - Hold, fast, min RC (ns)
   * - routed and extracted
     - -0.716
     - -0.033
   * - after the repairs on the routed parasitics (166 buffers in 237 nets; 9 drivers sized and 2 buffered for load; 24 resized; 41 hold buffers) and the move
     - +0.062
     - +0.050
   * - ECO's global routes
     - -0.456
     - +0.019
   * - after the repair on them (93 buffers, 105 resized, 164 hold buffers)
     - -0.091
     - +0.070
   * - after the sizing pass (37 resized, 2 hold buffers)
     - +0.083
     - +0.080
   * - routed (0 violations after one antenna round) and extracted
     - -0.360, TNS -0.424
     - +0.055
   * - ``signoff``
     - -0.306, 1 of 10,494 endpoints
     - +0.072 (both modes)

The top's ``signoff`` run ended ``SIGNOFF OPEN``: 27 checks passed (DRC in
1,052 s without the density rules, LVS, routing, antennas, gatesim,
equivalence, the RTL check, power 115.8 mW, IR drop 0.114%, clocks with a
clock-pin slew of 61 ps at typical, crossings, structure, the bench,
coverage and mutants), and three are open:

- setup: one endpoint, ``in_data[4]`` to ``u_feeder.u_phi.address_pin[4]``,
  at -0.306 ns. The path runs through a hold buffer on the input
  (``sg13g2_dlygate4sd3_1``, 0.70 ns) and two ``sg13g2_buf_1`` fanout
  buffers of the placement's repair that drive 0.175 and 0.141 pF to the
  feeder registers 300 to 660 um away (0.86 and 0.97 ns). At the ECO's
  global routes the whole design had +0.083 ns, so this path lost at least
  0.44 ns between those routes and extraction; the sizing that would take
  it back (the two buffers to a stronger drive) needs a repair on routed
  wires, which the ECO cannot do without routing every net again.
- load: 16 pins over their limit at slow. The worst,
  ``u_lists.u_list0_1.u_macro/A_DOUT[46]`` at 165 fF against 64 fF, is a
  fault of the ECO's load pass: that SRAM output, over its limit after the
  first extraction because its register ``read_data[46]`` stands 300 um away
  in the middle column, was given a ``sg13g2_buf_8``, which the pass placed
  at the macro's origin instead of at its pin. Next is ``place6953`` at
  383 fF against 300 fF, a fanout buffer of the crossbar's ``write_data[32]``
  that drives list registers across an SRAM row, which the ECO's new routes
  lengthened after its load pass.
- record: no row of the top in ``runs/signoff.csv``.

After the top's ``signoff`` run, ``make signoff`` went on through the
project's own checks and ended with status 0: TopMetal2 (0 shapes),
current density (passes), the four-state reset, the twelve-chain scan shift
and the flat timing check passed, each failing case failed as it should. The
flat timing check, now on each level's corner SPEF, read -0.321 ns setup at
slow with max RC (+1.669 ns into the tiles, +1.614 ns out of them) and
+0.052 ns hold at fast with min RC (+0.213 ns into the tiles, +0.247 ns out
of them); the top's own final report read -0.360 ns and +0.055 ns, and
``signoff`` -0.306 ns and +0.072 ns.

Run P11C, P11 from a clean clone
================================

P11C is ``make signoff`` in a fresh clone of 57ae08d, from nothing: it
rebuilt both levels and ran to its end with status 0. Its hand-off GDS, LEF,
Liberty views and netlists of both levels are byte for byte those of P11
(SHA-256 compared; the SPEF files carry their date), its final report, its
``signoff`` verdicts (tile ``SIGNOFF PASS``; top ``SIGNOFF OPEN``, setup
-0.30638 ns on one endpoint, 16 pins over their load limit) and its flat
timing (-0.321 ns, +0.052 ns) are P11's.

Run P12, the load buffer at its pin and a wider sizing margin
=============================================================

P12 (8cf1e9e) puts the ECO's load buffers at the driver's pin and sizes cells
on the ECO's global routes to a margin of 0.5 ns. It is ``make signoff`` in a
clone of 8cf1e9e whose build folder was copied from P11's, so that the stage
keys rebuilt only the top's final stage and what follows it; it was not
built from a clean clone.

.. list-table::
   :header-rows: 1

   * - Point in the ECO stage
     - P11 setup, slow (ns)
     - P12 setup, slow (ns)
   * - ECO's global routes
     - -0.456
     - -0.475
   * - after the repair on them
     - -0.091
     - -0.092 (100 resized, 156 hold buffers)
   * - after the sizing pass
     - +0.083 (margin 0.2 ns)
     - +0.209 (margin 0.5 ns, 225 resized, 3 hold buffers)
   * - routed (0 violations after two antenna rounds) and extracted, max RC
     - -0.360, TNS -0.424
     - -0.114, TNS -1.006 (``u_collector.arrived[96]`` to the queue entries; ``in_data[4]`` at -0.059)
   * - ``signoff``
     - -0.306, 1 endpoint
     - -0.0117, 1 endpoint (``in_data[4]`` to ``u_feeder.u_phi.address_pin[4]``)

The final stage took 2,232 s. In ``signoff`` the SRAM output over its limit
in P11 is gone, and 10 pins are over their load limit at slow (5 at
typical, 1 at fast), worst ``u_lists.u_list3_1.read_data[44]`` at 396 fF
against 300 fF: list registers (``sg13g2_sdfrbpq_1``) and gates whose nets
were under their limit on the routes that the load pass read and are over
it on the routes that the ECO lays afterwards.

P12's ``make signoff`` ran to its end with status 0: the own checks passed
(current density worst 0.352 of the limit, VSS Metal1) and failed their
faulty cases. The flat timing check read -0.114 ns setup at slow with max RC
(+1.872 ns into the tiles, +1.583 ns out of them) and +0.056 ns hold at fast
with min RC (+0.221 ns into the tiles, +0.259 ns out of them), the same as
the top's own final report; ``signoff`` read -0.012 ns and +0.065 ns. So
on the flow's extraction both the final report and the flat timing check
read about 0.05 to 0.1 ns below ``signoff``, which extracts the layout again
(P11: -0.360 and -0.321 against -0.306 ns); the cause was not looked into.

What the next run needs: the last endpoint and the ten overloaded pins are
on nets whose routes the ECO lays after its last look at routed wires. Its
load pass and setup sizing read the route stage's wires, and its repairs
after its own global route read estimates that came out up to about 0.45 ns
short on paths through weak drivers, and under the load limit on nets that
were over it once routed. Repairs made on the ECO's own
detailed routes would close both, but the router cannot take up its own
routes for such a repair (``DRT-1010``), so that needs either a way to
reroute only the touched nets or load and sizing margins on the estimates
for the drivers that showed the shortfall.

Routed ECO trials R1 and R2
===========================

Before the ECO's repairs were changed again, the shortfall of the estimates
was measured on P12's final placement: its final database with every signal
wire taken up, global routed with the route stage's layer adjustments, and
the loads and slack read from those routes against the final extraction at
slow with max RC, in one scratch session.

.. list-table::
   :header-rows: 1

   * - Net's driver
     - Extracted wire (pF)
     - Global route (pF)
   * - ``u_lists.u_list3_1.read_data[44]`` (list register)
     - 0.383
     - 0.268
   * - ``u_lists.u_list3_1.read_data[46]``
     - 0.355
     - 0.118
   * - ``_26232_`` (``sg13g2_inv_1``)
     - 0.332
     - 0.154
   * - ``fanout8656`` (``sg13g2_buf_1``, on the ``in_data[4]`` path)
     - 0.163
     - 0.109
   * - ``_25726_`` (``sg13g2_nand2_1``, on the collector's worst path)
     - 0.142
     - 0.056

The worst setup slack read +0.170 ns on the global routes and -0.114 ns
extracted. No margin on the estimates covers ratios of 1.4 to 3, so the
repairs now run on the extraction itself, in a stage after the final one
(``flow/steps/routed_eco.tcl``, ``make LEVEL=pi0_veto eco``), which changes
only the cells that need it and routes only their nets. The router, which
could not take up its own routes in P5, kept every other net's wires here.

Both trials read P12's final database (8cf1e9e) in a scratch folder.

- R1, the stage's first form (not committed): 10 drivers sized for load and
  6 cells for setup (``sg13g2_buf_1`` to ``_4`` and ``sg13g2_nand2_1`` to
  ``_2`` on the paths of the collector queue and of ``in_data[4]``), in 77
  trials; the flow's timing went from -0.114 to +0.131 ns before routing.
  With every other cell held, the legalizer moved all 16 grown cells, some
  far: ``u_lists.u_list3_1.read_data[14]`` by 250 um, two inverters by about
  100 um. The route of the 47 nets on them ended with 0 violations after one
  antenna round, and the extraction read +0.119 ns setup at slow and
  +0.054 ns hold at fast, but the SRAM output ``u_lists.u_list3_1.u_macro/A_DOUT[14]``
  now drove 0.14 pF against its limit of 0.06 pF, on its new route to the
  moved register.
- R2 (the scripts of 40443b4): the same sizes, and room made in each grown
  cell's row by moving neighbours along it. 60 cells moved by 38.88 um in
  all, the farthest 1.92 um; 162 nets were routed again, from 1,186
  violations after the router's first pass to 0 after its fifth, with no
  antenna round, in about 20 minutes in all. The extraction read +0.105 ns
  setup at slow (TNS 0) and +0.056 ns hold at fast, with no pin over its
  load limit; the flow's fanout report lists the same seven pins as P12's
  final report, which sign-off's fanout check passes.

``signoff run signoff/pi0_veto.toml --only parasitics,corners,slack,electrical``
on R2's database (in a scratch clone of 40443b4, with P12's tile) passed
parasitics and corners and read setup +0.179 ns and hold +0.065 ns; slack and
electrical then failed on one item each, the pending rows for the top's slack
and load, under which nothing failed any more, so those rows were removed
(60ac678). The other groups were not run on R2.

Run P13
=======

P13 is ``make signoff`` from a fresh clone of e522e85, whose flow is P12's
(8cf1e9e; the commits between them change records and documents only). It
rebuilt both levels from nothing with ``SIGNOFF_CORES=8``, beside another
run. The tile's GDS is the same as in T8 and P11 to P12 (SHA-256
``b1003cff...``) and it passed sign-off again. The top's synthesized
netlist, final DEF and netlist, GDS, LEF and slow Liberty view are byte for
byte those of P12, and ``signoff`` gave the same verdict and figures: OPEN,
27 checks passed, setup -0.0117 ns on one endpoint, hold +0.0647 ns, power
115.8 mW, with slack, electrical and record open. The top's route stage took
2,582 s and its final stage 2,446 s here, against 1,929 s and 2,232 s in
P12, since another run shared the machine. So P12's figures are reproduced
from a clean checkout.

Runs P14 and P14R
=================

P14 is ``make signoff`` from a fresh clone of f80206d, the flow with the
routed ECO stage and one copy of the load repair. Both levels were rebuilt
from nothing (``SIGNOFF_CORES=6``, beside P13 until P13 ended). The tile's
GDS is again ``b1003cff...`` and it passed sign-off. The top's final DEF and
netlist are byte for byte P12's, and its ``7_eco`` DEF and netlist byte for
byte R2's. The routed ECO stage took 471 s: 16 cells changed (10 for load, 6
for setup), 60 neighbours moved along their rows (farthest 1.92 um), 162 nets
routed again with 0 violations, and its extraction read +0.105 ns setup at
slow with max RC and +0.056 ns hold at fast with min RC, with no pin over its
load limit. ``signoff`` on the top then passed 29 checks and left only the
record open (no top row in ``runs/signoff.csv`` yet): setup +0.179 ns, hold
+0.065 ns, power 115.8 mW, IR drop 0.114%, clock-pin slew 60 ps. The own
checks passed and failed their faulty cases: current density worst 0.350 of
the limit (VSS Metal1), scan shift through 12 of 12 chains, four-state reset,
TopMetal2 unused, floorplan and channels; the flat timing check read
+0.155 ns setup at slow (+1.868 ns into the tiles, +1.583 ns out of them) and
+0.056 ns hold at fast. ``make signoff`` ran to its end, and its log holds no make error.

P14R is ``signoff run signoff/pi0_veto.toml --record -j 8`` on P14's build,
run from the project's own folder so that the lock check compared the locked
limits, with the pending rows for the record and for the clean-clone rebuild
removed. It ended ``SIGNOFF PASS pi0_veto`` with 30 checks passed; frozen,
rebuilt and faults are not applicable, and the record check wrote the 15
figures of the top to ``runs/signoff.csv`` instead of comparing them.

P14V is the same ``signoff run`` on P14's build without ``--record``, after the
top's figures had been committed to ``runs/signoff.csv``. It ended
``SIGNOFF PASS pi0_veto`` with 31 checks passed, the record check among them
(17 of 17 figures within their bounds); frozen, rebuilt and faults are not
applicable. Its lines are in ``pi0_veto_signoff.txt``.

P14's figures by mode and corner
--------------------------------

From P14V's report (``signoff``, slow with max RC, fast with min RC), in ns.
The design is full size: four ``pair_tile`` instances and twelve SRAMs, 34,309
placed cells at the top and 89,286 over both levels.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ``slow_1p08V_125C``
     - +0.179
     - +0.194
   * - func
     - ``typ_1p20V_25C``
     - +1.831
     - +0.114
   * - func
     - ``fast_1p32V_m40C``
     - +2.571
     - +0.065
   * - shift
     - ``slow_1p08V_125C``
     - +25.156
     - +0.194
   * - shift
     - ``typ_1p20V_25C``
     - +26.947
     - +0.114
   * - shift
     - ``fast_1p32V_m40C``
     - +27.985
     - +0.065

Global routing in P14's route stage ended with 0 overflow on every layer, as
did the global route of its final stage's ECO. The routed ECO's own global
route runs without ``-verbose`` and its overflow was not reported; its
detailed route ended with 0 violations, and sign-off's routing and DRC checks
passed.

The SRAM clock pins on P14's routed ECO database, measured in a scratch
timing session (slow with max RC, functional mode), arrive 0.505 to 0.722 ns
ahead of the median register leaf (2.743 ns over 4,642 register clock pins),
against about 0.8 ns in design review DR-12; the tree step aimed them at
1.953 ns. Hold is met with buffers instead. This is listed as pending.

Two earlier starts of P14's ``make signoff``, from clones of 40443b4 and of
60ac678, were stopped in the tile's stages, before any figure, so that the
run would start from a commit with the updated pending rows and then with one
copy of the load repair; neither left a result.

T14V is ``signoff run signoff/pair_tile.toml`` on P14's tile build from the
project's own folder, so that the lock check compared the locked limits. It
ended ``SIGNOFF PASS pair_tile`` with 28 checks passed, the record among them;
frozen, macros, rebuilt, levels, goals and faults are not applicable. Its
lines are in ``pair_tile_signoff.txt``.
