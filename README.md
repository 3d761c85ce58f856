# pi0_veto

`pi0_veto` is the pi0 mass-window photon veto of a calorimeter Level-1
trigger ASIC, built on IHP SG13G2 at 133.3 MHz (7.5 ns). It takes calibrated
clusters from the cluster finder, sorts them into four phi sectors, pairs each
cluster with its neighbours and vetoes a photon candidate when any pair falls
inside the configured squared-mass window. Four copies of the hardened
partition `pair_tile` do the pairing, and the top level holds the feeder, the
crossbar, the list buffer of eight SRAMs, four table SRAMs, the sequencer and
the collector.

<img src="runs/pi0_veto_route_1_2.png" alt="routed pi0_veto" width="600">

The routed top of release 1.2 (run P42): 4235.52 x 1058.40 um (4.002:1,
4,482,874 um2), the die plan's 4:1 strip at the tile column's height, with
the tiles filling the two end columns of the SRAM spine. The floorplan
document (Outline) derives it. Release 1.1's routed top (run P27) is
[runs/pi0_veto_route.png](runs/pi0_veto_route.png).

## Release 1.2

Release 1.2 is commit 605356d. Its release run, P42, was `make signoff`
from a clean clone of that commit beside the project's folder, so that
sign-off compared the lock, on 2026-12-28 (17:04 to 20:27 UTC, exit status
0, record in [runs/release_1_2_run.txt](runs/release_1_2_run.txt)). Both
levels were rebuilt from the committed files and ended `SIGNOFF PASS`:
`pair_tile` with 29 checks and `pi0_veto` with 31, the kit's extra DRC rules
included, lock and record compared at each
([runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt),
[runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt)). Every project check
passed with its fault case, the stricter antenna deck on both GDS files
among them, except the top's routed utilization, 47.1% against 52%, which
`make signoff` reported as pending (row `top_utilization`). In the same
clone, `signoff run --release` (run P42L) ended `SIGNOFF PASS` at both
levels, `pair_tile` with 29 checks and `pi0_veto` with 31; the tile's ran
once `make signoff` had passed the tile's sign-off and the top's once it
had passed the top's, each with its own `--out`. At a release of over 10,000
cells the tool does not run the kit's extra DRC rules, and says so; `make
signoff` ran them at both levels. P42 rebuilt trial T43's top and the tile
of P41 byte for byte (the GDS files and databases equal).

Release 1.2 recovers power and area with the function unchanged, mends a
reset race at the table writes, and lays the top out as the die plan's 4:1
strip. Every figure in the table comes from the release run P42 unless it
names another run. The breakdown PB5
([runs/power_breakdown_t43.txt](runs/power_breakdown_t43.txt)) was made on
trial T43's build, whose databases, netlists and views equal P42's (the
SPEF files but for their date line).

| Part | Release 1.1 (P27, PB1) | Release 1.2 |
| --- | --- | --- |
| Power at typical on the workload, sign-off | 115.4 mW | 69.40 mW |
| Each tile, sign-off | 13.96 mW | 8.32 mW |
| Breakdown, whole block | 117.19 mW (PB1) | 70.59 mW (PB5) |
| Top clock network, breakdown | 21.17 mW | 12.29 mW (PB5) |
| Top flip-flops, breakdown | 21.40 mW | 10.79 mW (PB5); combinational 6.41, SRAMs 6.70, tiles 8.53 to 8.71 each |
| Top flip-flops behind clock gates | 1,644 of 4,642 | 4,501 of 4,656 (96.7%, PB5); 16 in groups of eight or more under 90% left ungated (`queue_valid`) |
| Tile flip-flops behind clock gates | register file 624 of 624 | 1,324 of 1,347, register file 624 of 624 |
| SRAM clock pins ahead of the top's median, slow | 0.482 to 0.703 ns | 0.842 to 0.978 ns (each SRAM's own pin registers clocked after it) |
| Delay cells on SRAM inputs | 730 of 1,681 | 1 of 1,730 hold cells (289 more on the SRAM pin registers' inputs) |
| Tile die, utilization | 1109.76 x 510.30 um, 49.8% | 1053.60 x 510.30 um, 50.6% |
| Top die, utilization | 4262.88 x 1065.96 um (4.00:1), 51.6% | 4235.52 x 1058.40 um (4.002:1), 47.1% (a miss, row `top_utilization`) |
| Top cells (routed, fill left out) | 613,753 um2, 34,469 cells | 594,586 um2, 34,364 cells |
| Tile setup and hold, sign-off | +0.887 / +0.083 ns | +0.741 / +0.066 ns |
| Top setup and hold, sign-off | +0.327 / +0.085 ns | +0.180 / +0.079 ns |

What changed from 1.1, each for the reason that the baseline, a review or
a report gave:

- Clock gating (specification, Power): every register group of eight or
  more flip-flops under 90% duty on the workload sits behind a
  `clock_gate`, at both levels; the SRAM wrappers gate their address, data
  and output registers; the groups left ungated are listed with their duty.
  The tree is built beneath each gate, which stands at its registers'
  centroid. Reason: the baseline `runs/power_baseline_1_1.txt` (run PB1).
- Both clock trees are built of buffers sized for their loads
  (`sg13g2_buf_4` leaves, `sg13g2_buf_8` levels), where release 1.1 had 418
  `sg13g2_buf_16` in each tile and about 1,200 in the top.
- The SRAM clock tap (design review DR-12, PR-1, PD-1 to PD-4): each SRAM
  clock pin on a buffer chain of its own aimed about 0.87 ns ahead of the
  median, and each SRAM's pin registers clocked later through short chains
  sized at the fast corner, so that hold repair leaves few delay cells on
  the SRAM inputs.
- Reset at a table write: the port registers `in_ready` and `out_valid`
  still fall as soon as `rst_n` does, but they now drive only their ports.
  The feeder takes words on `accept_enable` and the collector's handshake
  runs on `output_valid`, copies that change only at clock edges, so no
  register cleared between edges reaches a table SRAM's enables, gate
  latches or pin registers. The interface and integration references
  (Reset) state which edges can still take a word and what a sender may
  assume; the design review records the review of the change (RA-1 to
  RA-7; RA-5, a bench case for the race, is open). `check-async-reset`
  follows each such register through its logic and fails on the netlist
  before the change (run A1, [runs/reset_edge.rst](runs/reset_edge.rst)).
  `make proofs` passed all 12 proofs at 1101dcf (run M5).
- Outlines: the tile from trial P28A (1053.60 x 510.30 um), and the top the
  die plan's 4:1 strip at the tile column's height, 4235.52 x 1058.40 um
  (4.002:1, within the `die_aspect` goal of 3.98 to 4.02), derived in the
  floorplan document (Outline). The strip leaves more free rows than the
  top's cells fill, so the top's utilization misses its 52% (row
  `top_utilization`).
- Top placement converges on the gated netlist with the density penalty's
  growth held to 1.03 an iteration (trial P29G); the clock step moves tree
  buffers out of the SRAM keep-outs before legalizing them.
- The routed ECO sizes paths to 0.20 ns of setup before it routes the
  changed nets, since that route took 0.076 ns from a collector path in
  trial T42. It sizes clock leaves for the typical clock-pin slew and
  buffers a leaf at its flip-flops when its buffer stands far from them;
  it puts delay cells before the reset pins that `rst_n` drives directly
  and at register inputs with thin hold from an input port (flat timing);
  it puts diodes beside the hold cells that the tiles drive, beside each
  gate that a tile drives from over 250 um and beside each SRAM input
  driven from over 250 um (the stricter antenna deck); and it routes again
  the nets at the one Metal2 space marker (M2.b) that sign-off found on
  release candidate P41. Each rule names the trial that found its cause.
- `make power-breakdown`, the power plan's review, the SRAM window in
  `check-clock-tree`, `check-sram-hold-cells` with its fault case, and the
  pin-register reports, as listed in the run records.
- Every hand-off view of both levels changed
  ([runs/handoff_1_2.txt](runs/handoff_1_2.txt), the manifests compared view
  by view, 16 changed at each level); the GDS SHA-256 are in the release record. The
  integration reference's tables are regenerated from P42's build.

The attempts behind these changes are in
[runs/power_1_2_trials.rst](runs/power_1_2_trials.rst) and
[runs/README.rst](runs/README.rst).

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

The figures below come from the release run P42 (commit 605356d) and its
build: they are those of release 1.2, the last released design, whose
top is the 4:1 strip of the die plan. The RTL was frozen at commit 6671655
and has changed since only with a reason (the specification, section RTL
freeze), last in commit 1101dcf. The figures of releases 1.0 and 1.1
are in [runs/release_1_0_run.txt](runs/release_1_0_run.txt) and
[runs/release_1_1_run.txt](runs/release_1_1_run.txt).

The design is at full size, counted on P42's databases by
`scripts/cell_census.tcl` (run P42H,
[runs/p42_census.txt](runs/p42_census.txt)). The top holds the tiles
`u_tile0` to `u_tile3`, the SRAMs `u_feeder.u_gain0` and `u_gain1` (256x16),
`u_feeder.u_theta` and `u_phi` (256x32) and `u_lists.u_list0_0` to
`u_list3_1` (256x48), and 34,364 placed cells of its own (fill left out).
Each tile has 20,542, so 116,532 over both levels. Every sign-off named
here ran both modes, `func` and `shift`, at the slow, typical and fast
corners.

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window period | at most 72 cycles | 72 | bench `workload`; P42 (signoff) |
| Window latency | at most 160 cycles, under the interface's condition | 150 (`workload`); 217 and 342 cycles for windows of 131 and 256 clusters, outside the condition (case `long_window`, design review CR-3, open) | P42 (signoff); bench commit ec26816 |
| Coverage | lines and branches at least 90% | top bench lines 100%, branches 98.9%; tile 100% and 100% | P42 (signoff, both levels) |
| Tile setup, slow corner | WNS >= 0 | +0.741 ns (signoff, max RC) | P42 |
| Tile hold, every corner | >= 0 | +0.066 ns (signoff, fast) | P42 |
| Register-file read slack (tile) | >= 0 | +1.945 ns slow, +3.998 ns typical, +5.175 ns fast, each on its corner's extraction; one figure for the four instances, which share the tile's view | P42 (`tile-targets-corners`) |
| Register-file flops behind clock gates | at least 90% | 100% (624 of 624) | P42 |
| Tile utilization | 50% within a point | 50.6% (255,061 um2 of routed cells over 503,926 um2 of rows) | P42 (`check-floorplan-routed`) |
| Tile outline | die area at most 566,400 um2 | 1053.60 x 510.30 um, 537,652 um2 | P42 (signoff goal) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the kit's extra DRC rules included, lock and record compared | P42 |
| Top setup, slow corner | WNS >= 0 | +0.180 ns (signoff, max RC, func), TNS 0; the flow's report of the routed ECO +0.024 ns | P42 |
| Top hold, every corner | >= 0 | +0.079 ns at fast (signoff, func and shift), +0.152 ns typical, +0.250 ns slow | P42 |
| Top slew, load and fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew an SRAM address pin at 0.488 ns against 0.595 ns at slow | P42 |
| Top clock-pin slew | 150 ps at typical | 119.2 ps | P42 |
| Top DRC, LVS, routing, antennas | clean | pass (DRC with the kit's extra rules, without the density rules, tiles and SRAMs as black boxes, the tile's own sign-off read); the antenna check reads the tiles' inputs through their LEF figures | P42 |
| Antennas, stricter deck on the GDS | cumulative ratio at most 200 | no marker on the tile or the top; the fault layout fails | P42 (`check-antenna-strict`) |
| Mutants | the benches catch them, or each survivor is answered | signoff's mutants check: top 96.7% (control 90%), tile 86.7% (control 85%), both bars met; the survivors each answered by an SBY proof that fails its bad case | P42 (signoff, both levels); M5 (`make proofs` at 1101dcf, 12 proofs) |
| Top function after layout | gatesim, equivalence, RTL check | pass | P42 |
| Top power and static IR drop | IR drop at most 2.0% (top), 1.0% (tile) | 69.40 mW at typical on the workload; top 0.097% (VDD), tile 0.050% (VDD) | P42 |
| Current density, each supply net | DC limits of the technology LEF | top worst 0.309 of the limit (VSS Metal1), tile 0.116 (VDD Metal1) | P42 (`check-current-density`) |
| Scan shift, every chain | all chains shift | tile 2 of 2 chains (689 and 690 bits); top 12 of 12 chains through the four tiles; each check fails a cut chain | P42 (`check-tile-scan`, `check-top-scan`) |
| Four-state reset | no control output unknown after reset; ports closed at once | pass | P42 (`check-reset-four-state`) |
| TopMetal2 | unused by the block | 0 shapes on TopMetal2 and TopVia2, tile and top | P42 (`check-topmetal2`) |
| Flat timing across the hierarchy | setup and hold >= 0 in func and shift at every corner | func setup +0.150, +1.883 and +2.669 ns, hold +0.204, +0.118 and +0.022 ns at slow, typical and fast; shift setup at least +25.1 ns, hold the same as func; each check fails a bad input | P42 (`check-flat-timing`) |
| Clock tree across the hierarchy | the specification's skew, tile and SRAM limits at every corner | pass in func and shift at every corner; at slow the top's skew 0.823 ns against 1.06 ns, the tiles' medians 0.135 to 0.248 ns ahead of the top's, SRAM pins 0.842 to 0.978 ns ahead; the fault case fails a tile loaded with 4 pF | P42 (`check-clock-tree`) |
| SRAM input hold cells | at most 100 | 1 | P42 (`check-sram-hold-cells`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, the kit's extra DRC rules included, lock and record compared | P42 |
| Top utilization | 52% within a point | 47.1% (594,586 um2 of routed cells over 1,261,604 um2 of free rows), a miss: row `top_utilization` | P42 (`check-floorplan-routed`) |
| Top outline | 4:1 strip (die aspect 3.98 to 4.02), die area at most 4,600,000 um2 | 4235.52 x 1058.40 um (4.002:1), 4,482,874 um2 | P42 (floorplan and signoff goals) |
| Channels between tiles | at most 30 um | 15.12 um | P42 (`check-floorplan-routed`) |

What is closed: the specification, interface reference, design review and
integration reference, the reference model, the frozen RTL of both levels,
the twelve-run self-checking bench with coverage and mutants, the proofs of
the mutants that the benches leave, and the constraints by level and mode.
Both levels went through GDS to `SIGNOFF PASS` on their outlines, with the
kit's extra DRC rules and every target of the table met but the top's
utilization. Both LEFs carry antenna figures on every signal pin. The
project's own checks each have a failing case, and `make handoff` writes
every view from each level's last database with a SHA-256 manifest.
Releases 1.0, 1.1 and 1.2 are closed by their release runs P23, P27 and
P42.

What is open is listed below, each a row of [signoff/pending](signoff/pending)
with its full figures. CR-2 and CR-3 stay open under the interface's
condition.

- `collector_backlog`: design review CR-2, a backlog left by a 100-cycle
  `out_ready` stall is kept while every window fills one sector (207 cycles
  for every window accepted after the stall).
- `collector_long_window`: design review CR-3, the period slips once after a
  window of more than 130 clusters, in one sector or spread, followed by
  full-rate 64-cluster windows (73 cycles after 131, 198 after 256).
- `drc_density`: sign-off's DRC ran without the density rules at both levels.
- `top_utilization`: the 4:1 strip leaves the top at 47.1% (P42) against
  52%.
- `reset_race_bench`: design review RA-5, no bench case for a table write
  cut by `rst_n` (the bench is locked); `check-async-reset` on the netlist
  stands in.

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
| `make proofs` | the SBY proofs that answer the mutants which the benches leave (`formal/`), outside CI, about 8 minutes on release 1.2's RTL (run M3) |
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
[runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt) (both P42) are
their excerpts (written by `scripts/signoff_excerpt.sh`), and
[runs/release_1_2_run.txt](runs/release_1_2_run.txt),
[runs/release_1_1_run.txt](runs/release_1_1_run.txt) and
[runs/release_1_0_run.txt](runs/release_1_0_run.txt) record the release runs
P42, P27 and P23: stage times, GDS SHA-256, every verdict line of `make signoff`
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
