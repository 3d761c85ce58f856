# pi0_veto

`pi0_veto` is the pi0 mass-window photon veto of a calorimeter Level-1
trigger ASIC, built on IHP SG13G2 at 133.3 MHz (7.5 ns). It takes calibrated
clusters from the cluster finder, sorts them into four phi sectors, pairs each
cluster with its neighbours and vetoes a photon candidate when any pair falls
inside the configured squared-mass window. Four copies of the hardened
partition `pair_tile` do the pairing, and the top level holds the feeder, the
crossbar, the list buffer of eight SRAMs, four table SRAMs, the sequencer and
the collector.

<img src="runs/pi0_veto_p41_route.png" alt="routed pi0_veto" width="600">

The routed top of run P41, main's design for release 1.2, not yet signed off:
4235.52 x 1058.40 um (4.002:1, 4,482,874 um2), the die plan's 4:1 strip at the
tile column's height, with the tiles filling the two end columns of the SRAM
spine. The floorplan document (Outline) derives it. Release 1.1's routed top
(run P27) is [runs/pi0_veto_route.png](runs/pi0_veto_route.png), and the
3.89:1 top of trial P39 is
[runs/pi0_veto_trial_route.png](runs/pi0_veto_trial_route.png).

## Release 1.2, in progress

Main (from 1101dcf and 28240f9) adds two changes to release 1.2's design,
and its release run has not yet passed.

- Reset at a table write: the port registers `in_ready` and `out_valid`
  still fall as soon as `rst_n` does, but they now drive only their ports.
  The feeder takes words on `accept_enable` and the collector's handshake
  runs on `output_valid`, copies that change only at clock edges, so no
  register cleared between edges reaches a table SRAM's enables, gate
  latches or pin registers. The interface and integration references
  (Reset) state which edges can still take a word and what a sender may
  assume, and the design review records the review of the change (RA-1 to
  RA-7; RA-5, a bench case for the race, is open). `check-async-reset` now
  follows each such register through its logic; it failed on the netlist
  before the change (7 failures, 52 wrapper pins) and passes after it (run
  A1, [runs/reset_edge.rst](runs/reset_edge.rst)). The bench, coverage and
  mutants pass, and `make proofs` passed all 12 proofs at 1101dcf (run M5).
- Outline: the top is the die plan's 4:1 strip, 4235.52 x 1058.40 um
  (4.002:1, within the locked `die_aspect` goal of 3.98 to 4.02). The
  strip leaves more free rows than the top's cells fill, so the routed
  utilization is 47.1% against the specification's 52%, a miss listed as
  `top_utilization`.

The first release candidate, run P41 (a clean `make signoff` of 28240f9),
signed off the tile but its top failed sign-off on one Metal2 space marker
(M2.b, at 1709.28, 720.12 um, a notch in one net's jogs) and on the
recorded figures, and trial P40 of the same files found 10 markers at 2
places in the stricter antenna deck (worst ratio 394.12 against 200, at the
only gate on a tile output). The routed ECO now puts a diode beside each
gate that a tile drives from over 250 um, routes again the nets at that
marker, and sizes paths to 0.20 ns of setup before its route (trials T42
and T43). On trial T43 (main's routed ECO in the project's build, on P40's
final database) the top ended `SIGNOFF PASS` with 30 checks in `signoff run
--record`, whose figures are now the record in `runs/signoff.csv` (setup
+0.180 ns, hold +0.079 ns, 69.40 mW, die aspect 4.0018); `check-flat-timing`
passed in both modes at every corner, and the stricter antenna deck,
`check-clock-tree`, `check-sram-hold-cells` (1 cell), `check-topmetal2`,
`check-reset-four-state`, `check-top-scan` and the hand-off views passed,
with routed utilization 47.1% (listed). The release run P42, a clean `make
signoff` of 605356d, is the next step; until it passes, release 1.2 is not
made. The paragraphs below describe the 3.89:1 top of trial P39 that
preceded the 4:1 outline.

Release 1.2 recovers power and area with the function unchanged: at most
104 mW at the typical corner on the workload (release 1.1: 115.4 mW), the
SRAM clock pins 0.7 to 1.0 ns ahead of the top's registers at slow with at
most 100 delay cells on the SRAM inputs, and each level's utilization within
a point of its target. Main now holds release 1.2's design: the gated RTL
(the specification, section Power), its proofs, both levels' new clock trees
and outlines, and the top's clock step with the SRAM pin registers clocked
after their SRAMs' pins (section Clock tree). Its release run has not been
made, so release 1.2 is not yet released and row `release_1_2` stays open;
the figures below are those of trial builds of main's committed files, each
named.

The top of trial P39 (the routed ECO of b5615d5, on the final database of
trial P33, which a clean build of main's flow reproduces; main's later move
of the diode code into one shared file writes byte-equal databases, run
P39E; the tile of P29T beside it) ended `SIGNOFF PASS` with 30 checks in `signoff
run --record` (run P39R, the kit's extra DRC rules included, lock compared,
[runs/trial_p39_pi0_veto_signoff.txt](runs/trial_p39_pi0_veto_signoff.txt)),
and the tile of P29T `SIGNOFF PASS` with 28 (run P29R_tile,
[runs/trial_p29t_pair_tile_signoff.txt](runs/trial_p29t_pair_tile_signoff.txt));
their figures are the record in `runs/signoff.csv`. Both sign-offs ran both
modes, `func` and `shift`, at the slow, typical and fast corners. A clean
`make signoff` from a clone of 32889e2 (run P37, stopped after its top's
routed ECO) rebuilt the same layouts byte for byte: its tile's GDS equals
P29T's and ended `SIGNOFF PASS` with 29 checks, lock compared, and its top's
final database equals P33's and its routed ECO P36's, so a clean build of
main gives P39's top. The design is at full size (census P39H,
[runs/p39_census.txt](runs/p39_census.txt)): the top's units `u_feeder`,
`u_config`, `u_crossbar`, `u_lists`, `u_sequencer`, `u_collector` and
`u_reset_sync`, the twelve SRAMs and the tiles `u_tile0` to `u_tile3` (each
with `u_reg_file`, `u_lane0`, `u_lane1`, `u_scheduler` and `u_flags`), 34,653
top cells and 20,542 a tile, 116,821 in all. The breakdown PB4 on P39's build
is [runs/power_breakdown_p39.txt](runs/power_breakdown_p39.txt). On P39's
build every one of the project's top-level checks passed with its fault
case: routed floorplan at 52.2%, channels, TopMetal2, four-state reset,
scan shift through all twelve chains, current density, hand-off views,
`check-flat-timing` in both modes at every corner, `check-clock-tree` in both
modes at every corner, `check-sram-hold-cells` at 44 cells, and the stricter
antenna deck with no marker. `make proofs` at 32889e2 (run M4) passed every
proof with every failing case.

On trial P35 two of those checks had failed: `check-flat-timing` read -0.008
ns of hold at fast from `in_valid` to `u_feeder.word_valid` (func) and
-0.031 ns of removal into the reset synchronizer (shift), since an input's
budget counts from a mean clock arrival that the tiles' registers make
earlier in the flat design than at the top alone; and the stricter deck
found one gate inside `u_lists.u_list2_1` at a cumulative ratio of 201.77
against 200. The routed ECO now puts a delay cell at each of the 27 register
inputs that an input port reaches with under 0.15 ns of hold, a
`sg13g2_buf_1` and a `sg13g2_dlygate4sd2_1` before the reset pins that
`rst_n` drives, and a diode beside each of the 29 SRAM inputs driven from
over 250 um (trial P36: flat hold at fast +0.046 ns, no antenna marker). The
rerouted wire of one crossbar clock leaf, whose buffer stood 725 um from its
flip-flops, then read 187 ps at typical in sign-off against 150 (run P36R),
so such a leaf now takes a buffer at its flip-flops when they lie within
100 um of their centroid (trial P38 buffered a spread leaf too, which read
169 ps; P39 passed at 126 ps). The worst setup slack at the top is now the
maximum delay from `rst_n` through the new reset cells, +0.092 ns.

| Part | Release 1.1 (P27, PB1) | Main, release 1.2's design (trials) |
| --- | --- | --- |
| Power at typical on the workload, sign-off | 115.4 mW | 70.15 mW (P39R) |
| Each tile, sign-off | 13.96 mW | 8.32 mW (P29R_tile) |
| Breakdown, whole block | 117.19 mW (PB1) | 71.36 mW (PB4 on P39) |
| Top clock network, breakdown | 21.17 mW | 12.74 mW (PB4) |
| Top flip-flops, breakdown | 21.40 mW | 10.86 mW (PB4); combinational 6.65, SRAMs 6.70, tiles 8.53 to 8.71 each |
| Top flip-flops behind clock gates | 1,644 of 4,642 | 4,501 of 4,654 (96.7%, PB4 on P39's layout); 16 in groups of eight or more under 90% left ungated (`queue_valid`, 67.6%) |
| Tile flip-flops behind clock gates | register file 624 of 624 | 1,324 of 1,347, register file 624 of 624 |
| SRAM clock pins ahead of the top's median, slow | 0.482 to 0.703 ns | 0.755 to 0.919 ns (P39; each SRAM's own pin registers 1.061 to 1.272 ns after it) |
| Delay cells on SRAM inputs | 730 of 1,681 | 44 of 1,851 hold cells (P39H; 371 more on the SRAM pin registers' inputs, and the routed ECO's 27 input-hold cells at register inputs) |
| Tile die, utilization | 1109.76 x 510.30 um, 49.8% | 1053.60 x 510.30 um, 50.6% (P29T) |
| Top die, utilization | 4262.88 x 1065.96 um, 51.6% | 4118.88 x 1058.40 um, 52.2% (P39) |
| Top cells (routed, fill left out) | 613,753 um2, 34,469 cells | 595,265 um2, 34,653 cells (P39R, P39H) |
| Tile setup and hold, sign-off | +0.887 / +0.083 ns | +0.741 / +0.066 ns (P29R_tile) |
| Top setup and hold, sign-off | +0.327 / +0.085 ns | +0.092 / +0.055 ns (P39R) |

What changed from 1.1, each for the reason that the baseline or a review
gave:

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
  pin on a buffer chain of its own aimed about 0.87 ns ahead of the median,
  and each SRAM's pin registers clocked later through short chains sized at
  the fast corner, so that hold repair leaves few delay cells on the SRAM
  inputs. The taps alone could not meet both the window and the cell limit
  (trials P28K and P29: 448 and 493 cells); the pin-register chains are the
  third attempt (P30 to P33).
- The outlines follow the new growth: the tile from trial P28A, the top from
  trial P29 (1.1924 of its synthesized area, die 4118.88 x 1058.40 um), the
  tile columns still setting the top's height.
- Top placement converges on the gated netlist with the density penalty's
  growth held to 1.03 an iteration (trial P29G); the clock step moves tree
  buffers out of the SRAM keep-outs before legalizing them.
- The routed ECO also sizes clock leaves for the typical clock-pin slew, puts
  delay cells before the reset pins that `rst_n` drives directly (removal in
  shift mode) and diodes beside the hold cells that the tiles drive (the
  stricter antenna deck), each found on trial P33; and, from trials P35 to
  P38, delay cells at register inputs with thin hold from an input port
  (flat timing), diodes beside SRAM inputs driven from afar (the stricter
  deck) and a buffer at the flip-flops of a clock leaf whose buffer stands
  far from them (clock-pin slew).
- `make power-breakdown`, the power plan's review, the SRAM window in
  `check-clock-tree`, `check-sram-hold-cells` with its fault case, and the
  pin-register reports, as listed in the run records.

Not yet done for the release: the clean `make signoff` from a clone of main
(run P37 started on 32889e2, before the clock-leaf buffer, and was stopped
after its top's routed ECO, once P36R had shown that its top would fail the
clock-pin slew; trial P38's sign-off was likewise stopped in its DRC once
`clocks` had failed, and P39R ran every check on the layout that replaced
it), the `--release` run at each level, the release record,
census and hand-off manifests of the release run against 1.1
(`scripts/handoff_changes.py` now reads 1.1's side from
[runs/handoff_1_1.txt](runs/handoff_1_1.txt), since P27's build is gone),
and the integration reference's tables, which are still release 1.1's. The
figures and attempts are in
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

The figures below come from the release run P27 (commit 4d3afb9) and its
build: they are those of release 1.1, the last released design. Main's
design is release 1.2's, whose trial figures are in the section above. The layouts keep release 1.0's outlines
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
| Window latency | at most 160 cycles, under the interface's condition | 150 (`workload`); 217 and 342 cycles for windows of 131 and 256 clusters, outside the condition (case `long_window`, design review CR-3, open) | P27 (signoff); bench commit ec26816 |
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
  `out_ready` stall is kept while every window fills one sector (207 cycles
  for every window accepted after the stall).
- `collector_long_window`: design review CR-3, the period slips once after a
  window of more than 130 clusters, in one sector or spread, followed by
  full-rate 64-cluster windows (73 cycles after 131, 198 after 256).
- `drc_density`: sign-off's DRC ran without the density rules at both levels.
- `top_utilization`: the 4:1 strip leaves the top at 47.1% (P41) against
  52%.
- `release_1_2`: release 1.2's release run has not yet passed; trial T43
  of main's files signed off the top.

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
