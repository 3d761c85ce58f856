# pi0_veto

`pi0_veto` is the pi0 mass-window photon veto of a calorimeter Level-1
trigger ASIC, built on IHP SG13G2 at 133.3 MHz (7.5 ns). It takes calibrated
clusters from the cluster finder, sorts them into four phi sectors, pairs each
cluster with its neighbours and vetoes a photon candidate when any pair falls
inside the configured squared-mass window. Four copies of the hardened
partition `pair_tile` do the pairing, and the top level holds the feeder, the
crossbar, the list buffer of eight SRAMs, four table SRAMs, the sequencer and
the collector.

<img src="runs/pair_tile_route.png" alt="routed pair_tile" width="300">
<img src="runs/pi0_veto_route.png" alt="routed pi0_veto" width="600">

The routed `pair_tile` (1109.76 x 510.30 um, GDS of run P18C, the same as
P23's) and the routed top (4262.88 x 1065.96 um, the tiles filling the two end columns of the SRAM
spine, GDS of run P21, which the release run P23 rebuilt with the same
SHA-256).

## Release 1.0

Release 1.0 is commit f73f1b1. Its release run, P23, was `make signoff` from
a clean clone of that commit beside the project's folder, so that sign-off
compared the lock, on 2026-12-26 (18:12 to 21:13 UTC, exit status 0, record
in [runs/release_run.txt](runs/release_run.txt)). Both levels were rebuilt
from the committed files and ended `SIGNOFF PASS`: `pair_tile` with 29
checks and `pi0_veto` with 31, lock and record compared at each; every
project check passed, and each of their deliberate fault cases failed as it
should. `make handoff`, which `make
signoff` runs for each level, wrote both levels' views there. In the same
clone, `signoff run --release` (run P23L) ended `SIGNOFF PASS` at both
levels: `pair_tile` with 29 checks and `pi0_veto` with 31, lock and record
compared; at a release of over 10,000 cells the tool does not run the kit's
extra DRC rules, and says so. The commits after f73f1b1 change records and
documents, and add the two scripts that write P23's records in runs/.

## Status

The figures below come from the release run P23 (commit f73f1b1). It
reproduced the earlier runs exactly: the tile's GDS has the SHA-256 of P18C
and P22, and the top's placement, route and final databases are those of P19
and P22, its GDS and every hand-off view those of P21 (the hand-off
manifests agree). Its sign-off figures equal P21R's and P22's. The tile's
layout is P18's, the top's outline is the one sized for P18's growth
([runs/top_outline_52.rst](runs/top_outline_52.rst)), and the runs that
led there are described in [runs/README.rst](runs/README.rst). The RTL is
frozen at commit 6671655 (the specification, section RTL freeze).

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window period | at most 72 cycles | 72 | bench `workload`; P23 (signoff) |
| Window latency | at most 160 cycles, under the interface's condition | 150 (`workload`); case `long_window` prints 217 and 342 cycles after one-sector windows of 131 and 256 clusters, outside the condition (design review CR-3, open) | P23 (signoff); bench commit ec26816 |
| Coverage | lines and branches at least 90% | top bench lines 100%, branches 99.2%; tile 100% and 100% | P23 (signoff, both levels) |
| Tile setup, slow corner | WNS >= 0 | +0.889 ns (signoff, max RC) | P23 (also P17, P18C) |
| Tile hold, every corner | >= 0 | +0.084 ns (signoff, fast) | P23 |
| Register-file read slack (tile) | >= 0 | +2.438 ns slow, +4.303 ns typical, +5.369 ns fast, each on its corner's extraction; one figure covers the four instances, which share the tile's view | P23 (`tile-targets-corners`) |
| Register-file flops behind clock gates | at least 90% | 100% (624 of 624) | P23 |
| Tile utilization | 50% within a point | 49.7% (264,325 um2 of routed cells over 531,311 um2 of rows) | P23 (`check-floorplan-routed`) |
| Tile outline | die area at most 566,400 um2 | 1109.76 x 510.30 um, 566,311 um2 | P23 (signoff goal) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock and record compared; `signoff run --release` PASS, 29 checks | P23; [runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt); P23L (`--release`) |
| Top setup, slow corner | WNS >= 0 | +0.217 ns (signoff, max RC, func), TNS 0; the flow's report of the routed ECO +0.081 ns | P23 (signoff); the routed ECO's report in P23's build |
| Top hold, every corner | >= 0 | +0.059 ns at fast (signoff, func and shift), +0.109 ns typical, +0.188 ns slow | P23 |
| Top slew, load and fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew an SRAM address pin at 0.381 ns against 0.595 ns at slow | P23 |
| Top clock-pin slew | 150 ps at typical | 77.4 ps | P23 |
| Top DRC, LVS, routing, antennas | clean | pass (DRC without the density rules, tiles and SRAMs as black boxes, the tile's own sign-off read) | P23 |
| Top function after layout | gatesim, equivalence, RTL check | pass | P23 |
| Top power and static IR drop | IR drop at most 2.0% (top), 1.0% (tile) | 115.2 mW at typical on the workload; top 0.114% (VDD), tile 0.086% (VSS) | P23 (both levels) |
| Current density, each supply net | DC limits of the technology LEF | top worst 0.354 of the limit (VDD Metal1), tile 0.203 (VDD Metal1) | P23 (`check-current-density`) |
| Scan shift, every chain | all chains shift | tile 2 of 2 chains (689 and 690 bits); top 12 of 12 chains through the four tiles; each check fails a cut chain | P23 (`check-tile-scan`, `check-top-scan`) |
| Four-state reset | no control output unknown after reset | pass | P23 (`check-reset-four-state`) |
| TopMetal2 | unused by the block | 0 shapes on TopMetal2 and TopVia2, tile and top | P23 (`check-topmetal2`) |
| Flat timing across the hierarchy | setup and hold >= 0 in func and shift at every corner | func: setup +0.081, +1.990 and +2.620 ns, hold +0.237, +0.137 and +0.070 ns at slow, typical and fast; shift: setup at least +25.2 ns, hold +0.238, +0.137 and +0.070 ns; each check fails a bad input | P23 (`check-flat-timing`) |
| Clock tree across the hierarchy | the specification's skew, tile and SRAM limits at every corner | pass in func and shift at every corner; at slow the top's registers 2.880 to 3.317 ns (skew 0.437 ns against 1.06 ns), each tile's registers 0.275 ns of skew with their medians 0.175 to 0.683 ns ahead of the top's, the SRAM pins 0.569 to 0.711 ns ahead; the fault case fails a tile loaded with 4 pF | P23 (`check-clock-tree`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, lock and record compared; `signoff run --release` PASS, 31 checks | P23; [runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt); P23L (`--release`) |
| Top utilization | 52% within a point | 51.6% (613,224 um2 of routed cells over 1,188,905 um2 of free rows) | P23 (`check-floorplan-routed`) |
| Top outline | 4:1 strip, die area at most 4,600,000 um2 | 4262.88 x 1065.96 um (4.00:1), 4,544,060 um2 | P23 (floorplan and signoff goal) |
| Channels between tiles | at most 30 um | 22.68 um | P23 (`check-floorplan-routed`) |

What is closed: the specification, interface reference, design review and
integration reference; the reference model; the RTL of both levels, frozen;
the twelve-run self-checking bench with coverage and mutants; constraints by
level and mode; both levels on their new outlines (the tile 135 rows tall so
that two tiles fill a column, the top sized for P18's routed growth at 52%
and routed at 51.6%) through GDS to `SIGNOFF PASS`, with no router or DRC
violation, setup, hold, load, slew and fanout met at every corner, function
after layout, power, IR drop, clock tree, current density, TopMetal2, scan
shift through all twelve chains and the four-state reset all passing; the
project's own checks, each with a failing case; `make handoff`, which writes
every view from each level's last database with a SHA-256 manifest; and
release 1.0, whose release run P23 (`make signoff` from a clean clone of
f73f1b1) signed off both levels and ran every project check to its end.

What is open, each also in [signoff/pending](signoff/pending):

- Collector faults CR-2 (a backlog kept while every window fills one sector)
  and CR-3 (a period slip after a one-sector window of more than 130
  clusters), from the design review. Both stay open for release 1.0 under the
  interface's condition. The bench's `one_sector` run goes on to case
  `long_window`, which checks its records and prints its timing without
  holding it to the limits: a period of 73 cycles after a 131-cluster window
  and of 198 after one of 256 (commit ec26816).
- The SRAM clock tap of design review DR-12: the plan puts the SRAM clock
  pins about 0.8 ns ahead of the register leaves at slow. In P23 (as in P21,
  the same database) they are 0.569 to 0.711 ns ahead of the top's median
  (3.069 ns), measured by
  `check-clock-tree`, and hold repair put 606 delay cells (9,896 um2) on the
  SRAM inputs, of 1,580 in the top, against the 1,200 to 2,000 that the tap
  was to avoid. Input hold is met (`signoff` +0.059 ns at fast).
- The SRAM power intent of the specification has no check, and mutants 7
  and 107 survive (row `bank_enable_power_intent`); mutant 105 survives the
  reset case (row `reset_issue_last`).
- Seven of the tile's mutants survive with no test that catches them (P23:
  90% of all and 80% of control mutants caught, the bars met; row
  `tile_mutant_survivors`, and below under what was noticed).
- Checks that did not run: sign-off's DRC ran without the density rules at
  both levels (row `drc_density`), `signoff run --release` left out the kit's
  extra DRC rules at both levels (row `release_extra_drc`), and sign-off's
  antenna check at the top does not reach the tile's inputs, for want of
  ANTENNAGATEAREA in the tile's LEF (row `tile_input_antenna`; the stricter
  antenna deck of run A1 stands in by hand, one gate at 200.48 against 200).

Full size, counted by `scripts/cell_census.tcl` on P23's databases (run
P23H, [runs/release_census.txt](runs/release_census.txt)): the top holds the
four tiles `u_tile0` to `u_tile3` (`pair_tile`), the twelve SRAMs
`u_feeder.u_gain0` and `u_gain1` (256x16), `u_feeder.u_theta` and `u_phi`
(256x32) and `u_lists.u_list0_0` to `u_list3_1` (256x48), and 34,644 placed
cells of its own (fill left out); each tile has 20,510, so 116,684 over both
levels. Every sign-off named here ran both modes, `func` and `shift`, at the
slow, typical and fast corners, at both levels. The same run counted 606 hold
cells (9,896 um2) on the SRAM inputs of 1,580 in the top.
The full sign-off reports are built in `build/signoff/LEVEL/`
(`report.json` and each tool's log) and the flow's in `build/LEVEL/reports/`;
[runs/pi0_veto_signoff.txt](runs/pi0_veto_signoff.txt) and
[runs/pair_tile_signoff.txt](runs/pair_tile_signoff.txt) are their excerpts
from P23 (written by `scripts/signoff_excerpt.sh`), and
[runs/release_run.txt](runs/release_run.txt) records P23's stage times, GDS
SHA-256, every verdict line of `make signoff` with the fault cases marked,
and the `--release` verdicts (written by `scripts/release_record.sh`).

Noticed and left as they are:

- In the release run P23, `signoff run --release` of the tile ran beside
  `make signoff`, and the top's sign-off within `make signoff` then read the
  tile's verdict from that release report (`levels`: "build/signoff/
  pair_tile_release/report.json says PASS") rather than from the tile's
  sign-off of `make signoff`; both ran on the same tile build and passed with
  the same figures.
- At a release of over 10,000 cells, `signoff run --release` does not run the
  kit's extra DRC rules and says so (P23L, both levels).
- Three mutants survive the top's mutants check (96.7% caught, 90% of control
  mutants): 105, a reset of `u_tile3.u_scheduler.issue_last`, which the
  case `reset_last_pair` puts into the cycle of the last issue, but the next
  reset edge clears the register while everything that reads it is still in
  reset, so nothing reaches a port; 7 and 107, a list bank's enable held high
  in idle cycles. The specification states the SRAM power intent, but the
  bench may not read inside the design, so no check holds the enables.
- Seven mutants survive the tile's mutants check (P23: 90% of all and 80% of
  control mutants caught, against bars of 26 of 30 and 14 of 20), and none
  has a test that catches it: in the register file, 26 and 107 (port 0's
  write of entries 3 and 11 taken while port 0 is idle), 105 (port 0 never
  writing entry 5), 21 (entry 4's valid bit set on every port-0 write), 20
  and 98 (the clear term of the clock-gate enables of entries 13 and 1), and
  100 (bit 10 of the scheduler's first address copy stuck at 1 while no pair
  is issued). The tile's bench is the top's, run around `u_tile0`. By the
  tile's interface (the specification, Tile schedule) port 0 carries only
  even entries, every record that the top loads has its valid bit set, and
  entries 0 and 1 are written in the clear's own cycle; the scheduler's
  address registers are read only with an issued pair. So none of the seven
  can reach a port under the top's stimulus. That is reasoning on the RTL,
  not a proof, and no bench of the tile alone was written.
- On the flow's extraction, the final report and the flat timing check read
  less setup slack than `signoff` (P21: routed ECO +0.081 ns, `signoff`
  +0.217 ns). The routed ECO's setup target of 0.05 ns counts on it.
- About half of the gates that feed only the collector's queue (1,248 of
  2,155 in P19) stand in the bank channels, next to the list registers that
  they read, and nets between the two bank channels of one column run round
  the bank pair. In P19 the route stage read -2.849 ns after its repair on
  global routes (P18: -0.430 ns), since `sg13g2_o21ai_1` and
  `sg13g2_a22oi_1` drivers with no larger drive drove 0.25 pF there; the
  final stage and the routed ECO recovered it. Trial P20 buffered such
  drivers on the route stage's global routes and read -0.254 ns; it is not
  in the flow.
- The log check takes RSZ-0062 and RSZ-0064 (setup and hold repair short of
  their margins) as harmless, so a stage with negative slack still passes it.
- The four-state reset check judges `out_valid` and `flag_valid` only
  through their values after reset.
- Sign-off's DRC ran without the density rules, and its DRC and LVS treat
  the tiles and SRAMs as black boxes (the tile passes its own).
- The kit's antenna deck, made stricter so that a diode counts only where the
  net reaches it below the checked layer, found one gate over its limit on
  P21's top GDS (run A1): the input of `fanout2005`, a `sg13g2_buf_1`, at a
  cumulative ratio of 200.48 up to Metal3 against 200. Sign-off's antenna
  check passes it. It was left, since the ratio lies within the 220 that the
  sign-off tool's notes let stand, but nothing in the flow holds it.
- The ECO stage suppresses STA-1651 while it reads the routed parasitics
  back onto nets that its buffers have split.
- The routed ECO's no-room branch (a grown cell with no room in its row
  either way) has not run on a routed database. Its slew and load margins of
  10% are judged on the flow's extraction before the ECO's route, which moves
  neighbouring wires too; nothing checks them again after that route.
- Each hand-off SDC holds for its own corner only, since the budgets are
  written out against that corner's clock arrival.
- The top's hand-off LEF carries no antenna figures, and its Metal4
  obstruction covers the pin shapes, so the chip must reach the pins from
  outside the edge.
- The clock-tree check's limits rest on hop and clock-to-output figures from
  a timing session of the kit's Liberty views that is not committed; the
  series buffers of the top's tree were looked at on P14 (runs/clock_tree.rst),
  not again on P21's tree.
- The bench exempts case `long_window` from the timing limits by its name,
  and case `reset_last_pair` places its reset 76 idle cycles in, a figure
  measured once; a timing change of the RTL would move it without a failure.
- The routed ECO's slew and load margin step (`size_electrical_violators` in
  `flow/steps/routed_eco.tcl`) repeats the sizing and buffer-at-pin body of
  `size_overloaded_drivers` in `flow/steps/eco_sizing.tcl`. One shared proc is
  the fix; it was not made for release 1.0, since `eco_sizing.tcl` keys the
  final stage, and its change would need the top's final stage and routed ECO
  run again after the release run P23.
- `scripts/clock_tree.tcl` and `scripts/flat_timing.tcl` repeat their input
  check and the reading of the flat design (about 17 lines), and the two scan
  benches `scripts/scan_shift.sv` and `scripts/scan_shift_top.sv` share their
  opening; a shared file would serve both pairs.
- `make integration-tables` is not part of `make handoff`, since it needs the
  run's name; its tables were written from P23's build.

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
| `make LEVEL=LEVEL handoff` | a level's views in `build/LEVEL/handoff/`: GDS, LEF, Liberty for each corner from that corner's extraction, netlists with and without supply pins, SPEF for each corner (date blanked), SDC for each mode and corner with the budgets written out, and a manifest with every view's SHA-256 |
| `make integration-tables HANDOFF_RUN=...` | the generated tables of the integration reference, from both levels' hand-off views |
| `make LEVEL=pi0_veto eco` | the top through the final stage and its routed ECO (`7_eco.*`) |
| `make signoff` | every level rebuilt to GDS, `signoff` on each and the project's own checks |
| `make ci` | the landing checks |

Every stage writes its own database and is run again only when the content of
its inputs changes. Stages run at six threads (`THREADS`, pinned in the
`Makefile` and part of every stage key). `build/` is a working folder and is not kept in git.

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
