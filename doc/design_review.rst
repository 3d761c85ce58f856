=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below gives
the failing case that was worked through the plan, its severity, the fix now
in the specification, and the bench run or flow run that covers it. Bench runs
are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back windows of eight clusters with ``out_ready`` high.
       ``in_ready`` fell only during loads, so eight windows entered in the
       time the tiles took one, and the list buffer was overwritten after a
       few hundred cycles.
     - serious
     - After a last cluster, ``in_ready`` stays low until that window's input
       gap has passed, so at most one closed window waits for the tiles.
     - ``short_windows``
   * - DR-2
     - Windows of 64 clusters at full rate. The 8 low cycles of ``in_ready``
       coincided with the load, but words accepted ten cycles earlier were
       written into the banks that the load was reading.
     - serious
     - The gap is placed one front-end depth ahead of the load. An assertion
       in ``list_buffer`` fails if a bank is written and loaded in one cycle.
     - ``workload``, assertion in every run
   * - DR-3
     - Evenly spread back-to-back windows, and windows with every cluster in
       one sector. The next load, the input writes and the collector's reads
       needed more bank cycles than a window period holds.
     - serious
     - Priority load, then write, then collector. The collector reads two
       entries a cycle when the sector's banks are free and keeps a queue of
       eight records, so it reads ahead of the window's flags.
     - ``workload``, ``one_sector`` (worst latency)
   * - DR-4
     - ``out_ready`` low for more than six cycles while a window drains. The
       next window's flags arrived with no place to go and were lost or
       joined to the wrong records.
     - serious
     - Three flag slots per tile. The sequencer starts a load only while a
       slot is free and reserves it; credits per list bank hold the input.
     - ``stalls``
   * - DR-5
     - A bounds write right after a window's last cluster was applied to that
       window, and a strip-width write overtook clusters still in the feeder.
     - serious
     - Strip membership is decided at acceptance. Bounds are latched with
       the last cluster and travel with the window.
     - ``config_traffic``
   * - DR-6
     - An 80-cluster window from idle left its last record 171 cycles after
       its last cluster. A window of over 512 records in one sector
       overwrote itself.
     - serious
     - Own records beyond index ``DEPTH`` are stored in spare list entries and
       leave unpaired with the overflow mark. A cluster that brings its
       sector's entry count to 256 closes the window.
     - ``large_windows``
   * - DR-7
     - Sixty configuration reads just after a full window either delayed its
       last record past 200 cycles or needed about 2,600 flip-flops of reply
       storage.
     - serious
     - Veto records go ahead of replies; a four-entry reply queue with an
       input credit.
     - ``config_traffic``
   * - DR-8
     - Every strip width set to 40 bins. A record near a sector's centre lay
       in both strips, but a list word holds the position of one copy only.
     - serious
     - Widths are at most 32 bins, and ``config_port`` stores larger values
       as 32.
     - ``strips``
   * - DR-9
     - The outline of the first plan left too little room beside the SRAMs
       for the top's cells at 52% utilization.
     - serious
     - The outline is set from the synthesized areas grown by the routed
       growth of run P14, with keep-outs of 20 um on an SRAM's pin edge and
       10 um elsewhere, the tiles filling their columns and the channels
       sized from the wires that cross them.
     - utilization of the routed top within a point of 52%
       (``check-floorplan-routed``)
   * - DR-10
     - The tile was sized without its clock tree and repair buffers.
     - serious
     - The tile's size is set from the synthesized area grown by the routed
       growth of run P14 at 50% utilization, 135 rows tall so that two
       tiles fill a column of the top.
     - utilization of the routed tile within a point of 50%
       (``check-floorplan-routed``)
   * - DR-11
     - A scan flip-flop takes about 0.8 ns of clock-to-output and setup, so a
       mass product at its natural widths does not fit one stage.
     - minor
     - Operands are truncated to at most 12 x 12 bits, as the Arithmetic
       section of the specification fixes them.
     - placed timing of the tile at the slow corner
   * - DR-12
     - SRAM input hold of up to 1.08 ns at the slow corner needs about 1,200
       to 2,000 delay cells.
     - minor
     - The SRAM clock pins are tapped early from the tree; the top's area
       allows for the delay cells otherwise. Open: the release run P23
       reached 0.569 to 0.711 ns of lead and kept 606 delay cells on the SRAM
       inputs, run P25 0.492 to 0.703 ns and 717, and the release run P27 of
       release 1.1 0.482 to 0.703 ns and 730.
     - hold at every corner after the top's clock tree; the SRAM lead in
       ``check-clock-tree``
   * - DR-13
     - Registering ``scan_en``, ``test_mode`` and ``rst_n`` at the tile's
       boundary puts chain data onto the scan controls during shift.
     - minor
     - Those inputs and ``scan_in`` are not registered.
     - scan shift simulation through every chain
   * - DR-14
     - A reset 0.5 ns after a clock edge during a gain write moved the
       address and data registers inside the SRAM's hold window.
     - minor
     - No reset on SRAM pin registers; ``A_MEN`` cleared at a clock edge;
       tables survive reset.
     - ``reset_tables``

Second review of the plan
=========================

A second reading of the plan and the requirements raised five cases. Each was
checked against the design as it stands, and the result is the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A full window followed by a 64-cluster window with 24 clusters in
       sector 0. The plan's four-entry overflow queue filled, and the input
       credit held ``in_ready`` low until the earlier window had left, so the
       72-cycle period was lost.
     - serious
     - Overflow records are stored in spare entries of their sector's list
       banks, under the same credits and ordering rule as other records.
     - ``overflow_order``
   * - SR-2
     - The load is committed when its input gap starts, but a flag slot was
       freed only when the window's last record left, about 152 cycles
       later. Two slots allowed one window per 76 cycles, or lost flags when
       ``out_ready`` fell after the gap started.
     - serious
     - Three flag slots per tile. One is reserved when the gap starts and
       freed after the window's last record.
     - ``workload``, ``stalls``
   * - SR-3
     - ``rst_n`` falls just before an edge during a gain write. Upstream
       registers cleared at slightly different times, so an SRAM pin register
       could take a partly cleared address while write enable was still high,
       and a wrong table entry survived the reset.
     - serious
     - Every register other than the first synchronizer stages, ``in_ready``
       and ``out_valid`` is reset synchronously by a reset that is asserted
       and released at clock edges. ``in_ready`` and ``out_valid`` drive only
       their ports, and the feeder takes words on ``accept_enable``, a copy
       of ``in_ready`` that changes only at clock edges, so no register
       cleared between edges reaches an SRAM wrapper through logic.
     - the project's asynchronous-reset netlist check, which also follows
       each register cleared between edges through the logic it drives,
       ``reset_tables``
   * - SR-4
     - The last mark was stored with the record of the last-cluster word. If
       that cluster overflowed, or lay in sector 0, the record marked last
       left ahead of other records of its window.
     - serious
     - No mark is stored. The collector counts the window's own records and
       gives the last one it sends the last-record type.
     - ``overflow_order``, ``large_windows``
   * - SR-5
     - Two clusters with the direction (-0.577, -0.577, -0.577) truncate to
       (-148, -148, -148), whose dot product is 65,712, above 1.0. Read as an
       unsigned 12-bit operand, 1 - cos became about 2, and a collinear pair
       of 1 GeV and 5 MeV fell into the pi0 window.
     - serious
     - 1 - cos is clamped at zero before the mass product, in the RTL and in
       the reference model.
     - ``collinear``, the model's unit checks

Review of the redesigned collector
==================================

The collector was redesigned after the crowded-sector windows of the
``one_sector`` run missed the latency and period limits. Its review worked the
bank budgets through the worst distributions and found two faults. CR-1 is
fixed, CR-2 and CR-3 are open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Twenty-five 64-cluster windows, all in one sector, at full rate. The
       sector's reader spent one cycle entering each window, so from the
       tenth window the latency rose by about a cycle a window to 159. After
       one 130-cluster window the latency held at 220 and windows were taken
       every 73 cycles.
     - serious
     - Fixed. The reader takes the next window's first pair in the cycle
       that finishes the last pair of the previous one. The latency now stays
       at 150 through the one-sector windows and at 216 after the 130-cluster
       window, with a 72-cycle period throughout.
     - ``one_sector`` (24 one-sector windows, one of 130 clusters and 20
       more), ``stalls``
   * - CR-2
     - A 100-cycle stall of ``out_ready`` during windows that are all in one
       sector. Such a list needs all 72 bank cycles of a window, so the
       backlog is never worked off and every window accepted after the stall
       leaves about 207 cycles after its last cluster. Windows in flight
       during the stall leave up to about 250 cycles after their last
       cluster, the stall included.
     - serious
     - Open. Either the latency condition is agreed as stated in the
       interface reference (a backlog is kept while every window fills one
       sector), or slack is bought by keeping the loaded records.
     - ``stalls`` holds the kept backlog to the 72-cycle period only
   * - CR-3
     - A window of more than 130 clusters, in one sector or spread, followed
       by full-rate 64-cluster windows. The long window's last record
       leaves too late to free a flag slot, so the gap three windows later
       is delayed once: the period is 73 cycles after a 131-cluster window,
       92 after 150 and 198 after 256.
     - moderate
     - Open for release 1.0, to be fixed separately. It needs more flag
       slots and a deeper window queue, or the loaded records kept as for
       CR-2.
     - ``one_sector``, second case ``long_window``: records checked, timing
       printed and held to no limit. After 131 clusters the long window's
       latency is 217 cycles and the fourth window after it has a period of
       73; after 256 clusters, 342 and 198 (commit ec26816)

Checked without a fault: output-position wrap at 4096, a queue place
rewritten while still needed, reset in the middle of reading (87 reset
points), a 3,000-cycle stall with every flag slot full, and the credits of
skipped copies.

Review of the power plan
========================

Release 1.2 gates almost every register group of both levels, rebuilds both
clock trees of buffers sized for their loads and feeds the SRAM clock pins
through chains of their own. The plan (the specification, sections Power and
Clock tree) was reviewed before the RTL changes by a reviewer who had no part
in it and was given only the requirements and the plan. The reviewer
recomputed the hop, skew and SRAM hold figures from the kit's Liberty views
(within 0.03 ns of the plan's), worked the gate enables through resets, test
mode, back-to-back SRAM reads, odd window sizes and the tile schedule, and
found no enable that misses a load. The findings below were fixed in the plan
before the RTL changed, except PR-4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The SRAM lead was aimed at the top's median, but the median now lies
       behind gate and leaf while a wrapper's address registers hang on their
       gate directly. ``u_list1_0`` tapped 0.75 ns ahead of the median leads
       its address registers by only 0.35 ns at slow: address hold slack
       -0.14 ns on 96 pins and ``A_REN`` -0.02 ns on 12, 108 delay cells
       against the cap of 100.
     - serious
     - The tree balances every gated group, the wrappers' pin registers
       among them, with the ungated registers. ``check-clock-tree`` reports
       each SRAM's lead over its own pin registers beside the lead over the
       median, and the hold cells on the SRAM inputs are counted on the
       routed top and held to 100.
     - ``check-clock-tree``, ``check-sram-hold-cells`` (fault case: 101 hold
       cells added in front of SRAM inputs)
   * - PR-2
     - At the window's floor of 0.7 ns the list banks' data-in hold at slow
       is +0.008 ns before the early derate and -0.027 ns after it, on all
       384 list-bank data pins. The break-even lies at 0.76 to 0.78 ns.
     - minor
     - The chains are aimed about 0.85 ns ahead of the median at slow; the
       routed window stays 0.7 to 1.0 ns, and the hold-cell count catches a
       pin class that the lead leaves uncovered.
     - ``check-sram-hold-cells``
   * - PR-3
     - ``out_ready`` drives the gates of ``out_data``, ``staged_*``,
       ``own_sent`` and ``head_block`` through ``send_record`` and ``move``,
       since the next record must enter ``out_data`` at the edge that takes
       the last one, while the plan said every enable came from registers.
     - minor
     - The plan lists the enables that come from ports, with their input
       delays and budgets (about 2.9 ns after ``out_ready``).
     - sign-off timing of the top, func mode, every corner
   * - PR-4
     - With ``test_mode`` as every gate's test enable, every gate is open in
       scan capture, so no fault in an enable cone is observed by scan (a
       stuck-at 0 on ``out_data``'s enable passes every pattern).
     - minor
     - Open. The fix drives every gate's test enable from ``scan_en``, which
       leaves the tile's ``test_mode`` port with no load, so that port, both
       levels' test constraints and the scan and reset benches change with
       it. It is left for a later release; the enable cones are covered by
       the functional bench as the register-file gates were in release 1.1.
     - none
   * - PR-5
     - The register file's duty was given as 7.9% an entry, but an entry is
       written once a window of 72 cycles, at most 1.4%.
     - minor
     - The figure is that of the sixteen entries together, as the breakdown
       groups them; the plan says so.
     - ``runs/power_baseline_1_1.txt``

The reviewer also noted where the plan was silent, and the plan now says how
each case goes: ``read_done`` is the register of ``A_REN`` delayed a cycle;
the window's queue entry is written by the first step of its gap, which
``count`` reads; ``head_block_after`` is read only at the next block move,
16 moves later; the clear of ``copies`` falls in a ``tile_load`` cycle; the
enables from ``ld0_valid``, ``ld1_valid`` and ``win_start`` have about 2.0 ns
in the tile's budget. The skew between the ungated and gated port registers
and the slew at the gates' outputs are left to sign-off's port timing and slew
checks, and the spread of the top's registers, gated ones included, to
``check-clock-tree``, since the reviewer estimated it at 0.40 ns at fast
against the limit of 0.41 ns.

Review of the SRAM pin-register delay
=====================================

Trial P28K showed that the SRAM taps alone cannot meet both the window of 0.7
to 1.0 ns ahead of the median and the cap of 100 delay cells on the SRAM
inputs, since the lead at the fast corner is only 0.42 to 0.45 of the lead at
slow. The change to the plan (specification, Clock tree) clocks each SRAM's
pin registers later than the tree's balance, through short buffer chains in
front of the wrapper's two input gates and its three access-enable
registers, while the SRAM pins stay in the window. It was reviewed, as first
written with a fixed delay of 0.2 ns after the median, by a reviewer who had no
part in it and was given only the requirements and the plan. The reviewer
recomputed the skew limits, the tile lag limit and the gate-enable margins
(within 0.01 ns of the plan's), and found setup into the pin registers and
their gates, the SRAM read path, the gates in shift and capture, the resets
of the pin and enable registers and the scan hops into the delayed group
(0.09 ns of the 0.41 ns limit at fast) sound. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PD-1
     - A fixed delay after the median leaves an SRAM near the window's floor
       short: ``u_list1_0`` at 0.70 ns ahead of the median leads its earliest
       pin register by 0.90 ns at slow, 0.38 to 0.41 ns at fast, the range
       that left 448 delay cells in P28K, while ``check-clock-tree`` passes.
     - serious
     - Each chain is sized for its own SRAM from that SRAM's clock pin, so
       that the earliest register of each group lies a set lead after the
       pin, wherever the pin lies in the window. Sized at slow (1.10 ns),
       the leads at fast still varied from 0.37 to 0.43 ns with the SRAMs'
       wires (trial P32), so the lead is set at the fast corner, 0.45 ns
       early against early.
     - ``check-sram-hold-cells`` (at most 100) and the own-lead report of
       ``check-clock-tree``, on the routed top
   * - PD-2
     - The hold cells move to the pin registers' own inputs: the list banks'
       ``data_pin`` load ``write_data`` straight from the crossbar's
       registers, 384 flops that each may take a delay cell at fast, which
       no check counts.
     - minor
     - ``check-sram-hold-cells`` reports the delay cells on the pin
       registers' inputs beside the count on the SRAM inputs; the top's
       growth allowance is taken from the routed trial.
     - ``check-sram-hold-cells`` report, ``check-floorplan-routed``
   * - PD-3
     - The pin registers are 14.5% of the top's registers, so delaying them
       moves the median that the taps aim at: a pin 0.99 ns ahead reads over
       1.00 ns once the median moves by more than 0.01 ns.
     - minor
     - The taps and the chains are settled in turn, each pass re-aiming the
       taps at the median that the chains leave, until a pass changes
       neither; the window is judged on the routed top.
     - ``check-clock-tree``
   * - PD-4
     - The plan said that every gate is balanced with the registers, that the
       pin registers launch only into their SRAM (``read_enable`` also feeds
       ``read_done``), and stated the lead ceiling against the median,
       although it bounds the lead over the launching register.
     - minor
     - The plan's wording is corrected; ``check-clock-tree`` reports each
       SRAM's lead over the earliest and the latest of its pin registers.
     - ``check-clock-tree`` report

Where the plan was silent the reviewer left three cases to the routed
checks: the spread inside a delayed group (a latest register more than
0.28 ns after the earliest would lead past the ceiling), the spread of the
top's registers at fast with the group 0.09 ns late (limit 0.41 ns), and the
feeder tables' address registers, which load from ``in_data`` and so are
port registers, now clocked later than the mean that sign-off's port-skew
rule counts from. They are judged by ``check-clock-tree`` and by sign-off's
clock check on the routed top.

Review of the edge-timed acceptance
===================================

The port ``in_ready`` fell between edges when ``rst_n`` fell, and ``accept``
reached the table SRAM wrappers' access enables and gate latches through logic
alone, so a reset just before an edge could write a table entry that nobody
addressed. The plan gave the feeder an edge-timed copy of ``in_ready``
(``accept_enable``) and extended the asynchronous-reset netlist check. It was
reviewed, before the layout run, by a reviewer with no part in it, given the
requirements and the plan and reading the interface reference (Reset) and the
RTL of the units concerned.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RA-1
     - ``out_valid`` is also cleared between edges, and ``advance``,
       ``reply_pop``, the feeder's reply count and ``ready_next`` carry its
       fall to ``accept_enable``. With the reply queue full and a table write
       held on the input, ``accept_enable`` can sample the change at the first
       edge and hand a disagreeing enable to the wrappers one edge later.
     - serious
     - ``out_valid`` drives only its port. The collector's handshake runs on
       ``output_valid``, a copy without the asynchronous clear.
     - the project's asynchronous-reset netlist check and its second fault
       case
   * - RA-2
     - The planned check stopped at the first register and counted only
       endpoints inside an SRAM wrapper, so it passed the path of RA-1.
     - serious
     - The check also fails where a register cleared between edges reaches,
       through logic alone, a register whose own output reaches a wrapper
       through logic alone (a register that decides an SRAM access).
     - ``check-async-reset-fault`` (the ``out_valid`` to ``accept_enable``
       case)
   * - RA-3
     - The mend holds only while ``in_valid`` and ``in_data`` change at clock
       edges. A sender that clears them with ``rst_n`` gives the same partial
       address from outside the block.
     - serious
     - The interface and integration references require both to change only
       after rising edges of ``clk``, also as ``rst_n`` falls.
     - interface reference (Reset), an obligation of the sender
   * - RA-4
     - The interface's statements that no word is accepted in reset and that
       no table entry changes otherwise become false, and the third edge
       (when ``rst_n`` falls just before the first) was not named.
     - minor
     - The references state which edges can still take a word, that a table
       write taken there leaves the entry old or new and no other entry
       changed, and what the receiver of ``out_valid`` sees.
     - interface and integration references (Reset)
   * - RA-5
     - No bench case holds a table write on the input at several offsets
       before the first edge and reads every table back.
     - minor
     - Open. The testbench is fixed for this release. Its reset cases offer
       the next word through every reset (``reset_tables``,
       ``reset_traffic``, ``reset_random``) and pass, but a zero-delay bench
       cannot show the sampling race that the mend removes.
     - not covered
   * - RA-6
     - ``accept`` can still be high at the third edge, where the core reset
       clears the wrappers' access enables.
     - note
     - Kept. The pin registers only reload, and every enable, count and
       queue is cleared at that edge.
     - ``reset_traffic``, ``reset_random``
   * - RA-7
     - The two copies of each port register could be merged in synthesis,
       and ``accept_enable`` inherits the input's internal loop.
     - note
     - They differ in their clears, so they are not merged: the synthesized
       netlist holds ``accept_enable`` and ``output_valid`` beside the two
       port registers. Both paths are timed by sign-off.
     - the project's asynchronous-reset netlist check, sign-off timing
