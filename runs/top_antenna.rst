Antennas at the tile inputs (runs P24, P25 and P25C)
====================================================

Release 1.0 put an ``sg13g2_antennanp`` diode in the top beside every input
of the four tiles and beside every gate that a tile drives, 717 in all,
because the tile's LEF stated no antenna figures. Commit 50d4f84 writes the
figures into both LEFs and drops those diodes, so that the top's repair
after global route judges the nets into the tiles from the tile's own gate
and diffusion areas. It also lowers every antenna limit by 10% during each
repair, since ``repair_antennas -ratio_margin`` acts on the partial ratios
alone and the kit's rules are cumulative.

Run P25 (``make signoff`` from a clean clone of d97bc74) routed the top with
189 repair diodes in the route stage and 3 in the routed ECO. Sign-off's own
antenna check passed and no longer notes the tile's inputs as unchecked.
The stricter deck, run by hand on the rest of P25's build (run P25C),
failed the top::

   Ant.b_Metal3: 2 markers against 200, worst 1575.66 in pi0_veto at (3182.13, 943.775) to (3182.26, 944.195); 1575.66 in pi0_veto at (3182.13, 941.81) to (3182.26, 942.23)
   FAIL antenna_strict: 10 markers at 2 places, worst ratio 1575.66 (Ant.b_Metal3) against 200 in pi0_veto

Both gates lie inside ``u_tile3`` (mirrored, tile coordinates 1070.6,
398.7 um): the input of the hold cell ``hold4760`` on the tile's input
``win_hi[2]``. In the tile's database the net runs from the pin on Metal3
down to the hold cell, and up to Metal4 and back down to the input diode
``input_diode_107``. The router's check on the tile reads::

   Layer: Metal3
      Cumulative area ratio:   75.03
      Required ratio:  200.00 (Cumulative area)
   Layer: Metal4
      Cumulative area ratio:  132.48
      Required ratio: 40308.00 (Cumulative area)

So the diode joins the gate only once Metal4 is made. The tile's LEF states
the diode's 2.015 um2 of diffusion on the pin at Metal3, and the top's repair
took the top's long Metal3 wire to that pin as protected. Over the whole
tile, 17 of the 132 read inputs have their diode joined only above the pin's
layer (``check_antennas -verbose`` on each input net of P25's tile), among
them ``clk``, ``win_hi[2]``, ``win_hi[4]``, ``win_hi[15]``, ``ld1_addr[3]``
and twelve data bits. Only ``win_hi[2]`` of ``u_tile3`` met a long enough
top wire to break the rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes at the tile pins
     - Stricter deck on the top
   * - P24 (the layout of release 1.0)
     - 717, put blindly
     - ``fanout2005`` (a top cell) at 200.48
   * - P25 (d97bc74)
     - none, repair to 10% under the limits
     - ``u_tile3`` input ``win_hi[2]`` at 1575.66

The check did its job: ``fanout2005`` is gone, and the one net that it fails
is a fault of the tile's abstract, not of the deck. The fix is for the next
run, and there are two ways to make it. The simpler one states no diffusion
on an input pin, so that the diode inside a block protects only the block's
own wiring and the level above repairs its wires to the pin as if they met a
bare gate. The exact one has ``flow/steps/antenna_lef.py`` state each
diffusion and gate area at the lowest layer at which it joins the pin,
walking the net's wiring layer by layer, and the top's route stage put a
diode beside every tile input whose LEF states no diffusion at the pin's own
layer (17 inputs a tile in P25). Not tested: whether the router's repair
honours a macro pin's diffusion stated at a higher layer. Either change
alters the tile's LEF and so rebuilds the top from its floorplan. Until then
the check is listed in ``signoff/pending`` under ``top_antenna_strict``.

Trial P26T took the simpler fix. In a copy of P25's build, the tile's
abstract was written again with no diffusion on its inputs, and the top ran
from its floorplan to the end of its route stage. The repair after global
route found 261 violations against P25's 155 and put in 189 jumpers and 370
diodes, and the antenna rounds after detailed routing 80 diodes more. The
stage ended with no routing violation and no antenna violation in the
router's check, 1,176 um2 more cell area than P25's route stage, and setup
-0.022 ns and hold +0.082 ns at slow on its own parasitics. A GDS streamed
from that stage's database passed the stricter deck::

   PASS antenna_strict: no marker in 31 rules on pi0_veto (Ant.b 200, Ant.d 20)

Run P26F continued that copy through the final stage, the routed ECO and
the GDS, and the stricter deck passed its GDS too (1,052 s). The release run
P27 (``make signoff`` from a clean clone of 4d3afb9, which removed the row
``top_antenna_strict``) rebuilt the same top, with P26T's route-stage wire
length and P26F's GDS SHA-256, and its check passed inside ``make signoff``
(953 s)::

   PASS antenna_strict: no marker in 31 rules on pi0_veto (Ant.b 200, Ant.d 20)
   PASS top_antenna_strict

The same runs showed that ``repair_antennas`` returns true even when it
finds no violation, so the antenna loop of ``route_in_detail`` always runs
its three rounds of detailed routing (``route: 0 routing violations after 3
antenna rounds`` at both levels, and in both ECO stages). The results are
right, at the cost of two extra incremental routes a stage.
