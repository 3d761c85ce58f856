=====================================================
Routed ECO of release 1.2: trials T42, T43 and run P42
=====================================================

Written from the logs and reports of the runs named; each excerpt says where
it was read.

The misses of release candidate P41
===================================

P41 (a clean ``make signoff`` of 28240f9) ended ``SIGNOFF FAIL`` at the top on
one DRC marker, and trial P40 (the same files) on the stricter antenna deck:

- ``drc``: one marker of ``5.17. M2.b: Min. Metal2 space or notch: 0.21 um``
  at (1709.28, 720.12), edge pair (1709.385, 720.1) and (1709.18, 720.145),
  0.21 um apart diagonally. The Metal2 shapes there belong to one net,
  ``u_feeder.write_pointer[27]``, whose route in the final stage's DEF (and
  unchanged in the routed ECO's) steps from track 1709.76 to 1708.80 in two
  jogs at y = 720.000 and 720.245 with 5 nm offsets between them: two inner
  corners of the one polygon stand 0.205 um apart, a notch that the router's
  rules do not hold.
- stricter antenna deck: 10 markers at 2 places, cumulative ratio 394.12
  against 200 from Metal3 up, on the two gate polygons at (2762.28, 711.3 to
  713.7) of ``place7742`` (``sg13g2_buf_2``), the only gate on net
  ``flag_bits[54]``, driven by ``u_tile3``'s output ``flag_bits[6]`` 704 um
  away. On P40's final database 611 gates were driven by tile outputs; 134
  stood more than 250 um from the tile's pin without a diode within 5 um.

Trial T42 (8c0bdde, the routed ECO on P40's final database)
===========================================================

Routed ECO log (``7_eco.log``)::

  routed_eco: 134 diodes beside hold cells that a hardened block drives and gates that it drives from more than 250.0 um
  routed_eco: after sizing on the extraction, setup 0.079 ns, hold 0.045 ns
  routed_eco: at (1709.28, 720.12) the nets _17052_, u_feeder.write_pointer\[27\] are routed again
  routed_eco: 0 routing violations after 3 antenna rounds

- ``check-antenna-strict``: ``PASS antenna_strict: no marker in 31 rules on
  pi0_veto`` (698 s).
- ``signoff run --only drc``: the main and back-end decks and four of the
  kit's extra decks wrote no marker; the run was stopped while two of the
  extra decks still ran, once T43 was to replace the layout. The full deck
  ran on T43 and P42.
- ``check-flat-timing-slow``: ``FAIL setup: worst slack -0.012 ns in func at
  slow``, path ``u_collector.arrived[45]`` to
  ``u_collector.g_queue[0].entry[24]``, the same in the flow's report. The
  path's wires were those of P40 (lengths within 1%), but its nets read a few
  fF more (for example ``arrived[45]`` 0.186 to 0.194 pF), which took it from
  +0.064 ns after sizing to -0.012 ns.

Decision: the ECO sizes paths to 0.20 ns before its route (6c394c6).

Trial T43 (6c394c6, the routed ECO on P40's final database)
===========================================================

- Routed ECO: 209 instances changed or new, after sizing setup 0.099 ns,
  after the route ``setup_wns_ns_slow 0.024``, ``hold_wns_ns_fast 0.053``
  (the worst setup path is the input ``rst_n`` through its reset cells).
- ``signoff run --record`` (9 jobs): ``SIGNOFF PASS pi0_veto: 30 passed``,
  drc 1,166 s; setup +0.180 ns, hold +0.079 ns, 69.40 mW, die aspect 4.0018;
  its figures are the record in ``signoff.csv`` (605356d).
- ``check-flat-timing``, ``check-antenna-strict``, ``check-clock-tree``,
  ``check-sram-hold-cells``, ``check-topmetal2``, ``check-reset-four-state``,
  ``check-top-scan`` and ``make LEVEL=pi0_veto handoff`` passed;
  ``check-floorplan-routed`` failed only on utilization (47.1%, listed).

Release run P42 (605356d)
=========================

A clean ``make signoff``: its top's final DEF equals P40's and its routed
ECO's DEF, databases and GDS equal T43's, so the same rules made the same
layout. Routed ECO log::

  routed_eco: 134 diodes beside hold cells that a hardened block drives and gates that it drives from more than 250.0 um
  routed_eco: after sizing on the extraction, setup 0.099 ns, hold 0.045 ns
  routed_eco: at (1709.28, 720.12) the nets _17052_, u_feeder.write_pointer\[27\] are routed again

Flat timing (``build/pi0_veto/reports/flat_timing.*.txt``)::

  func  slow setup +0.150 hold +0.204; typ setup +1.883 hold +0.118; fast setup +2.669 hold +0.022
  shift slow setup +25.105 hold +0.204; typ setup +26.951 hold +0.118; fast setup +27.995 hold +0.022

``PASS antenna_strict: no marker in 31 rules on pi0_veto (Ant.b 200, Ant.d 20)``;
``SIGNOFF PASS pi0_veto: 31 passed``, the kit's extra DRC rules included.
The whole record is ``release_1_2_run.txt``.
