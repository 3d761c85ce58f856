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

The routed and signed-off `pair_tile` above (run T4, rebuilt as T5 to T7)
is 1179.8 x 480.1 um. The top, 4233.6 x 1058.4 um with the tiles at both
ends of the SRAM spine, is shown below routed (run P5E).

![routed pi0_veto](runs/pi0_veto_route.png)

The latest top run, P8, routed clean in its route stage (below, before the
ECO stage, which was cut short); its setup slack at the global routes after
repair was -8.273 ns (slow corner).

![P8 route stage](runs/pi0_veto_p8_route_stage.png)

## Status

Figures come from the commits and runs named in the table; runs are
described in [runs/README.rst](runs/README.rst). The RTL is frozen at commit
6671655 (see the specification, section RTL freeze). `pair_tile` is signed
off: `SIGNOFF PASS` in runs T4, T5 and T6; T7, the tile's route and final
stages run again with the flow of b636b29, wrote a GDS, LEF and Liberty views
byte for byte those of T6. The design as a whole is **not signed off**.

The top's latest run is P8, from synthesis with the flow of b636b29 and its
ECO stage with that of 18022af: the clock tree with the gain SRAMs' clock
fix (00f9a5a) and a second buffer wherever a tree net crossed an SRAM row,
the route stage, and the ECO stage with the collector's output multiplexer
moved out of the bank columns and timing repaired on the ECO's own global
routes. Its route stage read -8.273 ns at the global routes after repair, on
one collector path, and routed clean. The first ECO try was stopped and the
second ended on a legalization error; the third, whose repair met setup on
its global routes (+0.052 ns) and read -11.746 ns after the legalization and
incremental route that follow, was stopped at the end of the session in the
global routing that follows its antenna repair, which had run for about 55
minutes against congestion (see [runs/top_eco.rst](runs/top_eco.rst)). No
`signoff` run has judged P8, so the latest sign-off figures of the top are
still P5E's (flow of 369a71c, with the faulty clock tree).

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run T6 (T7 identical), [runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt) |
| Top setup, slow corner | WNS >= 0 | P5E: -4.839 ns (signoff, max RC), -4.131 ns (flow and flat timing), 11 endpoints; P8: -8.273 ns at the route stage's global routes after repair, -11.746 ns in the ECO's after legalization (open) | runs P5E, P8 |
| Top hold, fast corner | >= 0 | P5E: +0.043 ns functional; removal -0.019 ns on `rst_n` in shift mode, now repaired by the ECO stage (+0.182 ns in run E3) (open) | runs P5E, E3 |
| Top slew and load | Liberty and SDC limits | P5E: 27 slew and 30 load pins over (open) | run P5E, signoff |
| Top clock-pin slew | 150 ps at typical | P5E: 164 ps on a collector leaf that crossed an SRAM row; P8's tree gives such nets a second buffer (29 tree nets across a row in P7's tree, 2 in P8's), not yet judged by `signoff` (open) | runs P5E, P7, P8 |
| Top DRC, LVS, routing, antennas | clean | P5E: all pass (DRC without the density rules, tiles and SRAMs as black boxes); P8's route stage: no router violation after three antenna rounds | runs P5E, P8 |
| Top sign-off | SIGNOFF PASS | P5E: SIGNOFF FAIL, 21 checks pass, 10 fail (gatesim, equiv, rtl, power, ir, slack, clocks, electrical, record, and structure, which passes since 4ff6745); P8 not judged | run P5E, [runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt) |
| Top utilization | 52% | 51.7% at the floorplan (synthesized cells over the core less tiles and halos); the floorplan check counts 46.3% with repair buffers over 1,108,574 um2 free of macros and keep-outs, and the two counts are not reconciled | runs P4, P5, `check-floorplan` on P5 |
| Channels between tiles | at most 30 um | 22.68 um | `check-floorplan`, runs P5 and P8 |
| Outline | 4:1 strip | 4233.60 x 1058.40 um (4.0:1) | runs P4, P5, P8 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.094% (T3); top not measured, P5E's workload fails on its final netlist | runs T3, P5E |

What is closed: the specification, interface reference and design review;
the reference model; the RTL of both levels, frozen; the twelve-run
self-checking bench with coverage and mutants; constraints by level and mode;
the tile through GDS to `SIGNOFF PASS`, reproduced from a clean clone and,
with the current flow, byte for byte (T7); the top routed, through its ECO
stage, to GDS with no router violation or antenna net (P5E); the project's
own checks, each with a failing case. On the top (P5E) the twelve-chain scan
shift, the four-state reset, TopMetal2 and the floorplan and channel checks
pass, and the flat timing check reads the same worst setup (-4.131 ns) and
hold (+0.043 ns) as the top's own run, with +1.416 ns into the tiles and
+1.677 ns out of them at the slow corner. `make signoff` and `make handoff`
exist.

What is open, each also in [signoff/pending](signoff/pending):

- The top's timing after routing. Gates of the collector's output
  multiplexer and the crossbar's write data serve two bands of one bank
  column, and their nets run round the SRAM rows between them
  (`scripts/row_crossings.py` counts 252 signal nets across a row on P5's
  placement). Moving the multiplexer's 396 gates in the bank columns to the
  middle column took the route stage's repaired global routes from
  -8.273 ns to -0.030 ns (run M1), but in the ECO stage, and in the route
  stage itself, the legalization and incremental route after the repair on
  global routes took the slack to -11.746 and -8.273 ns. Runs D1 to D3
  found why: the bank channels are full once the tree and the repairs are
  in, and the legalizer moves their cells by up to 250 um across an SRAM row
  (868 cells over 20 um in D1). The channels need room for the repairs and
  the top's legalizations a vertical limit; the move then belongs ahead of
  the route stage's global route. Half-density channels left the spine short
  of area at placement (run X1), so that room has to come from the
  floorplan.
- The gain SRAMs' clock, fixed in 00f9a5a and routed in P8, is not yet
  judged by `signoff`: gatesim, equivalence, the RTL check, power, IR drop
  and the current-density check still carry P5E's failures.
- 27 slew and 30 load pins over their limits and one clock pin at 164 ps
  (P5E); the removal check of `rst_n` in shift mode (P5E, -0.019 ns), which
  the ECO stage now repairs.
- The RTL check leaves three collector registers undecided (P5E).
- `runs/signoff.csv` holds no figures of the top, so sign-off's record check
  fails.
- Collector faults CR-2 (a backlog kept while every window fills one sector)
  and CR-3 (a period slip after a one-sector window of more than 130
  clusters), from the design review.
- A clean-clone `make signoff` of the top has not been run; its tile part
  was run in a clean clone and passed. The top's hand-off views have not been
  built from a judged run.

Noticed and left as they are:

- The SRAM clock pins arrive 0.5 to 0.75 ns ahead of the register leaves
  (P8's tree), short of the 0.8 ns aimed at.
- The clock tree's second buffers add a stage on 76 branches; their skew
  against the rest of the tree was not looked at.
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
