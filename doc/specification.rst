=============================
pi0_veto design specification
=============================

``pi0_veto`` is the pi0 mass-window photon veto of the calorimeter Level-1
trigger. It receives clusters from the cluster finder on its north edge,
calibrates them, sorts them into four phi sectors, pairs every cluster with
its neighbours in the same sector and sends each cluster south to the
global-trigger link with a veto bit. It is built in IHP SG13G2 at 133.3 MHz
as one hardened partition, ``pair_tile``, placed four times, and a top level
that holds the twelve SRAMs and the remaining logic. What is seen at the
ports is given in the interface reference; this document gives the
arithmetic, the units, the schedule and the physical plan.


Arithmetic
==========

Every product and sum below is exact in two's complement, and every shift
right truncates towards minus infinity. Nothing is rounded. ``sat(v, a, b)``
clamps v to the range a to b.

Calibration and direction, in ``cluster_feeder``:

.. list-table::
   :header-rows: 1

   * - Result
     - Width
     - Definition
   * - ``energy``
     - 10, unsigned
     - ``sat((raw * gain) >> 17, 0, 1023)``; a gain of 32768 gives ``raw / 4``
   * - ``dir_x``
     - 9, signed
     - ``sat((theta_sin * phi_cos) >> 20, -256, 255)``
   * - ``dir_y``
     - 9, signed
     - ``sat((theta_sin * phi_sin) >> 20, -256, 255)``
   * - ``dir_z``
     - 9, signed
     - ``sat(theta_cos >> 6, -256, 255)``

The products ``raw * gain`` (12 x 16 bits) and ``theta_sin * phi_cos``
(16 x 16 bits, signed) are formed in two stages: the second operand is split
into its upper byte (signed) and lower byte (unsigned), the two partial
products are registered, and the shifted sum follows in the next stage.

Pair mass, in each ``pair_lane``, for records i and j:

.. list-table::
   :header-rows: 1

   * - Result
     - Width
     - Definition
   * - ``dot``
     - 19, signed
     - ``x_i * x_j + y_i * y_j + z_i * z_j`` (65536 = 1.0)
   * - ``omc``
     - 17, unsigned
     - ``sat(65536 - dot, 0, 131071)``, that is 1 - cos, never negative
   * - ``omc12``
     - 12, unsigned
     - ``omc >> 5``
   * - ``e12``
     - 12, unsigned
     - ``(energy_i * energy_j) >> 8``
   * - ``m2``
     - 16, unsigned
     - ``sat((e12 * omc12) >> 4, 0, 65535)``

Because the direction components are truncated, the dot product of two equal
directions can exceed 65536. 1 - cos is therefore clamped at 0 before the
mass product; an unsigned reading of a negative value would make a collinear
pair look like a pair of opening angle near 180 degrees. ``m2`` is
``2 * E_i * E_j * (1 - cos)`` in units of 4 times the square of the energy
unit, since ``e12`` carries a factor of 1/256, ``omc12`` one of 2048 and the
shift one of 1/16. A pair is inside the window when ``mass_lo <= m2 <= mass_hi``.


Records
=======

A tile record is 40 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:30
     - ``energy``
   * - 29:21
     - ``dir_x``
   * - 20:12
     - ``dir_y``
   * - 11:3
     - ``dir_z``
   * - 2
     - ``photon``
   * - 1
     - ``copy``, 1 for a record copied from a neighbouring sector
   * - 0
     - ``valid``

A list-buffer word is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - reserved, 0
   * - 46
     - ``overflow``, the list index is ``DEPTH`` or more
   * - 45
     - ``copy_valid``, the record has a copy in a neighbouring list
   * - 44
     - ``copy_up``, the copy went to sector ``s + 1`` (0: to ``s - 1``), modulo 4
   * - 43:40
     - ``copy_index``, the copy's list index
   * - 39:0
     - the tile record

A list word carries no mark for the end of a window. The collector counts the
window's own records and gives the last one sent the last-record type.


Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``cluster_feeder``
     - top
     - input register, word decode, sector, strip membership and list index at acceptance, credits and ``in_ready``, table reads, calibration and direction products, record assembly
   * - ``config_port``
     - top
     - register writes and reads, table write and read requests, counters, reply queue
   * - ``sector_crossbar``
     - top
     - two register stages from the feeder to each sector's bank write port, own record and copy
   * - ``list_buffer``
     - top
     - the eight banks, per-bank port arbitration (load, then write, then collector), the registers at the SRAM pins
   * - ``window_sequencer``
     - top
     - window queue, input gap, load of the tiles, flag-slot reservation
   * - ``veto_collector``
     - top
     - copy marks from the tile load, a list reader per sector, record queue by output position, head register, three flag slots per tile, veto join, last-record marking, output arbitration with the reply queue
   * - ``reg_file``
     - tile
     - ``DEPTH`` x 40 flip-flops, two write ports, four read ports, one clock gate per entry
   * - ``pair_lane``
     - tile
     - operand registers and four stages: products; dot, 1 - cos and clamp; mass product; window compare
   * - ``pair_scheduler``
     - tile
     - read addresses for both lanes, every pair (i, j) with i < j once per window
   * - ``veto_flags``
     - tile
     - flag accumulation, up to four sets a cycle, and the output copy
   * - ``sram_256x16``, ``sram_256x32``, ``sram_256x48``, ``clock_gate``, ``reset_sync``
     - both
     - wrappers of the kit's SRAMs, of ``sg13g2_slgcp_1`` and the reset synchronizer

``DEPTH`` is the register-file depth of ``pair_tile``, 16. The usable range is
12 to 16; above 16 the window period passes 72 cycles and the latency passes
160.


Tile schedule
=============

Every data input of ``pair_tile`` is registered inside the tile and every data
output comes from a register. ``clk``, ``rst_n``, ``test_mode``,
``scan_en`` and ``scan_in`` are not registered, since registering them would
put scan data onto the scan controls during shift.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset, active low, from the top's synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two scan chains
   * - ``ld0_valid``, ``ld1_valid``
     - in
     - 1
     - write port enable
   * - ``ld0_addr``, ``ld1_addr``
     - in
     - 4
     - entry written
   * - ``ld0_data``, ``ld1_data``
     - in
     - 40
     - tile record
   * - ``win_start``
     - in
     - 1
     - first cycle of a window's load
   * - ``win_count``
     - in
     - 5
     - entries of the window, 0 to ``DEPTH``; entries at or above it are invalid
   * - ``win_lo``, ``win_hi``
     - in
     - 16
     - window bounds
   * - ``flag_valid``
     - out
     - 1
     - one-cycle pulse, the window's flags are on ``flag_bits``
   * - ``flag_bits``
     - out
     - 16
     - veto flag per entry, held until the next pulse

Cycle T is the cycle in which ``win_start`` is high at the tile's port. Entries
2k and 2k+1 arrive at the ports in cycle T + k, k = 0 to 7. Entry 2k comes on
port 0 and entry 2k+1 on port 1. A port's valid is high only for an entry
below ``win_count``, and the record that it carries has its valid bit set.
``ld0_addr`` is even in every cycle, also while ``ld0_valid`` is low. The tile then
reads the pairs in 60 cycles, two a cycle, and ``flag_valid`` pulses a fixed
number of cycles after T, given in the RTL as ``TILE_LATENCY``. A new
``win_start`` may come 72 cycles after the last. In general the period is
``ceil(DEPTH * (DEPTH - 1) / 4) + DEPTH / 2 + 4``.

The register-file read is one cycle, from the read-address register in the
scheduler through the 16:1 multiplexer to the operand register of the lane.
Each register-file entry is written once a window, so each sits behind its
own clock gate.

Flag ``i`` is set when entry i is a valid photon candidate and some pair
(i, j) of valid entries is inside the window.


Top-level data path
===================

A cluster passes these stages after the edge that accepts it: the SRAM cycle
of the gain, theta and phi tables (their address registers are loaded from
``in_data`` at the accepting edge), the DOUT registers, two multiplier stages,
record assembly, two crossbar stages and the bank write registers. The
front-end depth ``D`` is the number of cycles from acceptance to the edge at
which the bank is written; the RTL states it as a parameter of
``window_sequencer``.

Each sector has two banks. Even list indices go to bank 0 and odd indices to
bank 1, so a window of n entries takes ``ceil(n / 2)`` words of bank 0 and
``floor(n / 2)`` of bank 1, each bank used as a ring of 256 words. The load
reads entries 2k and 2k+1 of all four sectors in one cycle, k = 0 to 7. Credits
are kept per bank: an entry is taken when its cluster is accepted and given
back when the collector has read it or passed over it.

The input gap and the load are placed so that no write meets a load. Let
``t`` be the cycle in which a window's last cluster is accepted. The sequencer
starts the gap in cycle ``g >= t + 1`` once the tiles will be free at
``g + D`` and a flag slot is free, and reserves the slot. ``in_ready`` is low
from ``t + 1`` to ``g + 7``, and the load starts in cycle ``g + D``, so the
last word written before the gap lands before the load and the first after it
lands after the load.

The collector takes the copy marks of each window from the tile load. While
entries 2k and 2k+1 of every sector pass to the tiles, their copy bits are
shifted into a 16-bit mark word per sector, kept for each of the four windows
of the window queue. When the load ends, each sector's own records are counted
as its entries less its marked copies, and the output position of the
sector's first own record is stored. Output positions count the own records
of all windows in output order, modulo 4096.

Each sector has its own list reader, which starts on a window once that
window's marks are complete and does not wait for the other sectors. A reader
takes its list a pair of entries at a time, entry 2k from bank 0 and entry
2k+1 from bank 1. A copy is passed over without a bank access. An own record
is read in any cycle in which its bank is neither loaded nor written, provided
that its output position lies less than 16 ahead of the queue head. The two
entries of a pair are read independently, and the reader moves to the next
pair once both have been read or passed over. Every entry read or passed over
returns its credit to the feeder.

A read is decided one cycle ahead, from the loads and writes that the
sequencer and the crossbar will make in the next cycle, and the request leaves
the collector from a register. The word arrives three cycles after the
request. The collector has two read ports, one for even output positions and
one for odd. When several banks want one port, a record needed within 8
positions of the head goes first, then a list of more than 48 entries, then
the lowest bank. When every input word writes one sector, each of its banks
takes 32 writes and 8 loads in a 72-cycle window and up to 32 reads, so such a
list must not lose a free cycle to another sector.

Records are written into a 16-place queue at their output position modulo 16,
so a later sector can be read ahead while the output still follows sector and
list order. The record at the head of the queue moves into a head register,
which feeds the veto join and the output register. When the window's flags
are in their slot, the record in the head register leaves with its veto, and
the slot is freed after the window's last record.


Memories
========

All twelve are single-port IHP SRAMs with bit masks. The BIST inputs are tied
inactive and ``A_DLY`` is tied to 1 inside the wrappers.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_gain0``, ``u_gain1``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.8
     - gain, ``cell[8]`` selects the bank
   * - ``u_theta``, ``u_phi``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.6 x 118.8
     - sine in bits 31:16, cosine in 15:0, each half written by bit mask
   * - ``u_list{s}_{b}``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.5 x 118.8
     - list buffer, sector s, bank b

The slow-corner clock-to-output of the SRAMs is 5.3 to 5.5 ns, so every SRAM
output goes straight into a register placed at its pins, and selection
follows that register. The registers that drive SRAM pins have no reset. The
wrappers clear ``A_MEN`` at a clock edge. The logic that feeds the SRAM pin
registers is reset synchronously, by a reset that is both asserted and
released at clock edges, so a reset can never give a pin register a partial
address while its write enable is still high.

SRAM power intent
-----------------

A list bank is enabled only in a cycle that accesses it. ``list_buffer``
asserts the enable of a bank in exactly the cycles in which at least one of
the three requests below is asserted for that bank, and holds it low in every
other cycle, reset included. The wrapper registers the enable into ``A_MEN``,
so the macro is selected in the following cycle and in no other.

.. list-table::
   :header-rows: 1

   * - Request
     - Driven by
     - Access
   * - ``load_valid``
     - ``window_sequencer``
     - read for the tile load, at ``load_address``
   * - ``write_enable``
     - ``sector_crossbar``
     - write of an input record, at the sector's ``write_address``
   * - ``read_valid``
     - ``veto_collector``
     - read for the collector, at ``read_address``

Each request comes from a register that is cleared by reset. A write is
carried out only when no load meets it, and a collector read is granted only
to a bank that is neither loaded nor written, so an enabled bank makes
exactly one access. The enables are not visible at the block's ports, so the
bench cannot check this rule. It is proven instead with SBY at the pins of
each macro, on ``list_buffer`` with its eight wrappers, with every request and
the reset left free (``formal/top/list_power.sv``).

* ``A_MEN`` is high in exactly the cycles that follow a request for its bank
  outside reset.
* ``A_WEN`` and ``A_REN`` are never both high, and one of them is high
  whenever ``A_MEN`` is.
* ``A_WEN`` follows only an input write that no load met.

``make proofs-top`` runs the proof and checks that it fails on mutants 7 and
107 of the top's mutants check, which hold the enable of one bank high in
idle cycles.


Clocks, reset and test
======================

There is one clock, ``clk``, in two modes: ``func`` at 7.5 ns and ``shift``
(scan shift) at 40 ns. The timing targets are those of the slow corner
(1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold uncertainty, and hold
also at the fast corner.

``reset_sync`` has two stages cleared by ``rst_n`` and two plain stages after
them. The first pair gives a reset asserted at once and released at an edge,
which clears only ``in_ready`` and ``out_valid``. The second pair gives the
reset of every other register, asserted and released at edges. In test mode
both outputs follow ``rst_n`` directly.

Full scan uses ``sg13g2_sdfrbpq`` flip-flops in twelve chains, two in each
tile and four in the top. In ``shift`` mode ``scan_en`` and ``test_mode`` are
held at 1, and the clock gates pass the clock through their test enable.

Clock tree
----------

The top's tree drives the top's own registers, the SRAM clock pins and the
``clk`` pin of each tile, behind which the tile's own tree clocks the tile's
registers. The tree is judged flat, over both levels' netlists and extracted
parasitics, at every corner and in both modes, by the late arrival of the
rising edge with the mode's derates. The register and SRAM pins are divided
into groups: the top's registers, the SRAM clock pins, and the registers of
each tile. The median of the top's registers is the reference for the others,
since the tree step balances the tiles and aims the SRAM taps at it. The
insertion delay itself has no limit, because the port budgets count from the
mean clock arrival at the registers and so hold at any insertion delay.

The shortest path between two registers of one group is a scan hop from ``Q``
to the next flip-flop's scan input, with no logic between them. Hold repair
mends such a hop with one ``sg13g2_dlygate4sd3_1`` as long as the skew across
it stays under the hop's hold slack at zero skew, less the 5% early derate of
its two cells and the 0.05 ns hold uncertainty. The spread of the top's
registers, and that of each tile's, is held to this figure, so that no hop
needs a second delay cell.

A tile's budgets count from its own mean arrival, and its minimum input delay
of 0 asks it to hold its inputs without help from the top. A path into a tile
also carries the launching register's clock-to-output, so the median of a
tile's registers may lie after the top's median by at most the shortest
clock-to-output of ``sg13g2_sdfrbpq_1``, less 5%. A tile whose registers are
clocked ahead of the top's adds skew to the paths out of it, and takes the
skew limit.

The SRAM clock pins are tapped from the tree ahead of the registers to cover
the SRAM input hold, as design review DR-12 decided. Every SRAM clock pin must
therefore lie ahead of the top's median, since a pin clocked after the
registers loses time on its read path, the longest at the SRAM, and adds to
its input hold. A lead beyond the SRAM's largest input hold time in its
Liberty view gains no hold and takes the same time from the input setup, which
makes that time the ceiling. The lead of about 0.8 ns at slow that DR-12 plans
is not one of these limits. On the routed top of run P27 (release 1.1) the taps
reached 0.482 to 0.703 ns ahead of the top's median of 3.101 ns at slow, and
hold repair put 730 delay cells (11,921 um2) on the SRAM inputs, of 1,681 in
the top (run P25: 0.492 to 0.703 ns, 717 of 1,669; release 1.0, run P23: 0.569 to 0.711 ns, 606 of 1,580; run P18C on the
previous outline: 0.546 to 0.729 ns, 799 of 1,727). The plan set out to avoid 1,200 to 2,000 such cells, so the short lead
leaves a large share of them, and DR-12 stays open.

The hop figures were timed with OpenSTA 3.1.0 on the kit's Liberty views,
with 5 fF on each net and a 50 ps clock slew. The SRAM figure is the largest
``hold_rising`` value in the views of the three SRAM macros.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - Hold slack of a hop with one delay cell, zero skew
     - 1.161
     - 0.722
     - 0.489
   * - Skew limit inside the top's registers and inside each tile's
     - 1.06
     - 0.64
     - 0.41
   * - Clock-to-output of ``sg13g2_sdfrbpq_1``, shortest
     - 0.290
     - 0.182
     - 0.124
   * - A tile's median after the top's median, at most
     - 0.27
     - 0.17
     - 0.11
   * - SRAM clock pin ahead of the top's median
     - 0 to 1.38
     - 0 to 0.93
     - 0 to 0.64


Sizes
=====

``DEPTH`` is 16. The first synthesis of the tile at that depth gave 18,057
cells (1,347 flip-flops, 1,347 tie cells and 1,320 buffers among them), near
the planned 17,500, so the depth stays at the top of its usable range. The
register file and its read multiplexers take 8,649 cells and each lane 4,231.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area with scan (um2)
     - Target utilization
     - Core (um)
     - Die (um)
   * - ``pair_tile``
     - 18,057
     - 228,593
     - 50%, with 16.2% growth
     - 1089.60 x 487.62
     - 1109.76 x 510.30
   * - ``pi0_veto`` (own cells)
     - 28,652
     - 500,266
     - 52%, with 23.6% growth
     - 4242.72 x 1043.28
     - 4262.88 x 1065.96

Utilization is the level's routed standard-cell area, fill excluded, over
the area where its standard cells may stand: the core less the macros, their
keep-outs and every hard placement blockage, counted as the site rows that
remain uncovered by a hard blockage. Partial blockages hold cells and count as
free. A level meets its target when the routed figure lies within one point
of it. At placement the expected figure is the target scaled by the placed
over the routed growth of the reference run, P14 for the tile (45.2%) and P18
for the top (43.2%).

The tile's core is its synthesized area with scan, enlarged by the growth of
run P14's routed tile (228,593 um2 to 265,646 um2, 16.2%) for repair buffers,
the clock tree and hold cells, at 50%. Its height is fixed at 135 rows of
die, 510.30 um, so that two tiles fill a column of the top, and its width
follows from the area. The top's outline is a 4:1 strip whose core holds the
two tile columns, the twelve SRAMs with their keep-outs (20 um on the pin
edge, 10 um elsewhere), and the top's cells at 52%, counted at their routed
size with run P18's growth (500,266 um2 to 618,416 um2, 23.6%), which holds
the hold repair at the 0.10 ns margin that the tile's corner-extracted views
need (run P14, at 0.05 ns, grew 20.2%). The floorplan
document gives the derivation.

The top's own logic is larger than the planned 10,000 cells. The feeder's
split multipliers, the collector's reader per sector and record queue, and
about 6,200 tie cells on the reset pins of flip-flops without reset account
for most of it. Without its buffers and tie cells it counts about 21,000 cells, under the size check's
ceiling of 30,000 cells.

RTL freeze
==========

The RTL of both levels is frozen at commit 6671655, the collector fix of
design review CR-1. From that commit on, an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names the
reason.

The outlines joined the limits at the freeze as goals on the die area: at
most 566,400 um2 for the tile, its frozen outline, and at most 4,600,000 um2
for the top, which holds four tiles that fill their columns, the twelve SRAMs
with 20 um keep-outs and run P14's routed top cells at 52% of the area left,
in a 4:1 strip. The outlines derived above lie within them:

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Goal (um2)
   * - ``pair_tile``
     - 1089.60 x 487.62
     - 1109.76 x 510.30
     - 566,310
     - 566,400
   * - ``pi0_veto``
     - 4242.72 x 1043.28
     - 4262.88 x 1065.96
     - 4,544,060
     - 4,600,000

Both outlines are fixed by the flow from these figures.
