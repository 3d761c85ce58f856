=========================================
A1: table writes cut by the reset, checked
=========================================

Cause
=====

``in_ready`` is cleared by ``rst_early_n`` as soon as ``rst_n`` falls, and
``accept = in_valid & in_ready`` reached, through logic alone, the registers
and gate latches in front of the four table SRAMs. A fall of ``rst_n`` just
before an edge could let ``memory_enable`` and ``write_enable`` load a write
while the address gate stayed closed, so the macro wrote the previous
access's address one edge later, before the core reset cleared the enables.
The entry kept the wrong value through the reset. A zero-delay bench cannot
show it, since every endpoint there sees the same value.

``check-async-reset`` only held the list of registers with an asynchronous
clear, which admitted ``u_feeder.in_ready``. It now also follows each such
register through the logic it drives and fails where that reaches a register,
gate latch or macro pin of an SRAM wrapper (the instance that holds a macro),
or a register whose own output reaches a wrapper through logic alone. The
second rule came from the review of the change (design review, RA-1 and
RA-2): ``out_valid`` reached the feeder's ready logic through ``advance`` and
``reply_pop``.

Runs
====

Both runs read the flat netlist of the top's synthesis with
``scripts/check_async_reset.tcl`` and the kit's slow Liberty views.

Before, the netlist of f74881a (the RTL of release 1.2's trials), lines cut:

::

   FAIL u_collector.out_valid$_DFFE_PN0P_: reaches through logic alone u_feeder.in_ready$_DFF_PN0_/D (u_feeder.u_gain0, u_feeder.u_gain1, u_feeder.u_phi, u_feeder.u_theta), a register that decides an SRAM access
   FAIL u_feeder.in_ready$_DFF_PN0_: reaches SRAM wrapper u_feeder.u_gain0 through logic alone, at .address_pin[0]$_DFF_P_/D ... .memory_enable$_SDFF_PN0_/D .read_enable$_SDFF_PN0_/D .u_address_gate.u_cell/GATE .u_data_gate.u_cell/GATE .write_enable$_SDFF_PN0_/D
   (the same for u_feeder.u_gain1, u_feeder.u_phi and u_feeder.u_theta)
   async_reset: 4 registers with an asynchronous clear, 4650 tied off, 12 SRAM wrappers, 257 registers deciding their accesses, 52 wrapper pins reached through logic, 7 failures

After, the netlist of 1101dcf, where ``in_ready`` and ``out_valid`` drive
only their ports and the block runs on ``accept_enable`` and
``output_valid``:

::

   async_reset: 4 registers with an asynchronous clear, 4652 tied off, 12 SRAM wrappers, 257 registers deciding their accesses, 0 wrapper pins reached through logic, 0 failures

.. list-table::
   :header-rows: 1

   * - Netlist
     - Wrapper pins reached
     - Failures
   * - f74881a
     - 52 (13 in each table wrapper)
     - 7
   * - 1101dcf
     - 0
     - 0

The fault case ``tests/cases/async_reset_reach_bad.v`` fails on both rules,
and the locked bench, coverage and mutants passed on 1101dcf with the same
three survivors as before (6, 105 and 109, which the proofs cover). ``make
proofs`` at 1101dcf (run M5) gave the same 12 PASS lines as M4.

Not checked
===========

No bench case holds a table write at several offsets before the edge and
reads every table back (design review RA-5). The sender's side, ``in_valid``
and ``in_data`` changing only at edges, is an obligation stated in the
interface reference and not checked here.
