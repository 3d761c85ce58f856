====
Runs
====

Each row is one run that decided something. Slack figures are at
``slow_1p08V_125C`` (hold also at ``fast_1p32V_m40C`` once the tree is
built), from the flow's own reports unless the row names ``signoff``. Before
the clock tree, clocks are ideal and hold is only indicative. Area is the
standard-cell area of the level without macros and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Runtime
   * - T1
     - ``pair_tile``
     - working tree before c222a9f
     - placement
     - +0.371
     - 0
     - +0.200
     - not run
     - not run
     - 240,472
     - not recorded
   * - T2
     - ``pair_tile``
     - c222a9f
     - placement
     - +0.699
     - 0
     - +0.196
     - not run
     - not run
     - 240,197
     - not recorded
   * - T3
     - ``pair_tile``
     - 5c168d3 flow, c222a9f RTL
     - routed, GDS
     - +0.592
     - 0
     - +0.056 (fast)
     - 0
     - 0 (router)
     - 264,402
     - route 1,372 s (8 threads)
   * - T4
     - ``pair_tile``
     - 8afd4cd, 16% growth allowance
     - routed, GDS, signed off
     - +0.609
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 265,646
     - route 1,529 s (6 threads)
   * - P1
     - ``pi0_veto``
     - floorplan trial, cae67b6 RTL
     - global route
     - -2.99
     - -58.8
     - -0.673
     - 11,745, then 0
     - not run
     - 553,517 (synth.)
     - not recorded
   * - P2
     - ``pi0_veto``
     - 06ebb72, tile views of T3
     - placement
     - -0.162
     - -1.679
     - -0.712
     - not run
     - not run
     - 500,754 (synth.)
     - not recorded
   * - P3
     - ``pi0_veto``
     - 8afd4cd, tile views of T4
     - placement
     - -0.286
     - -4.505
     - -0.714
     - not run
     - not run
     - 500,023 (synth.)
     - place 189 s (6 threads)
   * - T5
     - ``pair_tile``
     - 04a15e0 flow, then a clean clone of c1ae26e; RTL 6671655
     - routed, GDS, signed off
     - +0.609 (+0.675 signoff)
     - 0
     - +0.064 fast (+0.084 signoff)
     - 0
     - 0
     - 265,646
     - route 1,402 s and 1,241 s (6 threads), sign-off 605 s
   * - P4
     - ``pi0_veto``
     - c1ae26e, tile views of T5, RTL 6671655
     - clock tree; global route with repair
     - +0.015 after the tree, -4.302 at global route
     - 0, then -178.0
     - +0.050 fast
     - 332 after 100 rounds
     - not run
     - 500,266 (synth.)
     - place 141 s, tree 167 s, global route about 25 min a pass (6 threads)
   * - P5
     - ``pi0_veto``
     - P4 with bank channels of 50 um (7f0a148)
     - routed and extracted (final run by hand); GDS merge failed
     - +0.051 after the tree, -1.241 extracted
     - -6.332
     - +0.050 after the tree, -0.039 extracted (fast)
     - 0 after nine rounds (1,056 after three; P4 1,620)
     - 0 (router), 1 antenna net
     - 500,266 (synth.)
     - place 141 s, tree 167 s, route 5,046 s (6 threads)
   * - T6
     - ``pair_tile``
     - T5 with the GDS written without timestamps (01284a2)
     - GDS, signed off
     - +0.675
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 265,646
     - sign-off about 35 min (5 jobs)
   * - P6
     - ``pi0_veto``
     - P5 with slews and loads repaired on the global routes, 40% margin
     - detailed route, stopped
     - -13.219 after repair (global routes)
     - -14.234
     - -0.007 (fast)
     - 0
     - not run
     - not recorded
     - stopped in detailed routing
   * - P5E
     - ``pi0_veto``
     - P5's routed database through the ECO stage (369a71c)
     - ECO, routed again, extracted, GDS
     - -4.131
     - -4.443
     - +0.043 (fast)
     - 0
     - 0 (router and sign-off DRC), 0 antenna nets
     - 597,620 (sign-off, with ECO buffers)
     - final step 5,059 s (6 threads), sign-off about 45 min (8 jobs)
   * - E2
     - ``pi0_veto``
     - P5E's ECO with a strong buffer at each driver over the limits on P5's routes (not committed)
     - ECO, routed again, extracted
     - -18.886
     - -36.879
     - -0.052 (fast)
     - 0
     - 0 (router)
     - not recorded
     - final step about 110 min (6 threads)
   * - P7
     - ``pi0_veto``
     - 00f9a5a, SRAM clock taps on ungated branches
     - detailed route, cut short by the end of the session
     - +0.051 after the tree, -0.562 after global-route repair
     - not kept
     - +0.050 after the tree, +0.017 after repair (fast)
     - 0
     - not run
     - not recorded
     - tree 144 s (6 threads)
   * - T7
     - ``pair_tile``
     - b636b29 flow (route and final stages run again)
     - routed, GDS, views
     - as T6
     - 0
     - as T6
     - 0
     - 0 (router)
     - 265,646
     - route 1,544 s (6 threads); LEF, Liberty and GDS byte for byte those of T6
   * - M1
     - ``pi0_veto``
     - P8's tree with the collector's output multiplexer moved to the middle column (not committed as such)
     - global route with repair
     - -0.554 before repair, -0.030 after
     - not kept
     - +0.042 (fast)
     - 0
     - not run
     - not recorded
     - not recorded
   * - E3
     - ``pi0_veto``
     - P5's routed database through the ECO stage of b636b29
     - ECO, routed again, extracted
     - -1.152
     - -1.194
     - -0.058 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - not recorded
     - final step about 100 min (4 threads)
   * - P8
     - ``pi0_veto``
     - b636b29 from synthesis to the route stage; ECO stage of 18022af (third try)
     - ECO, stopped in the global routing after its antenna repair at the end of the session
     - +0.024 after the tree; -8.273 after the route stage's global-route repair; -11.746 at the ECO's global routes after repair and legalization
     - not kept
     - +0.051 after the tree (fast)
     - 0 (route stage), congested in the ECO's incremental routes
     - 0 (route stage's router)
     - not recorded
     - tree about 3 min, route stage 5,754 s (6 threads)
   * - D1 to D3
     - ``pi0_veto``
     - P8's tree through the route stage's global route and repair, the legalization traced (D2, D3 with a displacement limit)
     - global route with repair
     - D1 -0.420 after repair, -8.273 after legalization and incremental route; D2, D3 stopped with DPL-0036
     - not kept
     - not recorded
     - 0
     - not run
     - not recorded
     - about 10 min each (6 threads)
   * - X1
     - ``pi0_veto``
     - bank channels at 50% placement density (not committed)
     - placement, stopped with DPL-0036 (GPL-0302 before it)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not recorded
     - about 3 min
   * - T8
     - ``pair_tile``
     - ``make signoff`` in a clean clone of 8ddadfd, new machine
     - routed, GDS, views, signed off
     - +0.609 (+0.675 signoff)
     - 0
     - +0.084 fast (signoff)
     - 0
     - 0
     - 265,646
     - route 575 s (6 threads), sign-off 215 s (12 jobs)
   * - P9
     - ``pi0_veto``
     - ``make signoff`` in a clean clone of 8ddadfd (slot flag registers fixed in the middle column, 66a1be3), tile views of T8
     - ECO, routed, extracted, GDS, signoff (FAIL)
     - +0.065 after the tree; -0.073 after the route stage's repair; -0.075 final (nominal RC); -0.218 signoff (max RC)
     - -0.102 final; -0.879 signoff
     - +0.059 final, +0.057 signoff (fast)
     - 0
     - 0 (router and sign-off DRC)
     - 597,725 (sign-off)
     - place 67 s, tree 72 s, route 1,929 s, final 1,884 s (6 threads), sign-off about 17 min (12 jobs)
   * - P10
     - ``pi0_veto``
     - P9's routed database, final stage of 30a3379 (ECO at the corners' RC)
     - ECO, routed, extracted
     - +0.005 at the ECO's global routes after repair; -0.227 extracted at max RC (final report -1.119, wrongly scaled)
     - -0.23 at max RC
     - +0.044 (fast, min RC)
     - 0
     - 0 (router)
     - not recorded
     - final 2,203 s (6 threads)
   * - P11
     - ``pi0_veto``
     - 57ae08d, ``make signoff`` again in P9's clone (final stages onward rebuilt by their keys)
     - ECO, routed, extracted, GDS, signoff (OPEN), own checks
     - +0.083 at the ECO's global routes after the sizing pass; -0.360 final (max RC); -0.306 signoff, 1 endpoint; -0.321 flat timing
     - -0.424 final; -0.306 signoff
     - +0.055 final, +0.072 signoff (fast, min RC)
     - 0
     - 0 (router and sign-off DRC)
     - 600,826 (sign-off)
     - final 1,643 s (6 threads), sign-off about 18 min (8 jobs)
   * - P11C
     - ``pi0_veto``, ``pair_tile``
     - ``make signoff`` in a fresh clone of 57ae08d
     - both levels from nothing to GDS, signoff, own checks
     - as P11 (-0.306 signoff), byte for byte
     - as P11
     - as P11
     - 0
     - 0
     - as P11
     - 2 h 0 min in all (23:32 to 01:32), beside other runs
   * - P12
     - ``pi0_veto``
     - 8cf1e9e, ``make signoff`` in a clone with P11's stages copied (final stage onward rebuilt)
     - ECO, routed, extracted, GDS, signoff (OPEN), own checks
     - +0.209 at the ECO's global routes after the sizing pass; -0.114 final (max RC); -0.012 signoff, 1 endpoint
     - -1.006 final; -0.012 signoff
     - +0.056 final, +0.065 signoff (fast, min RC)
     - 0
     - 0 (router and sign-off DRC)
     - 601,171 (sign-off)
     - final 2,232 s (6 threads), sign-off about 19 min (8 jobs, beside other runs)
   * - R1
     - ``pi0_veto``
     - routed ECO's first form (not committed), on P12's final database
     - routed ECO, extracted
     - +0.119 (from -0.114)
     - 0
     - +0.054 (fast)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - R2
     - ``pi0_veto``
     - 40443b4's routed ECO, on P12's final database
     - routed ECO, extracted; signoff parasitics, corners, slack, electrical
     - +0.105; +0.179 signoff
     - 0
     - +0.056 (fast); +0.065 signoff
     - 0
     - 0 (router)
     - not recorded
     - about 20 min (6 threads)
   * - P13
     - ``pi0_veto``
     - e522e85 (P12's flow), ``make signoff`` from a fresh clone
     - ECO, routed, extracted, GDS, signoff (OPEN), own checks
     - -0.114 final (max RC); -0.012 signoff, 1 endpoint
     - -1.006 final; -0.012 signoff
     - +0.056 final, +0.065 signoff (fast, min RC)
     - 0
     - 0 (router and sign-off DRC)
     - 601,171 (sign-off)
     - route 2,582 s, final 2,446 s (6 threads, beside another run); byte for byte P12
   * - P14
     - ``pi0_veto``
     - f80206d, ``make signoff`` from a fresh clone
     - final, routed ECO, extracted, GDS, signoff (OPEN, record only), own checks
     - +0.105 routed ECO (max RC); +0.179 signoff
     - 0
     - +0.056 routed ECO, +0.065 signoff (fast, min RC)
     - 0 (route stage; routed ECO's global route not reported)
     - 0 (router and sign-off DRC)
     - 601,221 (sign-off)
     - route 2,626 s, final 2,522 s (beside another run), routed ECO 471 s, GDS 16 s (6 threads); sign-off with 6 jobs
   * - P14R
     - ``pi0_veto``
     - f80206d, P14's build, ``signoff run --record`` in the project's folder
     - signoff (PASS, 30 checks; record written)
     - +0.179 signoff
     - 0
     - +0.065 signoff
     - 0
     - 0 (sign-off DRC)
     - 601,221 (sign-off)
     - about 23 min (8 jobs, beside P14's own checks)
   * - P14V
     - ``pi0_veto``
     - f80206d, P14's build, ``signoff run`` in the project's folder
     - signoff (PASS, 31 checks, record compared)
     - +0.179 signoff
     - 0
     - +0.065 signoff
     - 0
     - 0 (sign-off DRC)
     - 601,221 (sign-off)
     - about 22 min (10 jobs, beside CI)
   * - T14V
     - ``pair_tile``
     - f80206d, P14's tile build, ``signoff run`` in the project's folder
     - signoff (PASS, 28 checks, lock and record compared)
     - +0.675 signoff
     - 0
     - +0.084 signoff
     - 0
     - 0 (sign-off DRC)
     - 265,650 (sign-off)
     - about 6 min (10 jobs)
   * - T15A
     - ``pair_tile``
     - working tree before aba0c91, density 0.62, growth 1.16, four threads
     - final
     - +0.666
     - 0
     - +0.043 (fast)
     - 0
     - 0 (router)
     - 264,888
     - route 1,252 s
   * - T15B
     - ``pair_tile``
     - as T15A, density 0.52
     - final
     - +0.490
     - 0
     - +0.047 (fast)
     - 0
     - 0 (router)
     - 266,069
     - route 928 s
   * - F1
     - ``pi0_veto``
     - working tree of 7e1be17 in the project's folder, T15B's tile views
     - final, routed ECO
     - +0.085 routed ECO (-0.702 final)
     - 0
     - -0.012 routed ECO (fast)
     - 0 (route stage)
     - 0 (router)
     - 607,483 (52.6%)
     - route 2,639 s, final 2,020 s, routed ECO 354 s
   * - P15
     - both
     - 7e1be17, ``make signoff`` from a fresh clone
     - stopped in the tile's sign-off to restart on a newer commit
     -
     -
     -
     -
     -
     -
     - about 25 min
   * - P16
     - both
     - 1afd362, ``make signoff`` from a fresh clone
     - the tile's hand-off netlist: a shell syntax error in the run macro stopped it
     -
     -
     -
     -
     -
     -
     - about 25 min
   * - P17
     - both
     - 6baa1cd, ``make signoff`` from a fresh clone
     - the tile's sign-off, ``SIGNOFF FAIL`` on the record alone (setup +0.889 ns against the recorded +0.675 ns); ``signoff run --record`` in its clone then passed with 27 checks
     - +0.889 signoff
     - 0
     - +0.084 signoff
     - 0
     - 0 (sign-off DRC)
     - 264,325 (49.7%)
     - about 40 min
   * - P18
     - both
     - 106dc81, ``make signoff`` from a fresh clone
     - tile signed off (PASS, 28 checks); top through its routed ECO, GDS and views; stopped at the top's routed utilization (53.5%)
     - tile +0.889 signoff; top -1.118 final, -1.001 routed ECO
     - top -16.4 final
     - tile +0.084 signoff; top +0.066 final (fast)
     - 0 (route stage)
     - 0 (router)
     - tile 264,325; top 618,322 (53.5%)
     - tile route 891 s; top route 1,588 s, final 1,908 s, routed ECO 365 s
   * - P18B
     - both
     - 4d60ee3 and f635cff, ``make signoff`` again in P18's build
     - stopped in the top's final stage, which the changed sizing procedures had made stale; the buffering moved into the routed ECO's own script
     -
     -
     -
     -
     -
     -
     - about 15 min
   * - P18C
     - both
     - 8257a3b, ``make signoff`` again in P18's build; only the routed ECO and what follows it rebuilt
     - tile signoff PASS (28 checks); top routed ECO, GDS, views, signoff OPEN on the record alone (29 checks), every own check
     - top +0.069 routed ECO; +0.217 signoff
     - 0
     - top +0.067 routed ECO, +0.093 signoff (fast)
     - 0 (route stage)
     - 0 (router and sign-off DRC)
     - top 618,416 (53.5%)
     - routed ECO 365 s; sign-off with 8 jobs
   * - P18R
     - ``pi0_veto``
     - 8257a3b, P18C's build, ``signoff run --record`` in the project's folder
     - signoff (PASS, 30 checks; record written)
     - +0.217 signoff
     - 0
     - +0.093 signoff
     - 0
     - 0 (sign-off DRC)
     - 618,420 (sign-off)
     - about 25 min (6 jobs, beside P18C)
   * - P18V
     - ``pi0_veto``
     - 8257a3b, P18C's build, ``signoff run`` in the project's folder
     - signoff (PASS, 31 checks, record and lock compared)
     - +0.217 signoff
     - 0
     - +0.093 signoff
     - 0
     - 0 (sign-off DRC)
     - 618,420 (sign-off)
     - about 25 min (6 jobs, beside P18C)
   * - T18V
     - ``pair_tile``
     - 8257a3b, P18C's tile build, ``signoff run`` in the project's folder
     - signoff (PASS, 29 checks, record and lock compared)
     - +0.889 signoff
     - 0
     - +0.084 signoff
     - 0
     - 0 (sign-off DRC)
     - 264,325 (sign-off)
     - about 8 min (3 jobs)
   * - P19
     - ``pi0_veto``
     - 40fd5a4, the top in a copy of P18's build (tile, top synthesis reused; the top from its floorplan)
     - routed ECO, GDS and views on the outline for P18's growth
     - +0.028 placement; -2.849 route stage after repair on global routes; -0.389 final; +0.086 routed ECO
     - 0 placement; -56.6 route stage; -10.2 final; 0 routed ECO
     - +0.100 tree, +0.035 final, +0.037 routed ECO (fast)
     - 0 (route stage, 9 extra rounds)
     - 0 (router)
     - 613,108 (51.6%)
     - route 1,840 s, final 2,117 s, routed ECO 730 s
   * - P19R
     - ``pi0_veto``
     - 40fd5a4, P19's build, ``signoff run --record``
     - signoff FAIL on electrical alone (28 passed): 9 pins over their slew limit (worst 3.139 ns against 2.507 ns), 1 over its load limit (311.3 fF against 300 fF)
     - slack items pass
     -
     - slack items pass
     -
     - 0 (sign-off DRC)
     -
     - about 25 min (8 jobs)
   * - P20
     - ``pi0_veto``
     - 40fd5a4 with a trial buffering of slow drivers on the route stage's global routes, P19's tree
     - route stage's detailed route, then stopped, since P19's routed ECO had closed setup; the trial is not in the flow
     - -1.587 on global routes after 28 drivers were buffered, -0.254 after repair (P19: -4.205 and -2.849)
     - -1.3 after repair
     - +0.043 (fast)
     - 0
     -
     -
     - about 15 min
   * - P21
     - ``pi0_veto``
     - 86e5a45, P19's build with the routed ECO's slew and load margins; the routed ECO and what follows it rebuilt
     - routed ECO, GDS and views
     - +0.081 routed ECO
     - 0
     - +0.037 routed ECO (fast)
     - 0 (route stage)
     - 0 (router)
     - 613,224 (51.6%)
     - routed ECO about 12 min
   * - P21R
     - ``pi0_veto``
     - 86e5a45, P21's build, ``signoff run --record`` (a first attempt ended ERROR in LVS, since the copied build held no tile sign-off; the tile's P18C report was copied in)
     - signoff (PASS, 29 checks; record written; lock, frozen views and faults not applicable outside the project's folder)
     - +0.217 signoff
     - 0
     - +0.059 signoff (fast)
     - 0
     - 0 (sign-off DRC)
     - 613,224 (sign-off)
     - about 27 min (12 jobs)
   * - P21L
     - ``pi0_veto``
     - 5017fa5's record, P21's build, ``signoff run --release``
     - release bars (PASS, 30 checks, record compared; lock not applicable)
     - +0.217 signoff
     - 0
     - +0.059 signoff (fast)
     - 0
     - 0 (sign-off DRC)
     - 613,224 (sign-off)
     - about 20 min (12 jobs)
   * - P22
     - both
     - 5017fa5, ``make signoff`` from a clean clone beside the project's folder
     - tile SIGNOFF PASS (29 checks, lock and record compared); top through its views and sign-off, SIGNOFF PASS (31 checks, lock and record compared); stopped in the top's own checks that follow
     - tile +0.889 signoff; top +0.217 signoff
     - 0
     - tile +0.084, top +0.059 signoff (fast)
     - 0 (route stage)
     - 0 (sign-off DRC)
     - tile 264,325; top 613,224; the GDS of both equal to P18C's and P21's
     - tile about 25 min with its sign-off; top route 1,879 s, final 2,466 s
   * - A1
     - ``pi0_veto``
     - P21's GDS, the stricter antenna deck that ``scripts/antenna_strict.sh`` writes (the same text), run by hand with klayout; a diode counts only where the net reaches it below the checked layer
     - one gate over: ``fanout2005`` (``sg13g2_buf_1``, input at 1818.30, 450.58 to 453.00 um), cumulative ratio 200.48 up to Metal3 (Metal2 198.37) against 200, and the same on each layer above; none other
     -
     -
     -
     -
     - 1 gate at a ratio of 200.48
     -
     - 13 min (one thread)
   * - P23
     - both
     - f73f1b1 (release 1.0), ``make signoff`` from a clean clone beside the project's folder, the release run; record ``release_1_0_run.txt``
     - ran to its end, exit status 0: tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks), lock and record compared at both; both levels' hand-off views; every project check passed and each fault case failed as it should
     - tile +0.889 signoff; top +0.217 signoff (the routed ECO's report +0.081)
     - 0
     - tile +0.084, top +0.059 signoff (fast)
     - 0 (route stage)
     - 0 (sign-off DRC)
     - tile 264,325; top 613,224; the GDS of both, and every hand-off view, equal to those of P18C, P21 and P22
     - 3 h 01 min (tile route 1,084 s; top route 2,095 s, final 2,655 s, routed ECO 771 s), with P23L beside it
   * - P23L
     - both
     - P23's build, ``signoff run --release`` at each level with its own ``--out``, beside ``make signoff``
     - tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks), lock and record compared; the kit's extra DRC rules not run at a release of over 10,000 cells, as the tool says
     - same figures as P23
     -
     -
     -
     -
     -
     - tile about 8 min (6 jobs), top about 20 min (4 jobs)
   * - P23H
     - both
     - P23's databases (``7_eco`` of the top, ``7_final`` of the tile), read only; ``scripts/cell_census.tcl`` and ``scripts/sram_hold_cells.tcl`` from e69644c on; record ``release_census.txt``
     - top 34,644 placed cells (fill left out), 4 ``pair_tile`` instances and 12 SRAMs by name; tile 20,510 cells; 116,684 over both levels; 606 hold cells (9,896 um2) on SRAM inputs of 1,580
     -
     -
     -
     -
     -
     - top 34,644 cells; tile 20,510 cells
     - under a minute
   * - P24
     - both
     - a7498ed (the flow of release 1.0), a clone in the cache folder; the kit's extra DRC rules by ``signoff run --only drc`` with ``extra_rules`` set in the clone's configurations; the stricter antenna deck of 50d4f84's ``scripts/antenna_strict.sh`` on both GDS files
     - both levels to GDS, the same GDS SHA-256 as P23 at both; extra DRC rules: tile 3 of 3 items passed (361 s), top 3 of 3 items passed (1,366 s), no marker; stricter antenna deck: tile passed (246 s, worst 197.68 up to Metal3 in a trial held to 100), top failed on ``fanout2005`` at 200.48 up to Metal3, as run A1 had found (850 s)
     - as P23
     -
     - as P23
     -
     - 0 (extra DRC rules)
     - as P23
     - tile 25 min; top flow about 1 h 50 min at a lower priority
   * - M1
     - both
     - 89d8086's ``make proofs`` in the project's folder, SBY with smtbmc and z3 or ABC
     - every proof PASS and every failing case FAIL: the SRAM power intent on ``list_buffer`` (fails on top mutants 7 and 107), top mutant 105 equal at the tile's ports for resets of four edges or more, tile mutants 20, 21, 26, 98, 100, 105 and 107 equal at the tile's ports, the lanes' X check
     -
     -
     -
     -
     -
     -
     - 874 s
   * - P25
     - both
     - d97bc74 (the release 1.1 candidate: antenna figures in both LEFs, no diodes put blindly at the tile pins, repair 10% under the antenna limits, the stricter deck and the extra DRC rules in ``make signoff``), ``make signoff`` from a clean clone beside the project's folder, 02:40 to 05:31 UTC
     - tile SIGNOFF PASS (29 checks, lock and record compared, extra DRC rules 300 s) and every tile check with its fault case, the tile's stricter deck passed (226 s); top through its views, the hand-off and floorplan checks with their fault cases; top SIGNOFF FAIL on the record alone (wire length 2,333,044 um against 2,380,670 recorded, 2.0% under), 30 checks passed, extra DRC rules 1,380 s; make stopped there (exit status 2)
     - tile +0.887 signoff; top +0.240 signoff (routed ECO +0.091, final stage -1.085, route stage -1.928)
     - 0
     - tile +0.083, top +0.049 signoff (fast)
     - 0 (route stage)
     - 0 (sign-off DRC with the extra rules)
     - tile 264,336 (49.8%); top 611,246 (51.4%)
     - 2 h 51 min to the top's sign-off (tile route 990 s; top route 2,358 s, final 2,537 s, routed ECO 1,153 s)
   * - P25R
     - ``pi0_veto``
     - P25's clone and build, ``signoff run --record --out build/signoff/pi0_veto_record``
     - SIGNOFF PASS (30 checks, lock compared, record written and committed as c189fc3); excerpt ``pi0_veto_signoff.txt``
     - +0.240 signoff
     - 0
     - +0.049 signoff (fast), +0.097 typical, +0.168 slow
     - 0
     - 0 (sign-off DRC with the extra rules)
     - 611,246 (sign-off); 115.37 mW; IR drop 0.114% (VDD), 0.119% (VSS)
     - 27 min (8 jobs)
   * - P25C
     - ``pi0_veto``
     - P25's clone and build, the steps of ``make signoff`` after the top's sign-off, by hand in the recipe's order
     - every check passed with its fault case (TopMetal2, current density 0.311 of the limit, four-state reset, scan shift of 12 chains, flat timing, clock tree) but the top's stricter antenna deck: 10 markers at 2 gates of ``u_tile3``, ratio 1575.66 against 200 (``top_antenna.rst``)
     - flat func +0.091 / +2.003 / +2.631 at slow / typ / fast
     -
     - flat func +0.193 / +0.098 / +0.053
     -
     - 1 net over the antenna limit
     -
     - 39 min (the antenna deck 14 min)
   * - P25H
     - both
     - P25's databases, read only; ``scripts/cell_census.tcl`` and ``scripts/sram_hold_cells.tcl``; record ``p25_census.txt``
     - top 34,159 placed cells (fill left out), 4 ``pair_tile`` instances and 12 SRAMs by name; tile 20,512 cells; 116,207 over both levels; 717 hold cells (11,708 um2) on SRAM inputs of 1,669
     -
     -
     -
     -
     -
     - top 34,159 cells; tile 20,512 cells
     - under a minute
   * - P26T
     - ``pi0_veto``
     - a copy of P25's build; the tile's abstract written again with no diffusion on its inputs (the abstract writer committed with this row, whose route step differs from the committed one in a comment only), then the top from its floorplan through its route stage; a GDS streamed from ``6_route.odb`` by the flow's GDS script
     - route stage: 0 routing violations, 0 antenna violations in the router's check (189 jumpers and 450 repair diodes); stricter antenna deck on that GDS passed, no marker (902 s); final stage and routed ECO not run
     - -0.022 route stage (slow)
     -
     - +0.082 route stage (slow)
     - 0 (route stage)
     - 0 antenna markers
     - 1,176 um2 more than P25's route stage
     - route stage 2,456 s
   * - P26F
     - ``pi0_veto``
     - P26T's copy, continued: the final stage, the routed ECO and the GDS (``make LEVEL=pi0_veto gds``), then ``signoff run --only timing,power,size,routing,record`` with its own ``--out`` (the lock not compared, since the copy lies outside the project's folder) and the stricter antenna deck (``make LEVEL=pi0_veto check-antenna-strict``), beside run P27; P27's route stage came out with the same wire length (2,308,680 um), so P26F foretells P27's top
     - final stage 2,785 s, routed ECO clean; sign-off PARTIAL with 12 checks passed, the record among them (11 of 11 figures within 2%); stricter antenna deck passed, no marker in 31 rules (1,052 s); GDS SHA-256 f054d69f...
     - final stage -1.038, routed ECO +0.151 (slow); signoff +0.327
     - 0
     - signoff +0.085 (fast)
     - 0 (sign-off routing)
     - 0 antenna markers (stricter deck)
     - wire 2,347,700 um (signoff); 115.44 mW
     - about 1 h 40 min
   * - P27
     - both
     - 4d3afb9 (release 1.1), ``make signoff`` from a clean clone beside the project's folder, the release run, 07:38 to 11:10 UTC; record ``release_1_1_run.txt``
     - ran to its end, exit status 0: tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks), lock and record compared at both, the kit's extra DRC rules included (tile 350 s, top 1,547 s); both levels' hand-off views; every project check passed and each fault case failed as it should; stricter antenna deck passed on both GDS files (tile 234 s, top 953 s); the top's GDS equal to P26F's; excerpts ``pair_tile_signoff.txt`` and ``pi0_veto_signoff.txt``
     - tile +0.887 signoff; top +0.327 signoff (routed ECO +0.151, final stage -1.038); flat func +0.150 / +1.979 / +2.619 at slow / typ / fast
     - 0
     - tile +0.083, top +0.085 signoff (fast); flat func +0.165 / +0.092 / +0.035
     - 0 (sign-off routing)
     - 0 (sign-off DRC with the extra rules, stricter antenna deck)
     - tile 264,336 (49.8%); top 613,753 (51.6%); wire 2,347,671 um; 115.44 mW; IR drop 0.114% (VDD), 0.113% (VSS)
     - 3 h 32 min (tile route 1,021 s; top route 2,217 s, final 2,700 s, routed ECO 1,274 s)
   * - P27L
     - both
     - P27's clone and build, ``signoff run --release`` at each level with its own ``--out``, after ``make signoff`` had ended
     - tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks), lock and record compared; the kit's extra DRC rules not run at a release of over 10,000 cells, as the tool says (P27 ran them); the top's ``levels`` item passed with the tile's report of P27
     - same figures as P27
     -
     -
     -
     -
     -
     - tile about 5 min (6 jobs), top about 12 min (8 jobs), side by side
   * - P27H
     - both
     - P27's databases (``7_eco`` of the top, ``7_final`` of the tile), read only; ``scripts/cell_census.tcl`` and ``scripts/sram_hold_cells.tcl``; record ``p27_census.txt``. Also the generated tables of the integration reference from P27's hand-off (``scripts/integration_tables.py``), and the hand-off manifests of P27 against release 1.0's (``scripts/handoff_changes.py``, record ``handoff_1_1.txt``; the top's 1.0 manifest written again by ``make LEVEL=pi0_veto handoff`` in P24's clone, whose top GDS equals P23's)
     - top 34,469 placed cells (fill left out), 4 ``pair_tile`` instances and 12 SRAMs by name; tile 20,512 cells; 116,517 over both levels; 730 hold cells (11,921 um2) on SRAM inputs of 1,681; all 16 hand-off views of each level changed from 1.0
     -
     -
     -
     -
     -
     - top 34,469 cells; tile 20,512 cells
     - a few minutes
   * - M2
     - both
     - 4d3afb9 (release 1.1), ``make proofs`` in a clean clone, SBY with smtbmc and z3 or ABC; the RTL and ``formal/`` unchanged since M1
     - exit status 0; every proof PASS and every failing case FAIL: the lanes' X check (62 s), tile mutants 20, 21, 26, 98, 100, 105 and 107 equal at the tile's ports (70 to 104 s each), top mutants 7 and 107 by the SRAM power intent on ``list_buffer``, top mutant 105 equal at the tile's ports for resets of four edges or more
     -
     -
     -
     -
     -
     -
     - 17 min 32 s
   * - PB1
     - both
     - release 1.1's layout (trial P26T's build, whose GDS equal P27's at both levels), ``scripts/power_breakdown.sh``, read only; record ``power_baseline_1_1.txt``
     - gate-level workload simulation of both routed netlists in Verilator, BENCH PASS; power at typ by unit and group, every register group's duty; fault case (missing top SPEF, missing tile database) failed as it should
     -
     -
     -
     -
     -
     - 117.19 mW (sign-off 115.4): top clock network 21.17, flip-flops 21.40, combinational 8.46, SRAMs 8.91, tiles 57.25 (each tile's clock tree 5.81); 1,644 of 4,642 top flops gated
     - 6 min 37 s (simulation model 289 s)
   * - M3
     - both
     - 1a41cbc's RTL and f160961's ``formal/`` (branch ``power-1.2``, not on main), ``make proofs`` in the project folder
     - exit status 0; 12 PASS lines, every failing case FAIL: the lanes' X check, tile mutants 25, 26, 100, 102 and 110 equal at the tile's ports under the tile schedule, tile 23 and 29 by the lane's photon rule, the SRAM power intent of ``list_buffer``, top 6 and 109 by power intent at the gated clock pins, top 105 by the reset-length proof and the tile miter
     -
     -
     -
     -
     -
     -
     - 7 min 39 s
   * - P28K
     - ``pi0_veto``
     - release 1.1's RTL and P26T's tile in a scratch clone, the top's clock step rebuilt (leaves ``sg13g2_buf_4``, levels and root ``sg13g2_buf_8``, buffers every 200 um, gates at their registers' centroid, no clock driver over eight loads, each SRAM on an ``sg13g2_buf_8`` chain aimed 0.87 ns ahead of the median at slow), taken through the route, final and routed ECO stages
     - routed ECO: top median 2.856 ns at slow (spread 0.516), SRAM leads 0.835 to 0.969 ns at slow and 0.341 to 0.390 ns at fast, 448 delay cells on SRAM inputs of 1,295 (P27 730 of 1,681); ``scripts/clock_tree.tcl`` passes in both modes at every corner, the new SRAM window included; clock group 18.91 mW at typ without workload activity (P27 36.73); a second run aimed at 1.05 ns left 49 cells on the SRAM inputs with leads of 1.016 to 1.129 ns, outside the window
     - routed ECO +0.081 (route stage -0.296, a gated queue branch 0.625 ns ahead of its launch)
     -
     - +0.174 / +0.083
     -
     -
     - 572,615 at the final stage (P27 613,753), the growth of 1.1446 that the top's outline now takes
     - about 3 h
   * - P28A
     - ``pair_tile``
     - 1a41cbc's RTL (branch ``power-1.2``, not on main) with the tile's new clock tree (``sg13g2_buf_4`` under an ``sg13g2_buf_8`` root), release 1.1's outline, ``make LEVEL=pair_tile final``
     - final stage; routed utilization 47.7% on the old core, so the outline was derived again from it
     - +0.439
     - 0
     - +0.195 / +0.034
     - 0
     - 0
     - 251,891 (47.7%); 227,096 synthesized, 238,214 placed
     - 24 min
   * - P28B
     - ``pair_tile``
     - P28A with the outline from its growth (core 1033.44 x 487.62 um)
     - final stage; 50.3%; hold at fast +0.010 ns on a scan hop from a gated lane register to ``operand_valid`` across 0.16 ns of skew
     - +0.585
     - 0
     - +0.140 / +0.010
     - 0
     - 0
     - 253,241 (50.3%)
     - 16 min
   * - P28C
     - ``pair_tile``
     - P28B with hold repaired to 0.08 ns (cb7ece5's settings on branch ``power-1.2``, but for a comment)
     - final stage and abstract; 624 of 624 register-file flops gated, ``reg_file_read`` +1.945 ns at slow on its extraction
     - +0.460
     - 0
     - +0.235 / +0.057
     - 0
     - 0
     - 255,061 (50.6%)
     - 16 min
   * - P28D
     - ``pi0_veto``
     - 1a41cbc's RTL, P28C's tile views, growth 1.1446, a working copy of P28K's clock step (branch ``power-1.2``)
     - floorplan and power grid: with the two-row tile channel that the shorter column left (7.56 um) the power-grid check found every ``VDD`` rail unconnected, with four rows (15.12 um) it passed; global placement diverged after the second timing-driven iteration (overflow about 0.21 to 0.24, then wire length ten times P27's) and detailed placement failed. It did so at release 1.1's growth of 1.2362 too, at a target density of 0.65, with P28C's LEF and release 1.1's tile Liberty, with a 22.68 um tile channel (the placer reverted to a snapshot at overflow 0.243, 27 cells left unplaced), with resizer changes reverted (placed, but the log check stops on the divergence warnings), and without timing-driven placement; the same netlist with release 1.1's tile views and outline placed. The cause lies in the outline that the narrower tile gives and is not yet found
     -
     -
     -
     -
     -
     -
     - 5 min a placement attempt
   * - B1
     - bench
     - cae67b6, then 06ebb72
     - RTL simulation
     - latency 263, then 150 cycles
     -
     - period 94, then 72 cycles
     -
     -
     -
     - seconds

Records of these runs are in ``tile_placement.rst``, ``tile_route.rst``,
``top_outline_52.rst``, ``clock_tree.rst``,
``top_floorplan.rst``, ``crowded_sector.rst``, ``top_route.rst``,
``top_eco.rst`` and ``top_antenna.rst`` (P24, P25 and P25C);
``p25_census.txt`` and ``p27_census.txt`` hold the censuses of P25H and
P27H; ``release_1_0_run.txt`` and ``release_1_1_run.txt`` (written by
``scripts/release_record.sh``) record the release runs P23 and P27 with their
``--release`` runs P23L and P27L, ``release_census.txt`` (written by the two
scripts that it names) the cell census and SRAM hold-cell count of P23H,
``handoff_1_1.txt`` (written by ``scripts/handoff_changes.py``) every
hand-off view of 1.1 against 1.0, ``power_baseline_1_1.txt`` (written by
``scripts/power_breakdown.sh``) the breakdown PB1, ``power_1_2_trials.rst``
the trials P28K and P28A to P28D, and
``pair_tile_signoff.txt`` and ``pi0_veto_signoff.txt`` (both levels' sign-off in P27) are written by
``scripts/signoff_excerpt.sh``. The pictures are ``pair_tile_route.png`` and
``pi0_veto_route.png`` (P27's builds), both routed and written by the flow's
GDS step,
``pi0_veto_p8_route_stage.png`` (P8's routed route-stage database, before
its ECO stage, written by ``scripts/stage_picture.py`` from a DEF of
``6_route.odb``),
``pi0_veto_cts.png`` (P4 after the clock tree, written by
``scripts/stage_picture.py`` from the stage's DEF) and ``pi0_veto_place.png``
(P19's placed top on the outline for P18's growth, from a DEF of
``4_place.odb`` without its supply wiring, by ``scripts/stage_picture.py``).


Noticed and left
================

The following were noticed in the runs above and left as they are.

* The fast corner sets the SRAM input hold. In P28K the SRAM clock pins'
  lead at fast was 0.42 to 0.45 of their lead at slow, while the SRAMs' hold
  needs about half of the slow figure, so within the window of 0.7 to 1.0 ns
  at slow about 250 to 450 SRAM inputs stay under the 0.10 ns hold margin at
  fast (448 delay cells at 0.835 to 0.969 ns). At most 100 cells needs about
  1.05 ns at slow (49 cells at 1.016 to 1.129 ns), outside the window, though
  under the SRAMs' hold ceiling of 1.38 ns. The window and the cell count of
  release 1.2 cannot both be met with this tap, and row ``sram_clock_tap``
  keeps the figures.
* The power breakdown PB1 found the integration reference's power table of
  release 1.1 out of step with sign-off: it lists the four tiles at
  56.98 mW and the total at 115.8 mW, while sign-off took each tile at
  13.96 mW (55.84 mW for four) and gave 115.4 mW, and the table's parts add
  up to 114.66 mW, not to sign-off's total. The table is hand-written and
  will be redone from release 1.2's sign-off.
* In the release run P27, flat timing (``check-flat-timing``) read the
  worst hold at the fast corner as +0.035 ns in ``func`` and ``shift``
  (P25: +0.053 ns), where the top's sign-off alone read +0.085 ns and the
  tile's +0.083 ns. It passes, and it is the thinnest hold margin of
  release 1.1. The path is the input port ``in_valid`` to
  ``u_feeder.word_valid`` (``report_checks`` at the end of
  ``flat_timing.func.fast.txt``): the input's delay of 0 is taken from a
  clock arrival of 1.118 ns, and the register's clock comes at 1.285 ns, so
  the hold rests on the port's budget rather than on a path inside the
  hierarchy; the worst paths into and out of the tiles hold by +0.276 and
  +0.076 ns.
* ``signoff run --release`` (P23L, P27L) leaves out the kit's extra DRC
  rules at a release of over 10,000 cells, and says so. Those rules ran in
  ``make signoff`` of the same build (P27: tile 350 s, top 1,547 s, no
  marker).
* In the release run P23, ``signoff run --release`` of the tile ran beside
  ``make signoff``, and the top's sign-off within ``make signoff`` then read
  the tile's verdict from that release report (``levels``: "build/signoff/
  pair_tile_release/report.json says PASS") rather than from the tile's
  sign-off of ``make signoff``. Both ran on the same tile build and passed
  with the same figures.
* Three mutants survive the top's mutants check (96.7% caught, 90% of control
  mutants), since the bench may not read inside the design. ``make
  proofs-top`` answers each by proof (``formal/top/``, about 5 minutes,
  outside CI). Mutants 7 and 107 hold the enable of list banks 6 and 3 high
  in idle cycles. The SRAM power intent of the specification is proven on
  the RTL of ``list_buffer`` and fails on both. Mutant 105 drops the reset of
  ``u_tile3.u_scheduler.issue_last``. A miter of ``pair_tile`` against the
  mutant proves their ports equal from any common start state for every
  reset that is low at the tile's third edge after power-up and lasts four
  edges or more. A second proof shows that the reset synchronizer gives the
  tile exactly that when ``rst_n`` is low from power-up and each time for its
  minimum of four cycles (the interface reference, Reset). That ``rst_n`` is
  low from power-up is an assumption of the proof, which the interface
  reference does not state. After a reset of one edge the mutant's
  ``flag_valid`` pulses where the original's does not. The miter takes each
  clock gate as the enable of its entry and feeds the ten lane products of
  both copies from shared inputs, which is sound because their operands are
  registers that it compares. The top itself was not proven. Its ports follow
  from the tile's, since ``u_tile3`` is the only changed instance.
* Seven mutants survive the tile's mutants check (P23: 90% of all and 80% of
  control mutants caught, against bars of 26 of 30 and 14 of 20), because the
  top's bench cannot reach them. They are 26 and 107 (port 0's write of
  entries 3 and 11 taken while port 0 is idle), 105 (port 0 never writing
  entry 5), 21 (entry 4's valid bit set on every write), 20 and 98 (the clear
  term of the clock-gate enables of entries 13 and 1) in the register file,
  and 100 (bit 10 of the scheduler's first address copy stuck at 1 while no
  pair is issued). ``make proofs-tile`` proves each of them equivalent at the
  tile's ports (``formal/tile/``, 9 to 15 minutes, outside CI). The original
  and the mutant start from one unknown state, take the reset of the
  interface reference and the tile schedule of the specification, and are
  compared at the inputs of the pair lanes, since induction does not get
  through the lanes' multipliers. A second proof drives X into one copy of
  the lanes and the flag accumulator wherever the two copies may differ, and
  shows that no flag turns X. The proofs of 21, 26, 105 and 107 each take one
  port rule of the specification's Tile schedule (entry 2k on port 0, a
  port's valid only below ``win_count`` with the record's valid bit set,
  ``ld0_addr`` even in every cycle). That the top meets these rules rests on
  reading its RTL (``window_sequencer`` drives ``ld0_addr`` as the pair
  number with a 0 below it and ``ld0_valid`` only below the count, and
  ``cluster_feeder`` sets the valid bit of every record), not on a proof.
  Each proof fails its own failing case: the same run without the rule that
  it needs, or, for 100, the same bit stuck on the arm that an issued pair
  reads. The sign-off tool's mutants check does not read these proofs and
  still lists the ten as survivors; its bars are met.
* On the flow's extraction, the final report and the flat timing check read
  less setup slack than ``signoff`` (P21: routed ECO +0.081 ns, ``signoff``
  +0.217 ns). The routed ECO's setup target of 0.05 ns counts on it.
* About half of the gates that feed only the collector's queue (1,248 of
  2,155 in P19) stand in the bank channels, next to the list registers that
  they read, and nets between the two bank channels of one column run round
  the bank pair. In P19 the route stage read -2.849 ns after its repair on
  global routes (P18: -0.430 ns), since ``sg13g2_o21ai_1`` and
  ``sg13g2_a22oi_1`` drivers with no larger drive drove 0.25 pF there. The
  final stage and the routed ECO recovered it. Trial P20 buffered such
  drivers on the route stage's global routes and read -0.254 ns. It is not
  in the flow.
* The log check takes RSZ-0062 and RSZ-0064 (setup and hold repair short of
  their margins) as harmless, so a stage with negative slack still passes it.
* The four-state reset check judges ``out_valid`` and ``flag_valid`` only
  through their values after reset.
* The kit's antenna deck, made stricter so that a diode counts only where the
  net reaches it below the checked layer, found one gate over its limit on
  P21's top GDS (run A1, again in P24): the input of ``fanout2005``, a
  ``sg13g2_buf_1``, at a cumulative ratio of 200.48 up to Metal3 against 200,
  which sign-off's antenna check passes. The flow now repairs to limits 10%
  under the kit's, and the deck is a check of ``make signoff``. In P25 that
  net was gone, and the deck found the fault of the tile's abstract that
  ``top_antenna.rst`` describes.
* ``repair_antennas`` returns true even when it finds no violation, so the
  antenna loop of ``route_in_detail`` always runs its three rounds of
  detailed routing (P25, both levels and both ECO stages). The layouts are
  right, at the cost of two incremental routes a stage. It was left so that
  main keeps the flow that P25 ran.
* The stricter antenna deck clears the kit's diode flag, so its with-diode
  limits (Ant.e 20,000 and Ant.f 500) are never applied. They are reached
  only by millimetres of wire on one small gate.
* The two miters of ``pair_tile`` (``formal/tile/tile_miter.sv`` and
  ``formal/top/tile_miter.sv``) repeat the tile's input port list, and the
  tile's miter declares and wires the cut signals of its original and its
  mutant copy in two parallel blocks. The two miters prove different things
  (the top's compares the ports with shared lane products, the tile's cuts
  the lanes out and compares their inputs), so they were not merged, and
  folding the parallel blocks would have meant running the proofs again.
  ``formal/tile/lane_check.sv`` ties the tile's inputs off as the scan and
  reset benches of ``scripts/`` do, and the fault layout of
  ``tests/cases/flow_antenna_wire.py`` draws its two wires with the same
  calls. All were left.
* The ECO stage suppresses STA-1651 while it reads the routed parasitics back
  onto nets that its buffers have split.
* The routed ECO's no-room branch (a grown cell with no room in its row
  either way) has not run on a routed database. Its slew and load margins of
  10% are judged on the flow's extraction before the ECO's route, which moves
  neighbouring wires too. Nothing checks them again after that route.
* The clock-tree check's limits rest on hop and clock-to-output figures from
  a timing session of the kit's Liberty views that is not committed. The
  series buffers of the top's tree were looked at on P14 (``clock_tree.rst``),
  not again on P21's tree.
* The bench exempts case ``long_window`` from the timing limits by its name,
  and case ``reset_last_pair`` places its reset 76 idle cycles in, a figure
  measured once. A timing change of the RTL would move it without a failure.
* The routed ECO's slew and load margin step (``size_electrical_violators``
  in ``flow/steps/routed_eco.tcl``) repeats the sizing and buffer-at-pin body
  of ``size_overloaded_drivers`` in ``flow/steps/eco_sizing.tcl``. One shared
  proc is the fix. It was not made for release 1.0, since ``eco_sizing.tcl``
  keys the final stage, and its change would need the top's final stage and
  routed ECO run again after the release run P23.
* ``scripts/clock_tree.tcl`` and ``scripts/flat_timing.tcl`` repeat their
  input check and the reading of the flat design (about 17 lines), and the
  two scan benches ``scripts/scan_shift.sv`` and ``scripts/scan_shift_top.sv``
  share their opening. A shared file would serve both pairs.
* ``make integration-tables`` is not part of ``make handoff``, since it needs
  the run's name. Its tables were written from P23's build.
