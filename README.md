# pi0_veto

`pi0_veto` is the pi0 mass-window photon veto of a calorimeter Level-1
trigger ASIC, built on IHP SG13G2 at 133.3 MHz (7.5 ns). It takes calibrated
clusters from the cluster finder, sorts them into four phi sectors, pairs each
cluster with its neighbours and vetoes a photon candidate when any pair falls
inside the configured squared-mass window. Four copies of the hardened
partition `pair_tile` do the pairing, and the top level holds the feeder, the
crossbar, the list buffer of eight SRAMs, four table SRAMs, the sequencer and
the collector.

<img src="runs/pi0_veto_route.png" alt="routed pi0_veto" width="600">

The routed top of run P27, the release run of 1.1 (4262.88 x 1065.96 um),
the tiles filling the two end columns of the SRAM spine.

## Release 1.2, in progress

Release 1.2 is to recover power and area with the function unchanged: at
most 104 mW at the typical corner on the workload (release 1.1: 115.4 mW),
the SRAM clock pins 0.7 to 1.0 ns ahead of the top's registers at slow with
at most 100 delay cells on the SRAM inputs, and each level's utilization
within a point of its target. Main still holds release 1.1's RTL and flow.
What has landed for it:

- `make power-breakdown` (`scripts/power_breakdown.sh`): power by unit and
  by cell group and the duty of every register group, from a gate-level
  workload simulation of both routed levels. On release 1.1's layout (run
  PB1, [runs/power_baseline_1_1.txt](runs/power_baseline_1_1.txt)) it gives
  117.19 mW against sign-off's 115.4: four tiles 57.25, of which 5.81 each
  in the tile's clock tree of `sg13g2_buf_16`, the top's clock network
  21.17, its flip-flops 21.40, combinational 8.46 and the SRAMs 8.91.
- The power plan in the specification (sections Power and Clock tree): a
  clock gate on every register group of eight or more flip-flops under 90%
  duty at both levels, clock trees of buffers sized for their loads, and
  the SRAM clock pins on buffer chains of their own. Its design review
  found five faults (design review, Review of the power plan). PR-1 to PR-3
  and PR-5 are fixed in the plan; PR-4, scan test of the gates' enables, is
  left open.
- The goal `power_mw` at most 104 in `signoff/pi0_veto.toml`.
- `check-clock-tree` now holds the SRAM clock pins to 0.7 to 1.0 ns at slow
  and reports each SRAM's lead over its own pin registers, and the new
  `check-sram-hold-cells` holds the delay cells on the SRAM inputs to 100,
  with a fault case. Both fail on release 1.1's layout (0.482 to 0.703 ns;
  730 cells), so rows `clock_tree` and `sram_clock_tap` stand open.

The plan's RTL, its proofs (`make proofs` on it, run M3: every proof PASS,
every failing case FAIL, 7 min 39 s) and the tile's new clock tree and
outline have been built in trials but are not on main. The tile meets its
targets in trial P28C (utilization 50.6%, setup +0.460 ns, hold +0.057 ns
at fast, register-file read +1.945 ns at slow, die 1053.60 x 510.30 um).
The top does not yet place on the outline that the narrower tile gives:
its global placement diverges in trial P28D, whatever the growth, density or
timing-driven setting tried. The figures and the attempts are in
[runs/power_1_2_trials.rst](runs/power_1_2_trials.rst) and
[runs/README.rst](runs/README.rst). No `make signoff` or `--release` run of
release 1.2 has been made, so its power, SRAM and utilization figures are
trial figures only, and row `release_1_2` stands open.

## Release 1.1

Release 1.1 is commit 4d3afb9. Its release run, P27, was `make signoff` from
a clean clone of that commit beside the project's folder, so that sign-off
compared the lock, on 2026-12-27 (07:38 to 11:10 UTC, exit status 0, record
in [runs/release_1_1_run.txt](runs/release_1_1_run.txt)). Both levels were
rebuilt from the committed files and ended `SIGNOFF PASS`: `pair_tile` with
29 checks and `pi0_veto` with 31, the kit's extra DRC rules included, lock
and record compared at each. Every project check passed, the stricter
antenna deck on both GDS files among them, and each deliberate fault case
failed as it should. In the same clone, after `make signoff` had ended,
`signoff run --release` (run P27L) ended `SIGNOFF PASS` at both levels,
`pair_tile` with 29 checks and `pi0_veto` with 31, lock and record compared.
At a release of over 10,000 cells the tool does not run the kit's extra DRC
rules, and says so; `make signoff` ran them at both levels.

What changed from 1.0, with the RTL unchanged:

- Both hand-off LEFs carry antenna figures on every signal pin (gate area,
  diffusion, partial metal and cut areas), derived from the routed database
  by the abstract step. An input states no diffusion, so that the level above
  protects its own wiring to it. The top's sign-off antenna check now reads
  the tile inputs through these figures.
- The 717 diodes that 1.0 put blindly at the tile pins are gone. Antenna
  repair works to limits 10% under the kit's. At its route stage the top
  put in 450 diodes and 189 jumpers where its repair found them needed
  (counted in trial P26T, whose route stage P27 repeats with the same wire
  length).
- `make signoff` runs the stricter antenna deck on both levels' GDS, held to
  the kit's ratio of 200, and the kit's extra DRC rules at both levels.
- `make proofs` answers the ten mutants that the benches leave (run M2 at
  the release commit, 17 min 32 s: every proof PASS, every failing case
  FAIL).
- Every hand-off view of both levels changed, since the tile's antenna
  repair changed its layout and the top's followed
  ([runs/handoff_1_1.txt](runs/handoff_1_1.txt), the manifests compared view
  by view). The GDS SHA-256 are in the release record.

## Release 1.0

Release 1.0 is commit f73f1b1. Its release run, P23, was `make signoff` from
a clean clone of that commit beside the project's folder, so that sign-off
compared the lock, on 2026-12-26 (18:12 to 21:13 UTC, exit status 0, record
in [runs/release_1_0_run.txt](runs/release_1_0_run.txt)). Both levels were rebuilt
from the committed files and ended `SIGNOFF PASS`: `pair_tile` with 29
checks and `pi0_veto` with 31, lock and record compared at each. Every
project check passed, and each of their deliberate fault cases failed as it
should. `make handoff`, which `make signoff` runs for each level, wrote both
levels' views there. In the same clone, `signoff run --release` (run P23L)
ended `SIGNOFF PASS` at both levels, `pair_tile` with 29 checks and
`pi0_veto` with 31, lock and record compared. At a release of over 10,000
cells the tool does not run the kit's extra DRC rules, and says so. Run P24
rebuilt f73f1b1's flow with the same GDS at both levels, and the extra DRC
rules passed on both with no marker.

## Status

The figures below come from the release run P27 (commit 4d3afb9) and its
build. The layouts keep release 1.0's outlines
([runs/top_outline_52.rst](runs/top_outline_52.rst)). The RTL is frozen at
commit 6671655 (the specification, section RTL freeze). Release 1.0's
figures are in [runs/release_1_0_run.txt](runs/release_1_0_run.txt).

The design is at full size, counted on P27's databases by
`scripts/cell_census.tcl` (run P27H,
[runs/p27_census.txt](runs/p27_census.txt)). The top holds the tiles
`u_tile0` to `u_tile3`, the SRAMs `u_feeder.u_gain0` and `u_gain1` (256x16),
`u_feeder.u_theta` and `u_phi` (256x32) and `u_lists.u_list0_0` to
`u_list3_1` (256x48), and 34,469 placed cells of its own (fill left out).
Each tile has 20,512, so 116,517 over both levels. Every sign-off named here
ran both modes, `func` and `shift`, at the slow, typical and fast corners.

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window period | at most 72 cycles | 72 | bench `workload`; P27 (signoff) |
| Window latency | at most 160 cycles, under the interface's condition | 150 (`workload`); 217 and 342 cycles after one-sector windows of 131 and 256 clusters, outside the condition (case `long_window`, design review CR-3, open) | P27 (signoff); bench commit ec26816 |
| Coverage | lines and branches at least 90% | top bench lines 100%, branches 99.2%; tile 100% and 100% | P27 (signoff, both levels) |
| Tile setup, slow corner | WNS >= 0 | +0.887 ns (signoff, max RC) | P27 |
| Tile hold, every corner | >= 0 | +0.083 ns (signoff, fast) | P27 |
| Register-file read slack (tile) | >= 0 | +2.501 ns slow, +4.337 ns typical, +5.387 ns fast, each on its corner's extraction; one figure for the four instances, which share the tile's view | P27 (`tile-targets-corners`) |
| Register-file flops behind clock gates | at least 90% | 100% (624 of 624) | P27 |
| Tile utilization | 50% within a point | 49.8% (264,336 um2 of routed cells over 531,311 um2 of rows) | P27 (`check-floorplan-routed`) |
| Tile outline | die area at most 566,400 um2 | 1109.76 x 510.30 um, 566,311 um2 | P27 (signoff goal) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the kit's extra DRC rules included, lock and record compared | P27; [runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt) |
| Top setup, slow corner | WNS >= 0 | +0.327 ns (signoff, max RC, func), TNS 0; the flow's report of the routed ECO +0.151 ns | P27 (signoff); the routed ECO's report in P27's build |
| Top hold, every corner | >= 0 | +0.085 ns at fast (signoff, func and shift), +0.145 ns typical, +0.219 ns slow | P27 |
| Top slew, load and fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew an SRAM address pin at 0.402 ns against 0.595 ns at slow | P27 |
| Top clock-pin slew | 150 ps at typical | 79.0 ps | P27 |
| Top DRC, LVS, routing, antennas | clean | pass (DRC with the kit's extra rules, without the density rules, tiles and SRAMs as black boxes, the tile's own sign-off read); the antenna check reads the tiles' inputs through their LEF figures | P27 |
| Antennas, stricter deck on the GDS | cumulative ratio at most 200 | no marker on the tile or the top; the fault layout fails | P27 (`check-antenna-strict`) |
| Mutants | the benches catch them, or each survivor is answered | signoff's mutants check: top 96.7% (control 90%), tile 90% (control 80%), both bars met; the ten survivors (top 7, 105, 107; tile 20, 21, 26, 98, 100, 105, 107) each answered by an SBY proof that fails its bad case | P27 (signoff, both levels); M2 (`make proofs` at 4d3afb9) |
| Top function after layout | gatesim, equivalence, RTL check | pass | P27 |
| Top power and static IR drop | IR drop at most 2.0% (top), 1.0% (tile) | 115.4 mW at typical on the workload; top 0.114% (VDD), tile 0.086% (VSS) | P27 |
| Current density, each supply net | DC limits of the technology LEF | top worst 0.321 of the limit (VSS Metal1), tile 0.203 (VDD Metal1) | P27 (`check-current-density`) |
| Scan shift, every chain | all chains shift | tile 2 of 2 chains (689 and 690 bits); top 12 of 12 chains through the four tiles; each check fails a cut chain | P27 (`check-tile-scan`, `check-top-scan`) |
| Four-state reset | no control output unknown after reset | pass | P27 (`check-reset-four-state`) |
| TopMetal2 | unused by the block | 0 shapes on TopMetal2 and TopVia2, tile and top | P27 (`check-topmetal2`) |
| Flat timing across the hierarchy | setup and hold >= 0 in func and shift at every corner | func setup +0.150, +1.979 and +2.619 ns, hold +0.165, +0.092 and +0.035 ns at slow, typical and fast; shift setup at least +25.1 ns, hold +0.165, +0.092 and +0.035 ns; each check fails a bad input | P27 (`check-flat-timing`) |
| Clock tree across the hierarchy | the specification's skew, tile and SRAM limits at every corner | pass in func and shift at every corner; at slow the top's registers 2.818 to 3.320 ns (skew 0.502 ns against 1.06 ns), each tile's skew 0.273 ns with medians 0.184 to 0.669 ns ahead of the top's, SRAM pins 0.482 to 0.703 ns ahead; the fault case fails a tile loaded with 4 pF | P27 (`check-clock-tree`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, the kit's extra DRC rules included, lock and record compared | P27; [runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt) |
| Top utilization | 52% within a point | 51.6% (613,753 um2 of routed cells over 1,188,905 um2 of free rows) | P27 (`check-floorplan-routed`) |
| Top outline | 4:1 strip, die area at most 4,600,000 um2 | 4262.88 x 1065.96 um (4.00:1), 4,544,060 um2 | P27 (floorplan and signoff goal) |
| Channels between tiles | at most 30 um | 22.68 um | P27 (`check-floorplan-routed`) |

What is closed: the specification, interface reference, design review and
integration reference, the reference model, the frozen RTL of both levels,
the twelve-run self-checking bench with coverage and mutants, the proofs of
the ten mutants that the benches leave, and the constraints by level and
mode. Both levels went through GDS to `SIGNOFF PASS` on their outlines (the
tile 135 rows tall so that two tiles fill a column, the top sized for P18's
routed growth at 52%), with the kit's extra DRC rules and every target of the
table met. Both LEFs carry antenna figures on every signal pin. The
project's own checks each have a failing case, and `make handoff` writes
every view from each level's last database with a SHA-256 manifest. Release
1.0 is closed by its release run P23, and release 1.1 by P27.

What is open is listed below, each a row of [signoff/pending](signoff/pending)
with its full figures. CR-2 and CR-3 stay open under the interface's
condition.

- `collector_backlog`: design review CR-2, a backlog left by a 100-cycle
  `out_ready` stall is kept while every window fills one sector (207 cycles).
- `collector_long_window`: design review CR-3, the period slips once after a
  one-sector window of over 130 clusters (73 cycles after 131, 198 after 256).
- `sram_clock_tap`: design review DR-12, the SRAM clock pins lead the top's
  median by 0.482 to 0.703 ns, not 0.8 ns, and 730 of 1,681 hold cells sit
  on the SRAM inputs (P27). Trial P28K's buffer chains reach 0.835 to
  0.969 ns with 448 cells; at most 100 cells needs about 1.05 ns, outside
  release 1.2's window, because the fast corner sets the SRAM hold.
- `drc_density`: sign-off's DRC ran without the density rules at both levels.
- `pi0_veto:goals:power_mw`: release 1.2's goal of 104 mW, against release
  1.1's 115.4 mW, which main's design still draws.
- `clock_tree`: release 1.2's window of 0.7 to 1.0 ns for the SRAM clock pins
  at slow, which main's flow, release 1.1's, misses (0.482 to 0.703 ns).
- `release_1_2`: release 1.2 is not yet made; the top does not place on the
  new tile's outline (trial P28D).

What was noticed and left as it is stands in [runs/README.rst](runs/README.rst),
section Noticed and left. What the chip must check itself is given in the
integration reference, sections Not checked at this level and Known
weaknesses.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD
(`openroad`, `sta`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, GNU make, Tcl with tcllib and Python 3, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Building and testing

| Command | Result |
| --- | --- |
| `make LEVEL=pair_tile place` | tile synthesized, floorplanned and placed in `build/pair_tile/` |
| `make LEVEL=pair_tile handoff` | tile routed, GDS and abstract (LEF, Liberty per corner) from the final database |
| `make LEVEL=pi0_veto place` | top synthesized, floorplanned and placed against the tile's abstract |
| `make LEVEL=LEVEL handoff` | a level's views in `build/LEVEL/handoff/`: GDS, LEF, Liberty for each corner from that corner's extraction, netlists with and without supply pins, SPEF for each corner (date blanked), SDC for each mode and corner with the budgets written out, and a manifest with every view's SHA-256 |
| `make integration-tables HANDOFF_RUN=...` | the generated tables of the integration reference, from both levels' hand-off views |
| `make LEVEL=pi0_veto eco` | the top through the final stage and its routed ECO (`7_eco.*`) |
| `make signoff` | every level rebuilt to GDS, `signoff` on each and the project's own checks |
| `make proofs` | the SBY proofs that answer the ten mutants which the benches leave (`formal/`), outside CI, about 15 minutes |
| `make power-breakdown` | power by unit, group and register-group duty of both routed levels on the workload, in `build/pi0_veto/reports/power_breakdown.txt`, outside CI, about 7 minutes |
| `make ci` | the landing checks |

The test command is `make ci`, which `.ci/run` calls. It runs the bench with
coverage and mutants through `signoff`, the tile's flow through placement,
`signoff run --early` on both levels, and the project's floorplan,
asynchronous-reset and TopMetal2 checks, each with its deliberate failing case, and the failing
case of the stricter antenna check.

Every stage writes its own database and is run again only when the content of
its inputs changes. Stages run at six threads (`THREADS`, pinned in the
`Makefile` and part of every stage key). `build/` is a working folder and is
not kept in git.

## Reports

The full sign-off reports are built in `build/signoff/LEVEL/` (`report.json`
and each tool's log) and the flow's in `build/LEVEL/reports/`.
[runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt) and
[runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt) (both P27) are
their excerpts (written by `scripts/signoff_excerpt.sh`), and
[runs/release_1_1_run.txt](runs/release_1_1_run.txt) and
[runs/release_1_0_run.txt](runs/release_1_0_run.txt) record the release runs
P27 and P23: stage times, GDS SHA-256, every verdict line of `make signoff`
with the fault cases marked, and the `--release` verdicts (written by
`scripts/release_record.sh`). The
table of runs and their records are in [runs/README.rst](runs/README.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the top-level bench and its generated cases |
| `model/` | the reference model and the case generator |
| `constraints/` | one SDC per level and mode |
| `flow/` | the Tcl flow library, its steps and the files of each level |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | the project's own checks, the hand-off scripts and the writers of the run records in `runs/` |
| `doc/` | specification, interface reference, floorplan, constraints, flow, design review and integration reference |
| `runs/` | the table of runs, their records and the layout pictures |
