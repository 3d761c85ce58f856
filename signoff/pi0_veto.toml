include = "signoff/pi0_veto.limits.toml"
design = "designs/pi0_veto.json"
# the flat layout holds four tiles and twelve SRAMs, so every tool gets four times its time
patience = 4

[files]
synth = "build/pi0_veto/1_synth.v"
odb = "build/pi0_veto/7_eco.odb"
gds = "build/pi0_veto/pi0_veto.gds"

# the kit's extra DRC rules on every run, since a release of over 10,000 cells leaves them out
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/pi0_veto.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pi0_veto.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "pair_tile"
lef = "build/pair_tile/pair_tile.lef"
gds = "build/pair_tile/pair_tile.gds"
lib = { slow = "build/pair_tile/pair_tile_slow_1p08V_125C.lib", typical = "build/pair_tile/pair_tile_typ_1p20V_25C.lib", fast = "build/pair_tile/pair_tile_fast_1p32V_m40C.lib" }

# the test-mode bypass hands rst_n to every register, so the synchronizer rule holds in functional mode only
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the synchronizer and the tester drives it as a timed input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, asserted at once and released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["out_data[38]", "out_data[39]", "out_data[40]", "out_data[41]"]
reason = "reserved bits of the veto record, 0 in every word as the interface states"

# release 1.2: 10% under release 1.1's 115.44 mW (run P27), at the typical corner on the workload
[[goal]]
figure = "power_mw"
max = 104
