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

The routed and signed-off `pair_tile` above (run T4, rebuilt as T5 to T8)
is 1179.8 x 480.1 um. The top, 4233.6 x 1058.4 um with the tiles at both
ends of the SRAM spine, is shown below routed, from the GDS of run P14.

![routed pi0_veto](runs/pi0_veto_route.png)

## Status

Figures come from the commits and runs named in the table; runs are
described in [runs/README.rst](runs/README.rst), and the top's latest runs in
[runs/top_eco.rst](runs/top_eco.rst). The RTL is frozen at commit 6671655
(see the specification, section RTL freeze). `pair_tile` is signed off:
`SIGNOFF PASS` in runs T4 to T6 and again in T8 and P11 to P14, the same
views each time, and in T14V (`signoff` on P14's tile build in the project's
own folder, lock compared): 28 checks passed, record included. The top is signed off at commit f80206d: `signoff run
signoff/pi0_veto.toml --record` on the build of run P14 ended `SIGNOFF PASS`
with 30 checks passed (run P14R, in the project's own folder, where the lock
check compares the locked limits), and wrote the top's figures to
[runs/signoff.csv](runs/signoff.csv). The same run without `--record` (P14V)
then ended `SIGNOFF PASS pi0_veto` with 31 checks passed, the record among
them; frozen, rebuilt and faults are not applicable.

Run P14 is `make signoff` from a fresh clone of f80206d, the flow with the
top's routed ECO stage (`7_eco`). It rebuilt both levels from nothing, ran
`signoff` on each (tile `SIGNOFF PASS`; top `SIGNOFF OPEN` with 29 checks
passed and only the record open, since the record had not yet been written)
and every own check, and its log ends with no make error. Its top timing is setup
+0.179 ns and hold +0.065 ns in `signoff`, and +0.105 ns and +0.056 ns in the
flow's own report of the routed ECO. Its final stage is byte for byte that of
run P12, and run P13, `make signoff` from a fresh clone of e522e85 (P12's
flow), reproduced P12 byte for byte (GDS, LEF, Liberty, netlists) with the
same verdicts and figures; P11C had done the same for P11. The routed ECO's
trial R2 on P12's final database gave the same DEF and netlist as P14.

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window period | at most 72 cycles | 72 | bench `workload`, `one_sector`, `stalls`, commit 08774d6 |
| Window latency | at most 160 cycles | 150 (`workload`); 216 after a 130-cluster one-sector window, exempt as the interface states (design review CR-2, open) | bench, commit 08774d6 |
| Coverage | lines and branches at least 90% | lines 100%, branches 99.2% | `signoff --only coverage`, commit 08774d6 |
| Tile setup, slow corner | WNS >= 0 | +0.675 ns (signoff, max RC) | runs T4 to T6, T8 |
| Tile hold, both corners | >= 0 | +0.084 ns (signoff) | runs T4 to T6, T8 |
| Register-file read slack (tile) | >= 0 | +2.176 ns at max RC (+2.339 ns at nominal RC, T4 and T8) | tile check in runs P11 to P14 |
| Register-file flops behind clock gates | at least 90% | 100% (624 of 624) | tile synthesis, c222a9f; T8 and P11 checks |
| Tile utilization | 50% | 50.1% after routing | runs T4, T8 (signoff) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the lock (T14V); 27 in clean clones, where the lock is not applicable | runs T14V, T6, T8, P11 to P14, [runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt) (T14V) |
| Top setup, slow corner | WNS >= 0 | P14: +0.179 ns (signoff, max RC), TNS 0; the flow's report of the routed ECO +0.105 ns. Before the routed ECO (P12, P13): -0.012 ns on 1 endpoint | runs P14, P14R (f80206d); P12, P13 |
| Top hold, both corners | >= 0 | P14: +0.065 ns at fast (signoff, func and shift); recovery and removal pass | runs P14, P14R |
| Top slew, load and fanout | Liberty and SDC limits | P14: pass at every corner (P12 and P13: 10 pins over their load limit) | runs P14, P14R (signoff) |
| Top clock-pin slew | 150 ps at typical | 60 ps | run P14 (signoff) |
| Top DRC, LVS, routing, antennas | clean | pass (DRC without the density rules, tiles and SRAMs as black boxes) | runs P14, P14R (signoff) |
| Top function after layout | gatesim, equivalence, RTL check | pass | runs P14, P14R (signoff) |
| Top power and static IR drop | IR drop at most 2.0% (top), 1.0% (tile) | 115.8 mW; top 0.114%, tile 0.072% | runs P14, T8 (signoff) |
| Current density, each supply net | DC limits of the technology LEF | top worst 0.350 of the limit (VSS Metal1), tile 0.166 (VDD Metal1) | runs P14 and T8, `check-current-density` |
| Scan shift, every chain | all chains shift | tile 2 of 2 chains (689 and 690 bits); top 12 of 12 chains through the four tiles; each check fails a cut chain | runs P11 to P14 (`check-tile-scan`, `check-top-scan`) |
| Four-state reset | no control output unknown after reset | pass: `in_ready`, `out_valid` and the four tiles' `flag_valid` known on 400 edges after reset; tile `flag_valid` on 200 | runs P11 to P14 (`check-reset-four-state`) |
| TopMetal2 | unused by the block | 0 shapes on TopMetal2 and TopVia2, tile and top | runs P11 to P14 (`check-topmetal2`) |
| Clock-tree fanout | Liberty's 8, on clocks too | pass, tile and top (`signoff` electrical: fanout items pass) | runs T8, P14 (signoff) |
| Flat timing across the hierarchy | reported, no limit | P14: setup +0.155 ns slow (into tiles +1.868, out of tiles +1.583), hold +0.056 ns fast (into tiles +0.223, out of them +0.259); the top's own report of the routed ECO +0.105 / +0.056 ns, `signoff` +0.179 / +0.065 ns. P12: -0.114 / +0.056 flat, the same as its final report | runs P14, P12 (`check-flat-timing`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, record included (frozen, rebuilt and faults not applicable) | run P14V, [runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt); P14R (PASS, 30, writing the record); P14 (OPEN on the record alone, before it was written) |
| Top utilization | 52% | 51.7% at the floorplan (synthesized cells over the core less tiles and halos); the floorplan check counts 44.3% of netlist cells (46.3% with repair buffers) over 1,108,574 um2 free of macros and keep-outs, and the two counts are not reconciled | runs P4, P5; `check-floorplan` on P11, P12 and P14 |
| Channels between tiles | at most 30 um | 22.68 um | `check-floorplan`, runs P11, P12, P14 |
| Outline | 4:1 strip | 4233.60 x 1058.40 um (4.0:1) | runs P4 to P14 |

What is closed: the specification, interface reference and design review;
the reference model; the RTL of both levels, frozen; the twelve-run
self-checking bench with coverage and mutants; constraints by level and mode;
the tile through GDS to `SIGNOFF PASS`; the top through its routed ECO to GDS
and `SIGNOFF PASS` (P14R, P14V), with no router or DRC violation, setup, hold,
load, slew and fanout met at every corner, its function after layout
(gatesim, equivalence, the RTL check), power, IR drop, clock tree, current
density, TopMetal2, scan shift through all twelve chains and the four-state
reset all passing; the project's own checks, each with a failing case;
`make signoff` from a clean clone run to its end for the current flow (P14)
and reproducing the run before it byte for byte (P13 against P12, P11C
against P11); `make handoff`.

What is open, each also in [signoff/pending](signoff/pending):

- Collector faults CR-2 (a backlog kept while every window fills one sector)
  and CR-3 (a period slip after a one-sector window of more than 130
  clusters), from the design review. CR-3 stays open for release 1.0. The
  bench's `one_sector` run goes on to case `long_window`, which checks its
  records and prints its timing without holding it to the limits: a period
  of 73 cycles after a 131-cluster window and of 198 after one of 256
  (commit ec26816).
- The SRAM clock tap of design review DR-12: the plan puts the SRAM clock
  pins about 0.8 ns ahead of the register leaves at slow; in P14 they are
  0.505 to 0.722 ns ahead of the leaves' median (2.743 ns), measured in a
  scratch timing session on the routed ECO's database with max RC. Input
  hold is met with hold buffers instead (`signoff` +0.065 ns at fast).

Checks that `signoff` reports as not applicable, and why: at the top,
`frozen` (the configuration freezes nothing), `rebuilt` (no committed view is
listed for rebuilding) and `faults` (no project fault is listed; the
project's own checks carry their failing cases instead); at the tile also
`macros` (it holds none), `levels` (no hardened block inside), `goals` (none
listed) and, in a clone outside the project's folder, `lock`.

Noticed and left as they are:

- The tile's Liberty views are written from its nominal-RC extraction, while
  the top's sign-off times at max and min RC; the tile's boundary slacks in
  the flat timing check are large (P12: +1.872 ns into the tiles, +1.583 ns
  out of them).
- On the flow's extraction, the final report and the flat timing check read
  0.05 to 0.1 ns less setup slack than `signoff` in P11 and P12; in P14 the
  routed ECO's report read +0.105 ns, the flat timing check +0.155 ns and
  `signoff` +0.179 ns. Reading `signoff`'s own slow SPEF into a scratch
  session of the flow gave the same -0.114 ns on P12 as the flow's SPEF,
  with or without on-chip-variation analysis, so the extractions agree and
  the difference lies in the timing session (on the worst path, clock
  arrivals about 0.03 to 0.04 ns apart and cell delays about 1%); its cause
  was not found. The routed ECO's setup target of 0.05 ns counts on it.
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
- For load, the routed ECO sizes a driver up, or at its largest drive puts
  a buffer at its pin; no run has needed the buffer (R2, P14), so that
  branch has not run on a routed database. Its setup sizing keeps a trial
  only where the total negative slack and the hold slack get no worse, so it
  can stop short of its target on a path whose cells have no larger drive.
- The routed ECO reroutes the nets of the cells that it moved to make room
  (162 nets in P14, the farthest move 1.92 um). Where a row has no room
  either way, the legalizer places the grown cell and may take it far; no
  run has hit that case.
- A SPEF written by the flow carries its date, so the handoff's SPEF sums
  differ between runs whose views and GDS are byte for byte the same.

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
| `make LEVEL=pi0_veto eco` | the top through the final stage and its routed ECO (`7_eco.*`) |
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
