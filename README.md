# pi0_veto

`pi0_veto` is the pi0 mass-window photon veto of a calorimeter Level-1
trigger ASIC, built on IHP SG13G2 at 133.3 MHz (7.5 ns). It takes calibrated
clusters from the cluster finder, sorts them into four phi sectors, pairs each
cluster with its neighbours and vetoes a photon candidate when any pair falls
inside the configured squared-mass window. Four copies of the hardened
partition `pair_tile` do the pairing, and the top level holds the feeder, the
crossbar, the list buffer of eight SRAMs, four table SRAMs, the sequencer and
the collector.

![routed pair_tile](runs/pair_tile_route.png)

The routed and signed-off `pair_tile` above (run T4, rebuilt as T5 and T6)
is 1179.8 x 480.1 um. The top, 4233.6 x 1058.4 um with the tiles at both
ends of the SRAM spine, is shown below routed (run P5E).

![routed pi0_veto](runs/pi0_veto_route.png)

## Status

Figures come from the commits and runs named in the table; runs are
described in [runs/README.rst](runs/README.rst). The RTL is frozen at commit
6671655 (see the specification, section RTL freeze). `pair_tile` is signed
off: `SIGNOFF PASS` in runs T4, T5 and T6 (T6 with the GDS written without
timestamps, 01284a2). The design as a whole is **not signed off**. The top
was routed (P5), taken through the ECO stage and routed again (P5E, flow of
369a71c), and judged by a full `signoff` run, which fails (see below). Its
worst fault is in the flow, not the RTL: the clock tree step had fed the two
gain SRAMs from gated branches of the collector, so the final netlist reads
wrong gains. The fix (00f9a5a) is checked at the clock tree but not routed
yet, so every top figure after the tree still comes from the faulty tree.

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window period | at most 72 cycles | 72 | bench `workload`, `one_sector`, `stalls`, commit 08774d6 |
| Window latency | at most 160 cycles | 150 (`workload`); 216 after a 130-cluster one-sector window, exempt as the interface states (design review CR-2, open) | bench, commit 08774d6 |
| Coverage | lines and branches at least 90% | lines 100%, branches 99.2% | `signoff --only coverage`, commit 08774d6 |
| Tile setup, slow corner | WNS >= 0 | +0.675 ns (signoff, extracted) | runs T4 to T6 |
| Tile hold, both corners | >= 0 | +0.084 ns (signoff) | runs T4 to T6 |
| Register-file read slack (tile) | >= 0 | +2.339 ns routed | run T4 |
| Register-file flops behind clock gates | at least 90% | 100% (624 of 624) | tile synthesis, c222a9f |
| Tile utilization | 50% | 50.1% after routing | run T4 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run T6, [runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt) |
| Top setup, slow corner | WNS >= 0 | -4.839 ns (signoff, max RC), -4.131 ns (flow and flat timing), 11 endpoints (open) | run P5E |
| Top hold, fast corner | >= 0 | +0.043 ns functional; removal -0.019 ns on `rst_n` in shift mode (open) | run P5E, signoff |
| Top slew and load | Liberty and SDC limits | 27 slew and 30 load pins over (open) | run P5E, signoff |
| Top utilization | 52% | 51.7% at the floorplan (synthesized cells over the core less tiles and halos); the floorplan check counts 46.3% with repair buffers over 1,108,574 um2 free of macros and keep-outs, and the two counts are not reconciled | runs P4, P5, `check-floorplan` on P5 |
| Channels between tiles | at most 30 um | 22.68 um | `check-floorplan`, run P5 |
| Outline | 4:1 strip | 4233.60 x 1058.40 um (4.0:1) | runs P4, P5 |
| Top DRC, LVS, routing, antennas | clean | all pass (DRC without the density rules, tiles and SRAMs as black boxes) | run P5E, signoff |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.094% (T3); top not measured, its workload fails on the final netlist | runs T3, P5E |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass, 10 fail (gatesim, equiv, rtl, power, ir, slack, clocks, electrical, record, and structure, which passes since 4ff6745) | run P5E, [runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt) |

What is closed: the specification, interface reference and design review;
the reference model; the RTL of both levels, frozen; the twelve-run
self-checking bench with coverage and mutants; constraints by level and mode;
the tile through GDS to `SIGNOFF PASS`, reproduced from a clean clone; the
top routed, through its ECO stage, to GDS, with no router violation or
antenna net; the project's own checks, each with a failing case. On the top
(P5E) the twelve-chain scan shift, the four-state reset, TopMetal2 and the
floorplan and channel checks pass, and the flat timing check reads the same
worst setup (-4.131 ns) and hold (+0.043 ns) as the top's own run, with
+1.416 ns into the tiles and +1.677 ns out of them at the slow corner.
`make signoff` and `make handoff` exist.

What is open, each also in [signoff/pending](signoff/pending):

- The gain SRAMs' clock (P5E's tree, fixed in 00f9a5a and not yet routed).
  It fails the top's gate-level bench runs, equivalence and the RTL check on
  `u_feeder.u_gain0/u_gain1` `A_CLK`, and so power, IR drop and the
  current-density check, which need the workload to pass on the final
  netlist.
- The top's timing after routing. A collector multiplexer gate
  (`_31566_`, `a22oi_1`) drives a net that routes round an SRAM row, 0.279 pF
  for a 193 um distance, and misses setup by 4.1 ns. The ECO stage repairs
  slews on Steiner estimates, which do not see such detours, and buffering
  the detoured drivers (run E2) only sent other nets round the SRAMs
  (-18.9 ns). The collector's cells must be kept out of the bank columns,
  which is the next placement change
  ([runs/top_eco.rst](runs/top_eco.rst)). 27 slew and 30 load pins are over
  their limits, one clock pin's slew is 164 ps at the typical corner against
  150 ps, and `rst_n`'s removal check in shift mode misses by 0.019 ns.
- The RTL check leaves three collector registers undecided.
- `runs/signoff.csv` holds no figures of the top, so sign-off's record check
  fails. They are to be recorded from a run whose timing and function pass,
  not from P5E.
- Collector faults CR-2 (a backlog kept while every window fills one sector)
  and CR-3 (a period slip after a one-sector window of more than 130
  clusters), from the design review.
- A clean-clone `make signoff` of the top has not been run; its tile part
  was run in a clean clone and passed. Run P7, the committed flow rebuilt
  from the clock tree with the SRAM clock fix, was cut short in detailed
  routing by the end of the session. The top's hand-off views (its own LEF,
  Liberty per corner and the handoff folder, `make LEVEL=pi0_veto handoff`)
  have not been built; its GDS, netlist and SPEF exist from P5E.

Noticed and left as they are:

- The SRAM clock pins arrive 0.47 to 0.64 ns ahead of the register leaves
  (P7's tree), short of the 0.8 ns aimed at.
- The flat timing check reports slacks and holds them to no limit.
- `THREADS` is in no stage key, so a stage built at another thread count is
  not run again.
- The log check takes RSZ-0062 (setup repair short of its margin) as
  harmless, so a stage with negative slack still passes it.
- The four-state reset check judges `out_valid` and `flag_valid` only
  through their values after reset.
- Sign-off's DRC ran without the density rules, and its DRC and LVS treat
  the tiles and SRAMs as black boxes (the tile passes its own).
- The ECO stage suppresses STA-1651 while it reads the routed parasitics
  back onto nets that its buffers have split.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD
(`openroad`, `sta`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, GNU make, Tcl with tcllib and Python 3, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci`, which `.ci/run` calls. It runs the bench with
coverage and mutants through `signoff`, the tile's flow through placement,
`signoff run --early` on both levels, and the project's floorplan,
asynchronous-reset and TopMetal2 checks, each with its deliberate failing
case.

## Building

| Command | Result |
| --- | --- |
| `make LEVEL=pair_tile place` | tile synthesized, floorplanned and placed in `build/pair_tile/` |
| `make LEVEL=pair_tile handoff` | tile routed, GDS and abstract (LEF, Liberty per corner) from the final database |
| `make LEVEL=pi0_veto place` | top synthesized, floorplanned and placed against the tile's abstract |
| `make LEVEL=LEVEL handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of a level in `build/LEVEL/handoff/` |
| `make signoff` | every level rebuilt to GDS, `signoff` on each and the project's own checks |
| `make ci` | the landing checks |

Every stage writes its own database and is run again only when the content of
its inputs changes. `build/` is a working folder and is not kept in git.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the top-level bench and its generated cases |
| `model/` | the reference model and the case generator |
| `constraints/` | one SDC per level and mode |
| `flow/` | the Tcl flow library, its steps and the files of each level |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface reference, floorplan, constraints, flow and design review |
| `runs/` | the table of runs, their records and the layout pictures |
