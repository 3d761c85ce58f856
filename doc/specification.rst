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
into its upper byte (unsigned for the gain, signed for ``phi_cos`` and
``phi_sin``) and lower byte (unsigned), the two partial products are
registered, and the shifted sum follows in the next stage.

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
registers, their clock gates and the access enables is reset synchronously,
by a reset that is both asserted and released at clock edges. No register
that is cleared between edges reaches it: ``in_ready`` and ``out_valid``,
which fall as soon as ``rst_n`` does, drive only their ports, and the feeder
takes words on ``accept_enable``, a copy of ``in_ready`` without the
asynchronous clear. So a reset can never give a pin register a partial
address while its write enable is still high, and every table access is
made in full or not at all.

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

``make proofs-top`` runs the proof and checks that it fails on a copy of
``list_buffer`` that holds the enable of bank 6 high in idle cycles. Two more
proofs state the power intent of gates at their gated clock pins: each SRAM
wrapper's output register is clocked only in the cycle after a read, and the
tile scheduler's address registers only when the pair walk starts or
advances.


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

Each level's tree is built of buffers sized for its loads: ``sg13g2_buf_4``
on the leaves, each of which drives at most eight clock pins within 60 um,
and ``sg13g2_buf_8`` above them at the top (``sg13g2_buf_4`` in the tile),
with no net of the tree driving more than eight pins. Every clock gate is
placed at the centroid of the flip-flops that it drives before the tree is
built, and the tree to those flip-flops is built beneath it, so the gate is the
root of its group's branch. The gates themselves are sinks of the level's
tree, balanced with the registers, but for the SRAM wrappers' input gates
below.

The SRAM clock pins are tapped from the tree ahead of the registers to cover
the SRAM input hold, as design review DR-12 decided. Every SRAM clock pin must
therefore lie ahead of the top's median, since a pin clocked after the
registers loses time on its read path, the longest at the SRAM, and adds to
its input hold. A lead beyond the SRAM's largest input hold time in its
Liberty view gains no hold and takes the same time from the input setup, which
makes that time the ceiling. Each SRAM clock pin is fed from a buffered branch
of the register tree, never from behind a gate, through a buffer chain of its
own that is sized after the register tree is built. The SRAM's input hold is
set by its own pin registers, which launch its address, data, mask and
enables, and the list banks' data inputs need about 0.78 ns of lead at slow
once the early derate is counted. The chain is therefore aimed about 0.85 ns
ahead of the top's median at slow. At the fast corner, though, the lead is
only 0.42 to 0.45 of the lead at slow, since the chain's buffers and wires
speed up more than the SRAM's hold shrinks: with the pins 0.87 ns ahead of
the median at slow, hold repair still put 448 delay cells on the SRAM
inputs, and only a lead
of about 1.05 ns over the pin registers left fewer than 100 (trial P28K).
Each SRAM's pin registers, which launch its address, data, mask and
enables (``read_enable`` also feeds ``read_done``), are therefore clocked
later than the tree's balance: a short chain of ``sg13g2_buf_4`` stands in
front of the clock pin of each of the wrapper's two input gates (address, and
data with mask) and in front of the clock pins of its three access-enable
registers (``memory_enable``, ``write_enable``, ``read_enable``). Each chain is
sized for its own SRAM from that SRAM's clock pin, so that the earliest
register of its group lies 0.45 ns after the pin at the fast corner, which
sets the hold, early arrival against early arrival, whatever the pin's place
in the window (design review PD-1). Sized at slow instead (1.10 ns), the
leads came out 0.37 to 0.43 ns at fast, the shortest on the banks with the
longest chains (trial P32). These 24 gates and 36 registers are
the only sinks that the tree does not balance with the rest. The pin
registers are top registers and so count in the median that the SRAM taps
aim at; the taps and the chains are therefore settled in turn until neither
changes (design review PD-3). The pins stay in the window below, and each
SRAM's lead over the latest of its pin registers stays under the ceiling of
the table. The output register and ``read_done`` stay on the balanced tree.
What the delay costs falls on the pin registers' own inputs, whose hold
loses it at the fast corner, and on the scan hops into them, within the skew
limit below; ``check-sram-hold-cells`` reports the delay cells on those
inputs beside the count on the SRAM inputs (design review PD-2). On the routed
top every SRAM clock pin must lie 0.7 to 1.0 ns ahead of the top's median at
slow (``check-clock-tree`` fails outside that range and also reports each
SRAM's lead over its own pin registers), hold repair may put at most 100
delay cells on the SRAM inputs (``check-sram-hold-cells``), and the SRAM
input setup must be met at every corner. On the routed top of
run P27 (release 1.1) the taps, each a single buffer on the nearest tree net,
reached only 0.482 to 0.703 ns ahead of the top's median of 3.101 ns at slow,
and hold repair put 730 delay cells (11,921 um2) on the SRAM inputs, of 1,681
in the top (run P25: 0.492 to 0.703 ns, 717 of 1,669; release 1.0, run P23:
0.569 to 0.711 ns, 606 of 1,580).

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
   * - SRAM clock pin ahead of the registers that launch into it
     - 0 to 1.38
     - 0 to 0.93
     - 0 to 0.64


Power
=====

Sign-off judges the block's power at the typical corner on the testbench's
``workload`` run, one window every 72 cycles, from the routed netlists with
their extracted parasitics. Release 1.1 drew 115.4 mW there (run P27). The
power breakdown of ``scripts/power_breakdown.sh`` splits the same figure by
instance and by cell group on the release 1.1 layout (runs/power_baseline_1_1.txt).

.. list-table::
   :header-rows: 1

   * - Part (release 1.1)
     - Power (mW)
   * - Four tiles
     - 56.9
   * - Top, clock network
     - 21.2
   * - Top, flip-flops
     - 21.4
   * - Top, combinational
     - 8.5
   * - Twelve SRAMs
     - 8.9

Two causes account for most of it. The clock trees of both levels are built
of ``sg13g2_buf_16`` alone, 1,255 in the top and 418 in each tile, which draw
about 44 mW on leaves of eight flip-flops. And only the register file, the
collector's queue, marks, starts and slots and the sequencer's window queue
were gated: 1,644 of the top's 4,642 flip-flops and 624 of each tile's 1,347.
A flip-flop of the top that loads no new value still draws about 5.5 uW on its
clock pin. Release 1.2 aims at 104 mW at most, 10% under release 1.1. It
builds both trees of buffers sized for their loads (section Clock tree), which
in trial runs on the release 1.1 layout took a tile's tree from 5.81 to
2.28 mW on the workload and halved the top's (36.4 to 18.7 mW at the clock
tree stage, every gate counted open), and gates the registers as below. The smaller trees and the gates change the routed growth on which both
outlines rest, so the growth allowances are derived again from trial runs of
release 1.2 (floorplan document).

Clock gating
------------

A register group is the set of flip-flops of one register of the RTL. Its
duty is the share of the workload's cycles in which it takes a new value,
measured on the release 1.1 layout. Every group of eight or more flip-flops
whose duty is under 90% is clocked through a ``clock_gate`` of its own:

* The gate's enable is the group's load condition. The gate replaces the
  group's enable multiplexer, so the group loads at every edge of its gated
  clock.
* A group with a synchronous reset has ``~rst_n`` in its enable, so that the
  reset is clocked in as before. A group without reset needs no such term.
* A register that the RTL loads in every cycle, although its readers use it
  only in the cycles marked by a valid, takes that valid as its load
  condition. In the cycles that it skips it keeps its previous value, which
  no reader uses. The tables give each such valid.
* Every gate's test enable is ``test_mode``. In scan shift and in test mode
  every gate is open, so no scan chain passes a closed gate and the reset
  bypass reaches every register.
* Each gate is placed at the centroid of the flip-flops that it drives, and
  the tree to them is built beneath it. The top's tree drives the gates as it
  drives registers.
* The enable is timed at the gate's latch against the gate's own clock, which
  arrives ahead of the group's flip-flops by the depth of the tree beneath the
  gate. Most enables come from registers of the same level. The exceptions
  come from ports, and their budget is the period less the port's input delay,
  the 0.25 ns setup uncertainty, the gate's lead over its flip-flops (0.4 to
  0.7 ns at slow) and the gate's setup. The feeder's input register and table
  pins take ``in_valid`` and ``in_data`` (3.0 ns input delay, about 3.3 ns
  left), and the collector's ``out_data``, ``staged_*``, ``own_sent`` and
  ``head_block`` gates take ``out_ready`` through ``send_record`` and
  ``move`` (3.4 ns, about 2.9 ns left), since a record must follow the one
  taken in the same cycle to sustain the window rate. The tile's input
  registers take ``ld0_valid``, ``ld1_valid`` and ``win_start`` (4.5 ns in the
  tile's budget, about 2.0 ns left). Sign-off times every such path.

The SRAM wrappers follow the macro's own rules. The macro ignores its address
while ``A_MEN`` is low and its data and bit mask while ``A_WEN`` is low, so the
address pins load only for an access and the data and mask pins only for a
write. ``A_WEN`` and ``A_REN`` are never both high, so the macro has no
write-through and ``A_DOUT`` changes only after a read. The output register
therefore loads only in the cycle that follows a read, marked by a new
register ``read_done`` that is cleared by reset. It is the register of
``A_REN`` delayed by one cycle, so for a request in cycle c, ``A_MEN`` and
``A_REN`` are high in cycle c + 1, the macro reads at the edge that ends it,
and the output register loads at the edge that ends cycle c + 2, as in
release 1.1.

.. list-table:: Gated register groups of the top
   :header-rows: 1

   * - Unit
     - Registers
     - Flip-flops (RTL)
     - Enable
     - Duty 1.1
   * - ``cluster_feeder``
     - ``word``
     - 40
     - ``accept``
     - 92.2%
   * -
     - ``entries``, ``own_records``, ``write_pointer``
     - 111
     - ``~rst_n | is_cluster``
     - 62.8%
   * -
     - ``taken``
     - 8
     - ``~rst_n | is_cluster | taken != 0``
     - 63.8%
   * -
     - ``free_entries``
     - 72
     - ``~rst_n | taken != 0 | credit_return != 0``
     - 65.0%
   * -
     - placement stage k (``stage0`` to ``stage3``, ``raw0``, ``raw1``,
       ``gain_bank0``, ``gain_bank1``)
     - 44, 44, 31, 31
     - ``is_cluster`` for stage 0, ``stage_valid[k-1]`` after it
     - up to 94.4%
   * -
     - products (``energy_upper`` to ``z_part``)
     - 146
     - ``stage_valid[1]``
     - 60.9 to 77.2%
   * -
     - sums (``energy_sum`` to ``z_sum``)
     - 45
     - ``stage_valid[2]``
     - 60.9 to 77.1%
   * -
     - ``record``, ``own_*``, ``copy_sector``, ``copy_bank``, ``copy_address``
     - 69
     - ``stage_valid[3]``
     - 56.2 to 84.9%
   * - ``sram_256x16`` (2), ``sram_256x32`` (2), ``sram_256x48`` (8)
     - ``address_pin``
     - 8
     - ``enable``
     - 32.1 to 85.4%
   * -
     - ``data_pin``, ``mask_pin``
     - 16, 64, 48
     - ``enable & write``
     - 52.4 to 92.1%
   * -
     - ``read_data``
     - 16, 32, 48
     - ``read_done``
     - 15.4 to 62.4%
   * - ``config_port``
     - ``mass_lo``, ``mass_hi``, ``strip_width``
     - 56
     - ``~rst_n | word_write``
     - 0 to 0.1%
   * -
     - each of the four status counters
     - 16
     - ``~rst_n`` or its count event
     - 1.0 to 62.8%
   * -
     - ``request_address``, ``request_value``
     - 28
     - ``word_read``
     - up to 93.2%
   * -
     - ``reply_address``, ``register_reply``
     - 28
     - ``read_valid[0]``
     - 0.1%
   * -
     - each reply queue entry
     - 28
     - ``read_valid[1] & reply_tail == e``
     - 0.0%
   * - ``sector_crossbar``
     - ``*_held``
     - 69
     - ``record_valid``
     - 56.2 to 84.9%
   * -
     - ``write_enable``
     - 8
     - ``~rst_n | write_next != 0 | write_enable != 0``
     - 63.8%
   * -
     - ``write_address``, ``write_data``
     - 224
     - ``write_next != 0``
     - 73.1 to 84.9%
   * - ``window_sequencer``
     - ``pending_lo``, ``pending_hi``
     - 32
     - ``close_valid``
     - 0.0%
   * -
     - ``count``
     - 20
     - ``step == 1``
     - 0.2%
   * -
     - ``load_valid``
     - 8
     - ``~rst_n | load_step | load_valid != 0``
     - 2.0%
   * -
     - ``load_pointer``
     - 64
     - ``~rst_n | step == STEP_LOAD_LAST``
     - 1.0%
   * -
     - ``load_address``
     - 64
     - ``load_step``
     - 17.7%
   * -
     - ``win_count``
     - 20
     - ``~rst_n | step == STEP_TILE_FIRST``
     - 0.0%
   * -
     - ``win_lo``, ``win_hi``
     - 32
     - ``~rst_n | start``
     - 0.0%
   * - ``veto_collector``
     - ``copies``
     - 20
     - ``~rst_n | tile_load``
     - 5.4%
   * -
     - ``next_start``
     - 12
     - ``~rst_n | capture_end``
     - 1.0%
   * -
     - each sector reader (``window``, ``pair``, ``position``, ``present``,
       ``second``, ``copy``, ``done``)
     - 29
     - ``~rst_n | advance_pair | enter | present``
     - 8.8 to 14.9%
   * -
     - each read port's ``port_bank``, ``port_slot``, ``port_index``
     - 10
     - ``asking != 0``
     - 60.6 to 63.6%
   * -
     - ``read_valid``, ``credit_return``
     - 16
     - ``~rst_n``, or ``grant``, ``step``, ``read_valid`` or
       ``credit_return`` nonzero
     - 58.4 to 59.0%
   * -
     - ``read_pointer``
     - 64
     - ``~rst_n | credit_return != 0``
     - 56.8%
   * -
     - reads in flight, stage k
     - 20
     - ``port_valid != 0`` for stage 0, ``flight_valid[k-1] != 0`` after it
     - 60.6 to 63.6%
   * -
     - ``head_block``, ``head_block_next``, ``head_block_after``
     - 24
     - ``~rst_n | move & head == 15``
     - 3.9 to 4.0%
   * -
     - ``staged_*``
     - 52
     - ``move``
     - 62.8%
   * -
     - ``own_sent``
     - 11
     - ``~rst_n | send_record``
     - 62.8%
   * -
     - ``out_data``
     - 48
     - ``~rst_n | send_record | send_reply``
     - 62.8%

The collector's queue entries, marks, starts and flag slots and the
sequencer's window queue keep their gates of release 1.1 (duty 0.1 to 3.9%).
Three registers change how they load. ``head_block_after`` counts beside
``head_block_next`` under the same gate instead of following it a cycle
later. It differs from release 1.1 only in the cycle after a block move, and
its one reader, the next block move, comes at least 16 moves later. The
collector's ``copies`` are cleared by ``capture_first``, which is high only in
a ``tile_load`` cycle, so their gate sees the clear. The sequencer's ``count``
loads at the first step of a window's gap. It is read only from the load's
first step to the tile load's last, and the window's queue entry is written at
the edge that ends the cycle of its ``close_valid``, which is at or before the
edge that starts the gap, so step 1 reads the entry written. An assertion in
``window_sequencer`` checks in every bench run that ``count`` equals its
window's entries, limited to ``DEPTH``, in every step that reads it.

Only one group of eight or more stays ungated. ``queue_valid`` of the
collector (16 flip-flops, duty 67.6%) is sixteen one-bit registers, each with
its own load condition, and a gate for each would cost what it saves. The
groups of fewer than eight flip-flops (137 flip-flops in the top) stay on the
ungated clock. The counts below are those of the synthesized netlist, in which
synthesis has removed constant bits and kept the record bits that the
crossbar's sectors share once. In all, 4,501 of the top's 4,654 flip-flops sit behind its 116
gates (96.7%), against 1,644 of 4,642 in release 1.1. The register file keeps
its 624 of 624.

In the tile, the breakdown gives each tile's lanes 3.08 mW in their
flip-flops, which take a new value in 58 to 60% of the workload's cycles,
about 1 mW a tile in clock-pin power alone, and the input, window and flag
registers draw another 1.0 mW at duties of 0 to 22%. The tile is therefore gated by the same rules:

.. list-table:: Gated register groups of ``pair_tile``
   :header-rows: 1

   * - Unit
     - Registers
     - Flip-flops (RTL)
     - Enable
     - Duty 1.1
   * - ``pair_tile``
     - ``load_data`` of port 0, of port 1
     - 40, 40
     - ``ld0_valid``, ``ld1_valid``
     - 22.0%
   * -
     - ``load_addr``
     - 8
     - ``ld0_valid | ld1_valid``
     - 17.7%
   * -
     - ``count_in``, ``lo_in``, ``hi_in``
     - 37
     - ``win_start``
     - 0.0%
   * -
     - ``window_count``, ``mass_lo``, ``mass_hi``
     - 37
     - ``window_start``
     - 0.0%
   * - ``pair_lane`` (2)
     - operand registers
     - 88
     - ``pair_valid``
     - 14.7 to 58.0%
   * -
     - stage 1, stage 2, stage 3
     - 84, 34, 26
     - ``operand_valid``, ``valid1``, ``valid2``
     - 57.5 to 59.9%
   * - ``pair_scheduler``
     - read address copies
     - 64
     - ``start | advance``
     - 58.9%
   * - ``veto_flags``
     - ``accumulated``
     - 16
     - ``~rst_n | window_end | requested != 0``
     - 3.4%
   * -
     - ``flag_bits``
     - 16
     - ``~rst_n | window_end``
     - 1.0%
   * - ``reg_file``
     - each entry
     - 39
     - as in release 1.1
     - 7.9% for the sixteen entries together, at most 1.4% each

In all, 1,324 of the tile's 1,347 flip-flops sit behind its 32 gates (98.3%).
The ungated rest are the valid and control registers of fewer than eight
flip-flops.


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
     - 19,157
     - 227,096
     - 50%, with 10.9% growth
     - 1033.44 x 487.62
     - 1053.60 x 510.30
   * - ``pi0_veto`` (own cells)
     - 28,215
     - 499,002
     - 52%, with 19.2% growth (47.1% in the 4:1 strip)
     - 4215.36 x 1035.72
     - 4235.52 x 1058.40

The figures are those of release 1.2's RTL. Release 1.1's tile had
18,057 synthesized cells, 228,593 um2, a core of 1089.60 x 487.62 um and a
die of 1109.76 x 510.30 um, and its top 500,266 um2 in a die of
4262.88 x 1065.96 um.

Utilization is the level's routed standard-cell area, fill excluded, over
the area where its standard cells may stand: the core less the macros, their
keep-outs and every hard placement blockage, counted as the site rows that
remain uncovered by a hard blockage. Partial blockages hold cells and count as
free. A level meets its target when the routed figure lies within one point
of it. At placement the expected figure is the target scaled by the placed
over the routed growth of the reference run, P28A for the tile (47.3%) and
P18 for the top (43.2%).

The tile's core is its synthesized area with scan, enlarged by the growth of
run P28A's routed tile (227,096 um2 to 251,891 um2, 10.9%) for repair
buffers, the clock tree and hold cells, at 50%. Release 1.1 grew 16.2% (run
P14), most of the difference being the tree of ``sg13g2_buf_16``. Its height
is fixed at 135 rows of die, 510.30 um, so that two tiles fill a column of the
top, and its width follows from the area. The top's outline is a strip whose
core holds the two tile columns, the twelve SRAMs with their keep-outs (20 um
on the pin edge, 10 um elsewhere), and the top's cells at 52%, counted at
their routed size with a growth of 19.2% (trial P29's routed top less the
hold cells that the SRAM pin registers' delay removed in trial P31). Its
height is that of the tile column, which is taller than the aspect needs,
and its width is that of the die plan's 4:1 strip at that height. The strip
holds more free rows than the top's cells fill at 52%, so the top's
utilization falls below its target, to 47.1% by the floorplan's estimate.
The floorplan document gives the derivation.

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
reason. Release 1.2 changed the RTL for its power plan alone (section Power),
after the power breakdown of release 1.1 and the review of the plan (design
review, Review of the power plan), in commit 1a41cbc, and for the reset at a
table write, after the review of the edge-timed acceptance (design review,
Review of the edge-timed acceptance), in commit 1101dcf.

The outlines joined the limits at the freeze as goals on the die area: at
most 566,400 um2 for the tile, its frozen outline, and at most 4,600,000 um2
for the top, which holds four tiles that fill their columns, the twelve SRAMs
with 20 um keep-outs and run P14's routed top cells at 52% of the area left,
in a 4:1 strip. An outline may shrink under its goal, never grow past it. The
top's die aspect is a goal as well, between 3.98 and 4.02. The outlines
derived above lie within them:

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Goal (um2)
   * - ``pair_tile``
     - 1033.44 x 487.62
     - 1053.60 x 510.30
     - 537,652
     - 566,400
   * - ``pi0_veto``
     - 4215.36 x 1035.72
     - 4235.52 x 1058.40 (4.002:1)
     - 4,482,874
     - 4,600,000

Both outlines are fixed by the flow from these figures; release 1.2's release
run, P42, built them.
