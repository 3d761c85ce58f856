SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= pair_tile
# runs repeat exactly only at one thread count, so it is pinned and keys every stage
override THREADS := 6
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export FLOW_LEVEL := $(LEVEL)
export FLOW_BUILD := $(BUILD)
# A level with an ECO hook goes on from the final stage to the routed ECO, whose database is then its last.
last_stage = $(if $(wildcard flow/$(1)/eco.tcl),7_eco,7_final)
LAST := $(call last_stage,$(LEVEL))
export FLOW_LAST_STAGE := $(LAST)
# Yosys's abc can hang with a long TMPDIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)
CHECK_LOG := tclsh scripts/check_log.tcl

# run SCRIPT LOG: one OpenROAD session, its log kept and shown in part when it fails; OpenROAD opens
# the log with the thread count (ORD-0030)
run = $(OPENROAD) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
# timed STAGE COMMAND: the command's wall time goes to the level's stage_times.txt
timed = start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/reports/stage_times.txt

# a stage is keyed on the content of its inputs and on the key of the stage before it
key = $(shell (echo $(2); sha256sum $(sort $(1))) | sha256sum | cut -c1-16)
stamp = $(STAMPS)/$(1).$(2)
forget = $(if $(wildcard $(BUILD)/$(1)),,$(shell rm -f $(STAMPS)/$(2).*))

RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json)
LIBRARY := $(wildcard flow/lib/*.tcl)
LEVEL_FILES = $(wildcard flow/$(LEVEL)/$(1).tcl)
SDC := $(wildcard constraints/$(LEVEL).*.sdc)

SYNTH_KEY := $(call key,$(RTL) $(wildcard designs/*.json) flow/synth.tcl $(LIBRARY),threads $(THREADS))
# a level above the tile also reads the tile's abstract
BLOCK_VIEWS := $(if $(filter pi0_veto,$(LEVEL)),$(wildcard build/pair_tile/pair_tile.lef build/pair_tile/pair_tile_*.lib))
FLOORPLAN_KEY := $(call key,flow/steps/floorplan.tcl $(call LEVEL_FILES,setup) $(call LEVEL_FILES,floorplan) $(LIBRARY) $(BLOCK_VIEWS),$(SYNTH_KEY))
PDN_KEY := $(call key,flow/steps/pdn.tcl $(call LEVEL_FILES,pdn),$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/steps/place.tcl $(SDC),$(PDN_KEY))
CTS_KEY := $(call key,flow/steps/cts.tcl $(call LEVEL_FILES,clock),$(PLACE_KEY))
ROUTE_KEY := $(call key,flow/steps/route.tcl flow/steps/diodes.tcl flow/steps/global_repair.tcl flow/steps/detail_route.tcl,$(CTS_KEY))
FINAL_KEY := $(call key,flow/steps/final.tcl flow/steps/rc_corners.tcl flow/steps/global_repair.tcl flow/steps/detail_route.tcl flow/steps/eco_sizing.tcl $(call LEVEL_FILES,eco),$(ROUTE_KEY))
ECO_KEY := $(call key,flow/steps/routed_eco.tcl flow/steps/eco_sizing.tcl flow/steps/diodes.tcl,$(FINAL_KEY))
STAGE_KEY_7_final := $(FINAL_KEY)
STAGE_KEY_7_eco := $(ECO_KEY)
GDS_KEY := $(call key,flow/steps/gds.py,$(STAGE_KEY_$(LAST)))

# views come from the final database once it is current, else from the placement
ABSTRACT_SOURCE ?= $(if $(wildcard $(call stamp,$(LAST),$(STAGE_KEY_$(LAST)))),$(LAST),4_place)

# the abstract is keyed on the stage that it is written from
STAGE_KEY_4_place := $(PLACE_KEY)
STAGE_KEY_5_cts := $(CTS_KEY)
ABSTRACT_KEY := $(call key,flow/steps/abstract.tcl flow/steps/antenna_lef.py $(SDC),$(STAGE_KEY_$(ABSTRACT_SOURCE)) $(ABSTRACT_SOURCE))

$(call forget,1_synth.v,1_synth)
$(call forget,2_floorplan.odb,2_floorplan)
$(call forget,3_pdn.odb,3_pdn)
$(call forget,4_place.odb,4_place)
$(call forget,$(LEVEL).lef,5_abstract)
$(call forget,5_cts.odb,5_cts)
$(call forget,6_route.odb,6_route)
$(call forget,7_final.odb,7_final)
$(call forget,7_eco.odb,7_eco)
$(call forget,$(LEVEL).gds,8_gds)

.PHONY: synth floorplan pdn place abstract cts route final eco gds handoff flow clean
synth: $(call stamp,1_synth,$(SYNTH_KEY))
floorplan: $(call stamp,2_floorplan,$(FLOORPLAN_KEY))
pdn: $(call stamp,3_pdn,$(PDN_KEY))
place: $(call stamp,4_place,$(PLACE_KEY))
abstract: $(call stamp,5_abstract,$(ABSTRACT_KEY))
cts: $(call stamp,5_cts,$(CTS_KEY))
route: $(call stamp,6_route,$(ROUTE_KEY))
final: $(call stamp,7_final,$(FINAL_KEY))
eco: $(call stamp,7_eco,$(ECO_KEY))
gds: $(call stamp,8_gds,$(GDS_KEY))
flow: place

$(call stamp,1_synth,$(SYNTH_KEY)):
	mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	$(call timed,1_synth,yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null || { tail -n 30 $(LOGS)/1_synth.log; exit 1; })
	$(CHECK_LOG) $(LOGS)/1_synth.log
	rm -f $(STAMPS)/1_synth.* && touch $@

$(call stamp,2_floorplan,$(FLOORPLAN_KEY)): $(call stamp,1_synth,$(SYNTH_KEY))
	$(call timed,2_floorplan,$(call run,flow/steps/floorplan.tcl,$(LOGS)/2_floorplan.log))
	$(CHECK_LOG) $(LOGS)/2_floorplan.log 2_floorplan
	rm -f $(STAMPS)/2_floorplan.* && touch $@

$(call stamp,3_pdn,$(PDN_KEY)): $(call stamp,2_floorplan,$(FLOORPLAN_KEY))
	$(call timed,3_pdn,$(call run,flow/steps/pdn.tcl,$(LOGS)/3_pdn.log))
	$(CHECK_LOG) $(LOGS)/3_pdn.log 3_pdn
	rm -f $(STAMPS)/3_pdn.* && touch $@

$(call stamp,4_place,$(PLACE_KEY)): $(call stamp,3_pdn,$(PDN_KEY))
	$(call timed,4_place,$(call run,flow/steps/place.tcl,$(LOGS)/4_place.log))
	$(CHECK_LOG) $(LOGS)/4_place.log 4_place
	rm -f $(STAMPS)/4_place.* && touch $@

$(call stamp,5_cts,$(CTS_KEY)): $(call stamp,4_place,$(PLACE_KEY))
	$(call timed,5_cts,$(call run,flow/steps/cts.tcl,$(LOGS)/5_cts.log))
	$(CHECK_LOG) $(LOGS)/5_cts.log 5_cts
	rm -f $(STAMPS)/5_cts.* && touch $@

$(call stamp,6_route,$(ROUTE_KEY)): $(call stamp,5_cts,$(CTS_KEY))
	$(call timed,6_route,$(call run,flow/steps/route.tcl,$(LOGS)/6_route.log))
	$(CHECK_LOG) $(LOGS)/6_route.log 6_route
	rm -f $(STAMPS)/6_route.* && touch $@

$(call stamp,7_final,$(FINAL_KEY)): $(call stamp,6_route,$(ROUTE_KEY))
	$(call timed,7_final,$(call run,flow/steps/final.tcl,$(LOGS)/7_final.log))
	$(CHECK_LOG) $(LOGS)/7_final.log 7_final
	rm -f $(STAMPS)/7_final.* && touch $@

# the routed ECO: sizing on the final stage's extraction, and a route of the nets on the changed cells
$(call stamp,7_eco,$(ECO_KEY)): $(call stamp,7_final,$(FINAL_KEY))
	$(call timed,7_eco,$(call run,flow/steps/routed_eco.tcl,$(LOGS)/7_eco.log))
	$(CHECK_LOG) $(LOGS)/7_eco.log 7_eco
	rm -f $(STAMPS)/7_eco.* && touch $@

$(call stamp,8_gds,$(GDS_KEY)): $(call stamp,$(LAST),$(STAGE_KEY_$(LAST)))
	$(call timed,8_gds,klayout -zz -r flow/steps/gds.py > $(LOGS)/8_gds.log 2>&1 || { tail -n 30 $(LOGS)/8_gds.log; exit 1; })
	$(CHECK_LOG) $(LOGS)/8_gds.log 8_gds
	rm -f $(STAMPS)/8_gds.* && touch $@

# the views that the level above or the chip reads, from the level's last database
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := $(patsubst constraints/$(LEVEL).%.sdc,%,$(SDC))
# the typical corner is timed on the nominal extraction
handoff_parasitics = $(BUILD)/$(LAST)$(if $(filter typ,$(1)),,.$(1)).spef
MANIFEST := python3 scripts/handoff_manifest.py

handoff:
	$(MAKE) gds
	$(MAKE) abstract ABSTRACT_SOURCE=$(LAST)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/$(LEVEL).gds $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_*.lib $(HANDOFF)/
	cp $(BUILD)/$(LAST).v $(HANDOFF)/$(LEVEL).v
	HANDOFF_SOURCE=$(LAST) HANDOFF_NETLIST=$(HANDOFF)/$(LEVEL).pg.v $(call run,scripts/handoff_netlist.tcl,$(LOGS)/handoff_netlist.log)
	$(CHECK_LOG) $(LOGS)/handoff_netlist.log handoff_netlist
	$(foreach corner,$(HANDOFF_CORNERS),python3 scripts/handoff_spef.py $(call handoff_parasitics,$(corner)) $(HANDOFF)/$(LEVEL).$(corner).spef;)
	$(MAKE) handoff-sdc
	$(if $(filter pair_tile,$(LEVEL)),$(MAKE) tile-targets-corners)
	python3 scripts/check_handoff_lef.py $(HANDOFF)/$(LEVEL).lef $(HANDOFF)/$(LEVEL).v $(LEVEL) | tee $(BUILD)/reports/check_handoff_lef.txt
	$(MANIFEST) $(HANDOFF) $(LEVEL) "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)"

# Each mode and corner in a session of its own: the committed SDC with its budgets written out, and the
# slack at every port. A second session reads the written SDC and the hand-off SPEF alone, and must
# time every port as the committed SDC did.
handoff_sdc = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE=$(LAST) HANDOFF_PARASITICS=$(call handoff_parasitics,$(2)) \
    HANDOFF_SDC=$(HANDOFF)/$(LEVEL).$(1).$(2).sdc HANDOFF_REPORT=$(BUILD)/reports/handoff_sdc.$(1).$(2).txt \
    $(call run,scripts/handoff_sdc.tcl,$(LOGS)/handoff_sdc.$(1).$(2).log) && $(CHECK_LOG) $(LOGS)/handoff_sdc.$(1).$(2).log handoff_sdc
check_handoff_sdc = CHECK_CORNER=$(2) CHECK_SOURCE=$(LAST) CHECK_PARASITICS=$(HANDOFF)/$(LEVEL).$(2).spef \
    CHECK_SDC=$(3) CHECK_REPORT=$(BUILD)/reports/handoff_sdc.$(1).$(2).txt $(OPENROAD) scripts/check_handoff_sdc.tcl

.PHONY: handoff-sdc handoff-sdc-fault handoff-manifest-fault handoff-lef-fault handoff-lef-antenna-fault tile-targets-corners integration-tables
handoff-sdc:
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner));))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call check_handoff_sdc,$(mode),$(corner),$(HANDOFF)/$(LEVEL).$(mode).$(corner).sdc) | tee $(BUILD)/reports/check_handoff_sdc.$(mode).$(corner).txt | grep -E "^(PASS|FAIL)";))

# the tile's written SDC with the maximum input delay of the load inputs 0.2 ns later must fail on those ports alone
handoff-sdc-fault:
	mkdir -p build/faults
	awk '/^set_input_delay -clock clk -max [0-9.]+ \[concat \$$load_inputs \$$test_inputs\]/ {$$5 = sprintf("%.4f", $$5 + 0.2)} {print}' \
	    build/pair_tile/handoff/pair_tile.func.slow.sdc > build/faults/pair_tile.func.slow.sdc
	! cmp -s build/pair_tile/handoff/pair_tile.func.slow.sdc build/faults/pair_tile.func.slow.sdc
	if $(MAKE) -s LEVEL=pair_tile handoff-sdc-fault-run > build/faults/check_handoff_sdc.txt 2>&1; then \
	    echo "check_handoff_sdc passed a later input delay"; exit 1; fi
	grep -q "^FAIL ld0_valid: setup" build/faults/check_handoff_sdc.txt
	! grep -q "^FAIL flag_valid:" build/faults/check_handoff_sdc.txt
	grep -q "^FAIL handoff_sdc:" build/faults/check_handoff_sdc.txt
	echo "check_handoff_sdc failed the later input delay as it should"

.PHONY: handoff-sdc-fault-run
handoff-sdc-fault-run:
	$(call check_handoff_sdc,func,slow,build/faults/pair_tile.func.slow.sdc)

# a copy of the tile's hand-off without its fast SPEF must fail on that file alone
handoff-manifest-fault:
	rm -rf build/faults/handoff && mkdir -p build/faults && cp -r build/pair_tile/handoff build/faults/handoff
	rm build/faults/handoff/pair_tile.fast.spef build/faults/handoff/manifest.tsv build/faults/handoff/SHA256SUMS
	if $(MANIFEST) build/faults/handoff pair_tile "$(patsubst constraints/pair_tile.%.sdc,%,$(wildcard constraints/pair_tile.*.sdc))" "$(HANDOFF_CORNERS)" > build/faults/handoff_manifest.txt; then \
	    echo "handoff_manifest passed a hand-off without its fast SPEF"; exit 1; fi
	grep -q "^FAIL manifest: pair_tile.fast.spef is missing" build/faults/handoff_manifest.txt
	test $$(grep -c "^FAIL" build/faults/handoff_manifest.txt) -eq 1
	test ! -e build/faults/handoff/manifest.tsv
	echo "handoff_manifest failed the missing SPEF as it should"

# a copy of the top's LEF with one VDD shape repeated on TopMetal2 must fail on the supply layer and the free layers alone
handoff-lef-fault:
	mkdir -p build/faults
	awk '/^  PIN VDD$$/ {supply = 1} supply && /^ +RECT / && !done {print; print "      LAYER TopMetal2 ;"; print; print "      LAYER TopMetal1 ;"; done = 1; next} {print}' \
	    build/pi0_veto/handoff/pi0_veto.lef > build/faults/pi0_veto.lef
	if python3 scripts/check_handoff_lef.py build/faults/pi0_veto.lef build/pi0_veto/handoff/pi0_veto.v pi0_veto > build/faults/check_handoff_lef.txt; then \
	    echo "check_handoff_lef passed a supply shape on TopMetal2"; exit 1; fi
	grep -q "^FAIL free_layers: .*pin VDD on TopMetal2" build/faults/check_handoff_lef.txt
	grep -q "^FAIL supplies:" build/faults/check_handoff_lef.txt
	grep -q "^PASS pins:" build/faults/check_handoff_lef.txt
	grep -q "^PASS obstructions:" build/faults/check_handoff_lef.txt
	echo "check_handoff_lef failed the TopMetal2 shape as it should"

# a copy of the tile's LEF without the gate area of ld0_data[3] must fail on the antenna figures alone
handoff-lef-antenna-fault:
	mkdir -p build/faults
	awk '/^  PIN / {pin = $$2} pin == "ld0_data[3]" && /^ +ANTENNAGATEAREA / {next} {print}' \
	    build/pair_tile/handoff/pair_tile.lef > build/faults/pair_tile.lef
	test $$(diff build/pair_tile/handoff/pair_tile.lef build/faults/pair_tile.lef | grep -c "^<") -eq 1
	if python3 scripts/check_handoff_lef.py build/faults/pair_tile.lef build/pair_tile/handoff/pair_tile.v pair_tile > build/faults/check_handoff_lef_antenna.txt; then \
	    echo "check_handoff_lef passed a pin without its gate area"; exit 1; fi
	grep -q "^FAIL antenna: .*missing on \['ld0_data\[3\]'\]" build/faults/check_handoff_lef_antenna.txt
	test $$(grep -c "^FAIL" build/faults/check_handoff_lef_antenna.txt) -eq 1
	echo "check_handoff_lef failed the missing gate area as it should"

# the register-file targets of the routed tile at each corner, each on its own corner's extraction
tile-targets-corners:
	rm -f $(TILE)/reports/tile_targets.corners.txt
	$(foreach corner,$(HANDOFF_CORNERS),CHECK_CORNER=$(corner) CHECK_DATABASE=$(TILE)/7_final.odb \
	    CHECK_PARASITICS=$(TILE)/7_final$(if $(filter typ,$(corner)),,.$(corner)).spef FLOW_LEVEL=pair_tile FLOW_BUILD=$(TILE) \
	    $(OPENROAD) scripts/tile_targets.tcl | grep -E "^(PASS|FAIL)" | tee -a $(TILE)/reports/tile_targets.corners.txt;)
	test $$(grep -c "^PASS reg_file_read_slack_ns:" $(TILE)/reports/tile_targets.corners.txt) -eq 3

# the generated tables of the integration reference, from both levels' hand-off and reports
integration-tables:
	test -n "$(HANDOFF_RUN)" || { echo "integration-tables: HANDOFF_RUN must name the run whose build is read"; exit 1; }
	HANDOFF_RUN="$(HANDOFF_RUN)" python3 scripts/integration_tables.py doc/integration.rst build/pi0_veto build/pair_tile

# one corner a session
$(call stamp,5_abstract,$(ABSTRACT_KEY)): $(call stamp,$(ABSTRACT_SOURCE),$(STAGE_KEY_$(ABSTRACT_SOURCE)))
	for corner in slow typ fast; do \
	    export FLOW_CORNER=$$corner FLOW_SOURCE=$(ABSTRACT_SOURCE); \
	    $(call timed,5_abstract_$$corner,$(call run,flow/steps/abstract.tcl,$(LOGS)/5_abstract_$$corner.log)); \
	    $(CHECK_LOG) $(LOGS)/5_abstract_$$corner.log abstract; \
	done
	FLOW_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) -python flow/steps/antenna_lef.py > $(LOGS)/5_abstract_antenna.log 2>&1 || \
	    { tail -n 30 $(LOGS)/5_abstract_antenna.log; exit 1; }
	grep "^antenna_lef:" $(LOGS)/5_abstract_antenna.log
	rm -f $(STAMPS)/5_abstract.* && touch $@

clean:
	rm -rf $(BUILD)

# project checks
.PHONY: check-floorplan check-floorplan-fault check-log-fault check-async-reset check-async-reset-fault
ASYNC_RESET_ALLOWED := u_reset_sync.early_stage* u_feeder.in_ready* u_collector.out_valid*

# only the early synchronizer stages, in_ready and out_valid may be cleared between clock edges, and
# none of them may reach an SRAM wrapper through logic alone
check-async-reset: synth-top
	$(MAKE) LEVEL=pair_tile synth
	CHECK_NETLIST=build/pi0_veto/1_synth.v CHECK_TOP=pi0_veto CHECK_ALLOWED='$(ASYNC_RESET_ALLOWED)' CHECK_SRAMS=12 \
	    sta -no_splash -exit scripts/check_async_reset.tcl | grep -v '^Warning' | tee build/pi0_veto/reports/check_async_reset.txt
	CHECK_NETLIST=build/pair_tile/1_synth.v CHECK_TOP=pair_tile CHECK_ALLOWED='' CHECK_SRAMS=0 \
	    sta -no_splash -exit scripts/check_async_reset.tcl | grep -v '^Warning' | tee build/pair_tile/reports/check_async_reset.txt

check-async-reset-fault:
	mkdir -p build/faults
	if CHECK_NETLIST=tests/cases/async_reset_bad.v CHECK_TOP=async_reset_bad CHECK_ALLOWED='$(ASYNC_RESET_ALLOWED)' CHECK_SRAMS=0 \
	    sta -no_splash -exit scripts/check_async_reset.tcl > build/faults/check_async_reset.txt 2>&1; then \
	    echo "check_async_reset passed a register cleared by the raw reset"; exit 1; fi
	grep -q "^FAIL u_feeder.table_addr" build/faults/check_async_reset.txt
	if CHECK_NETLIST=tests/cases/async_reset_reach_bad.v CHECK_TOP=async_reset_reach_bad CHECK_ALLOWED='$(ASYNC_RESET_ALLOWED)' CHECK_SRAMS=1 \
	    sta -no_splash -exit scripts/check_async_reset.tcl > build/faults/check_async_reset_reach.txt 2>&1; then \
	    echo "check_async_reset passed in_ready reaching an SRAM access enable"; exit 1; fi
	grep -q '^FAIL u_feeder.in_ready.*reaches SRAM wrapper u_feeder.u_gain0 .*memory_enable' build/faults/check_async_reset_reach.txt
	grep -q '^FAIL u_collector.out_valid.*reaches through logic alone u_feeder.accept_enable.* (u_feeder.u_gain0), a register that decides' \
	    build/faults/check_async_reset_reach.txt
	echo "check_async_reset failed both bad netlists as it should"
check-floorplan: place
	CHECK_DATABASE=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(BUILD)/reports/check_floorplan.txt

# the routed level against the target itself
.PHONY: check-floorplan-routed
check-floorplan-routed:
	$(MAKE) $(if $(filter 7_eco,$(LAST)),eco,final)
	CHECK_DATABASE=$(BUILD)/$(LAST).odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(BUILD)/reports/check_floorplan_routed.txt

# a damaged copy of the placed tile must fail the check, on the items the damage touches
check-floorplan-fault: place
	mkdir -p build/faults
	FAULT_SOURCE=$(BUILD)/4_place.odb FAULT_TARGET=build/faults/4_place.odb $(OPENROAD) tests/cases/flow_damage_floorplan.tcl > build/faults/damage.log
	if CHECK_DATABASE=build/faults/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl > build/faults/check_floorplan.txt; then \
	    echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	for item in pin_sides scan_flops utilization; do \
	    grep -q "^FAIL $$item:" build/faults/check_floorplan.txt || { echo "check_floorplan missed the damage to $$item"; exit 1; }; done
	echo "check_floorplan failed the damaged floorplan as it should"
	FAULT_SOURCE=$(BUILD)/4_place.odb FAULT_TARGET=build/faults/4_place_sparse.odb $(OPENROAD) tests/cases/flow_damage_utilization.tcl > build/faults/damage_sparse.log
	if CHECK_DATABASE=build/faults/4_place_sparse.odb $(OPENROAD) scripts/check_floorplan.tcl > build/faults/check_floorplan_sparse.txt; then \
	    echo "check_floorplan passed a floorplan below its utilization"; exit 1; fi
	test "$$(grep "^FAIL" build/faults/check_floorplan_sparse.txt | cut -d: -f1)" = "FAIL utilization"
	echo "check_floorplan failed the sparse floorplan on its utilization as it should"

# a copy of the placed top with its west tiles three rows apart must fail on the channels alone
.PHONY: check-floorplan-channel-fault
check-floorplan-channel-fault:
	# the undamaged top's items only serve the comparison below, check-floorplan-routed judges them
	$(MAKE) LEVEL=pi0_veto check-floorplan-routed || true
	test -s build/pi0_veto/reports/check_floorplan_routed.txt
	mkdir -p build/faults
	FAULT_SOURCE=build/pi0_veto/$(TOP_LAST).odb FAULT_TARGET=build/faults/top_channel.odb $(OPENROAD) tests/cases/flow_damage_channel.tcl > build/faults/damage_channel.log
	if CHECK_DATABASE=build/faults/top_channel.odb FLOW_LEVEL=pi0_veto FLOW_BUILD=build/pi0_veto $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/faults/check_floorplan_channel.txt; then echo "check_floorplan passed a tile channel wider than 30 um"; exit 1; fi
	grep -q "^FAIL channels: .* between u_tile0 and u_tile1," build/faults/check_floorplan_channel.txt
	diff <(grep -o "^[A-Z/]* [a-z_]*" build/faults/check_floorplan_channel.txt | grep -v "^FAIL channels") \
	    <(grep -o "^[A-Z/]* [a-z_]*" build/pi0_veto/reports/check_floorplan_routed.txt | grep -v " channels$$")
	echo "check_floorplan failed the widened channel, and the move left every other item as it was"

check-log-fault:
	if $(CHECK_LOG) tests/cases/flow_bad_place.txt 4_place > build/check_log_fault.txt; then \
	    echo "check_log passed a bad log"; exit 1; fi
	grep -q "STA-0366" build/check_log_fault.txt
	grep -q "no line 'saved 4_place'" build/check_log_fault.txt
	echo "check_log failed the bad log as it should"

# checks of the routed tile
.PHONY: check-tile-scan check-tile-scan-fault check-tile-targets check-tile-targets-fault
TILE := build/pair_tile
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_LENGTHS = $(shell awk '{printf "+length%d=%d ", NR - 1, $$3}' $(TILE)/reports/scan_chains.txt)

# Icarus has no delays in the kit's flops, so a flop behind a deeper clock tree can take its
# neighbour's new Q at the same edge. The run-time copy of the models gives Q 0.1 ns.
scan_shift = mkdir -p $(TILE)/sim && \
    sed 's/buf (Q, int_fwire_IQ);/buf \#0.1 (Q, int_fwire_IQ);/' $(CELL_MODELS)/sg13g2_stdcell.v > $(TILE)/sim/cells.v && \
    { iverilog -g2012 -o $(TILE)/sim/$(2).vvp scripts/scan_shift.sv $(1) $(TILE)/sim/cells.v $(CELL_MODELS)/sg13g2_udp.v 2>&1 | { grep -v 'sorry: ifnone' || true; }; } && \
    vvp -n $(TILE)/sim/$(2).vvp $(SCAN_LENGTHS) | tee $(3)

check-tile-scan:
	$(MAKE) LEVEL=pair_tile final
	$(call scan_shift,$(TILE)/7_final.v,scan_shift,$(TILE)/reports/scan_shift.txt)
	! grep -q "^FAIL" $(TILE)/reports/scan_shift.txt
	test $$(grep -c "^PASS chain" $(TILE)/reports/scan_shift.txt) -eq $$(wc -l < $(TILE)/reports/scan_chains.txt)

# a copy of the final netlist with chain 0 cut must fail on that chain alone
check-tile-scan-fault:
	$(MAKE) LEVEL=pair_tile final
	mkdir -p build/faults
	FAULT_CHAIN=0 FAULT_SOURCE=$(TILE)/7_final.odb FAULT_TARGET=build/faults/7_final_cut.v $(OPENROAD) tests/cases/flow_cut_chain.tcl > build/faults/cut_chain.log
	$(call scan_shift,build/faults/7_final_cut.v,scan_shift_cut,build/faults/scan_shift.txt)
	grep -q "^FAIL chain 0" build/faults/scan_shift.txt
	grep -q "^PASS chain 1" build/faults/scan_shift.txt
	echo "the scan shift simulation failed the cut chain as it should"

check-tile-targets:
	$(MAKE) LEVEL=pair_tile final
	CHECK_DATABASE=$(TILE)/7_final.odb CHECK_PARASITICS=$(TILE)/7_final.slow.spef FLOW_LEVEL=pair_tile FLOW_BUILD=$(TILE) \
	    $(OPENROAD) scripts/tile_targets.tcl | tee $(TILE)/reports/tile_targets.txt

# a copy with four register-file entries on the root clock must fail the gating share
check-tile-targets-fault:
	$(MAKE) LEVEL=pair_tile final
	mkdir -p build/faults
	FAULT_SOURCE=$(TILE)/7_final.odb FAULT_TARGET=build/faults/7_final.odb $(OPENROAD) tests/cases/flow_ungate_reg_file.tcl > build/faults/ungate.log
	if CHECK_DATABASE=build/faults/7_final.odb CHECK_PARASITICS=$(TILE)/7_final.slow.spef FLOW_LEVEL=pair_tile FLOW_BUILD=$(TILE) \
	    $(OPENROAD) scripts/tile_targets.tcl > build/faults/tile_targets.txt; then \
	    echo "tile_targets passed an ungated register file"; exit 1; fi
	grep -q "^FAIL gated_flops:" build/faults/tile_targets.txt
	echo "tile_targets failed the ungated register file as it should"

# checks of a routed level: supply current density, TopMetal2, reset from an unknown state
.PHONY: check-current-density check-current-density-fault check-topmetal2 check-topmetal2-fault
.PHONY: check-reset-four-state check-reset-four-state-fault
OPENROAD_PYTHON := openroad -python -no_init -exit
# a Python with KLayout's module
PYTHON_EXE ?= python3
CURRENTS ?= build/signoff/$(LEVEL)/ir
LAYOUT ?= $(BUILD)/$(LEVEL).gds

check-current-density:
	CHECK_DATABASE=$(BUILD)/$(LAST).odb CHECK_CURRENTS=$(CURRENTS) $(OPENROAD_PYTHON) scripts/check_current_density.py \
	    | tee $(BUILD)/reports/check_current_density.txt

# a copy of the currents with one VDD wire far past its limit must fail on that net and layer alone
check-current-density-fault:
	mkdir -p build/faults
	FAULT_SOURCE=$(CURRENTS) FAULT_TARGET=build/faults/currents python3 tests/cases/flow_scale_current.py
	if CHECK_DATABASE=$(BUILD)/$(LAST).odb CHECK_CURRENTS=build/faults/currents $(OPENROAD_PYTHON) scripts/check_current_density.py \
	    > build/faults/check_current_density.txt; then \
	    echo "check_current_density passed a current past the limit"; exit 1; fi
	grep -q "^FAIL $$(cat build/faults/currents/scaled.txt):" build/faults/check_current_density.txt
	test $$(grep -c "^FAIL" build/faults/check_current_density.txt) -eq 1
	echo "check_current_density failed the raised current as it should"

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(LAYOUT) | tee $(BUILD)/reports/check_topmetal2.txt

# a tiny layout with one TopMetal2 box inside a child cell
check-topmetal2-fault:
	mkdir -p build/faults
	$(PYTHON_EXE) tests/cases/flow_topmetal2_box.py build/faults/topmetal2_box.gds
	if $(PYTHON_EXE) scripts/check_topmetal2.py build/faults/topmetal2_box.gds > build/faults/check_topmetal2.txt; then \
	    echo "check_topmetal2 passed a layout with TopMetal2"; exit 1; fi
	grep -q "^FAIL topmetal2: 1 shapes" build/faults/check_topmetal2.txt
	echo "check_topmetal2 failed the TopMetal2 box as it should"

# the stricter antenna deck on a level's GDS, held to the kit's ratios
.PHONY: check-antenna-strict check-antenna-strict-fault
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

check-antenna-strict:
	mkdir -p $(BUILD)/reports
	scripts/antenna_strict.sh $(BUILD)/$(LEVEL).gds $(LEVEL) $(BUILD)/reports/antenna_strict.lyrdb | tee $(BUILD)/reports/check_antenna_strict.txt

# a gate on a long Metal2 wire with no diode, and one whose only diode joins through Metal3, which
# the kit's own deck passes
check-antenna-strict-fault:
	mkdir -p build/faults
	$(PYTHON_EXE) tests/cases/flow_antenna_wire.py build/faults/antenna_wire.gds
	if scripts/antenna_strict.sh build/faults/antenna_wire.gds antenna_wire build/faults/antenna_strict.lyrdb > build/faults/check_antenna_strict.txt; then \
	    echo "antenna_strict passed a gate on a long wire"; exit 1; fi
	grep -q "^FAIL antenna_strict: 12 markers at 2 places" build/faults/check_antenna_strict.txt
	rm -f build/faults/antenna_stock.lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(CURDIR)/build/faults/antenna_wire.gds -rd topcell=antenna_wire \
	    -rd report=$(CURDIR)/build/faults/antenna_stock.lyrdb -rd threads=4 > build/faults/antenna_stock.log
	if $(PYTHON_EXE) scripts/antenna_markers.py build/faults/antenna_stock.lyrdb antenna_wire antenna_stock > build/faults/antenna_stock.txt; then \
	    echo "the kit's deck passed a gate on a long wire"; exit 1; fi
	grep -q "^FAIL antenna_stock: 6 markers at 1 place" build/faults/antenna_stock.txt
	! grep -q "wire_late_diode" build/faults/antenna_stock.txt
	echo "antenna_strict failed both gates as it should, and the kit's deck only the one without a diode"

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_MODELS = $(CELL_MODELS)/sg13g2_udp.v $(foreach width,16 32 48,$(SRAM_MODELS)/RM_IHPSG13_1P_256x$(width)_c2_bm_bist.v) \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESET_NETLIST_pi0_veto ?= build/pi0_veto/$(call last_stage,pi0_veto).v
RESET_NETLIST_pair_tile ?= build/pair_tile/7_final.v
RESET_ITEMS_pi0_veto := 9
RESET_ITEMS_pair_tile := 2

# reset_four_state LEVEL NETLISTS FOLDER REPORT: cells with the scan shift's 0.1 ns Q, the SRAMs'
# functional models, and any compiler message but the models' ifnone notice fails the run
reset_four_state = mkdir -p $(3) && \
    sed 's/buf (Q, int_fwire_IQ);/buf \#0.1 (Q, int_fwire_IQ);/' $(CELL_MODELS)/sg13g2_stdcell.v > $(3)/cells.v && \
    { iverilog -g2012 -DFUNCTIONAL -s reset_four_state_$(1) -o $(3)/reset_four_state.vvp scripts/reset_four_state.sv $(2) \
        $(3)/cells.v $(RESET_MODELS) > $(3)/reset_four_state.log 2>&1 || { cat $(3)/reset_four_state.log; exit 1; }; } && \
    { ! grep -v 'sorry: ifnone' $(3)/reset_four_state.log; } && \
    vvp -n $(3)/reset_four_state.vvp | tee $(4)

# the top runs with its tiles' own netlist
check-reset-four-state:
	$(call reset_four_state,$(LEVEL),$(RESET_NETLIST_$(LEVEL)) $(if $(filter pi0_veto,$(LEVEL)),$(RESET_NETLIST_pair_tile)),$(BUILD)/sim,$(BUILD)/reports/reset_four_state.txt)
	grep -q "^$(RESET_ITEMS_$(LEVEL)) passed, 0 failed$$" $(BUILD)/reports/reset_four_state.txt

# a copy of the top with the reset of out_valid's flip-flop tied off must fail on entering reset
check-reset-four-state-fault:
	mkdir -p build/faults
	python3 tests/cases/flow_unreset_flop.py $(RESET_NETLIST_pi0_veto) out_valid build/faults/reset_unreset.v
	if $(call reset_four_state,pi0_veto,build/faults/reset_unreset.v $(RESET_NETLIST_pair_tile),build/faults/sim,build/faults/reset_four_state.txt); then \
	    echo "the reset simulation passed an out_valid without reset"; exit 1; fi
	grep -q "^FAIL reset_entry:" build/faults/reset_four_state.txt
	grep -q "^PASS known in_ready:" build/faults/reset_four_state.txt
	echo "the reset simulation failed the out_valid without reset as it should"

# checks of the routed top
.PHONY: check-top-scan check-top-scan-fault
TOP := build/pi0_veto
TOP_LAST := $(call last_stage,pi0_veto)
TOP_SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# The top's report lists its own chains 8 to 11. Chains 0 to 7 enter the tiles with no top flop in
# between, two a tile in order, so their lengths are the tile's. Read when the recipe runs.
top_scan_lengths = { awk '{match($$1, /[0-9]+/); printf "+length%d=%d ", substr($$1, RSTART, RLENGTH), $$3}' $(TOP)/reports/scan_chains.txt && \
    for tile in 0 1 2 3; do awk -v tile=$$tile '{printf "+length%d=%d ", 2 * tile + NR - 1, $$3}' $(TILE)/reports/scan_chains.txt || exit 1; done; }

top_scan_shift = mkdir -p $(TOP)/sim && \
    lengths=$$($(top_scan_lengths)) && \
    sed 's/buf (Q, int_fwire_IQ);/buf \#0.1 (Q, int_fwire_IQ);/' $(CELL_MODELS)/sg13g2_stdcell.v > $(TOP)/sim/cells.v && \
    { iverilog -g2012 -o $(TOP)/sim/$(2).vvp scripts/scan_shift_top.sv $(1) $(TILE)/7_final.v $(TOP)/sim/cells.v $(CELL_MODELS)/sg13g2_udp.v \
        $(foreach macro,$(TOP_SRAMS),$(SRAM_MODELS)/$(macro).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2>&1 | { grep -v 'sorry: ifnone' || true; }; } && \
    vvp -n $(TOP)/sim/$(2).vvp $$lengths | tee $(3)

check-top-scan:
	$(MAKE) LEVEL=pair_tile final
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	$(call top_scan_shift,$(TOP)/$(TOP_LAST).v,scan_shift,$(TOP)/reports/scan_shift.txt)
	! grep -q "^FAIL" $(TOP)/reports/scan_shift.txt
	test $$(grep -c "^PASS chain" $(TOP)/reports/scan_shift.txt) -eq 12

# a copy of the final top netlist with its own chain 9 cut must fail on that chain alone
check-top-scan-fault:
	$(MAKE) LEVEL=pair_tile final
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	mkdir -p build/faults
	FAULT_CHAIN=9 FAULT_MACRO_LEFS="$(foreach macro,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) $(TILE)/pair_tile.lef" \
	    FAULT_SOURCE=$(TOP)/$(TOP_LAST).odb FAULT_TARGET=build/faults/7_final_top_cut.v $(OPENROAD) tests/cases/flow_cut_chain.tcl > build/faults/cut_top_chain.log
	$(call top_scan_shift,build/faults/7_final_top_cut.v,scan_shift_cut,build/faults/scan_shift_top.txt)
	grep -q "^FAIL chain 9:" build/faults/scan_shift_top.txt
	test $$(grep -c "^PASS chain" build/faults/scan_shift_top.txt) -eq 11
	echo "the top's scan shift simulation failed the cut chain as it should"

# flat timing of the top over the tiles' own netlists and parasitics, one mode and corner a session,
# each level's parasitics at that corner's RC (nominal at typ)
.PHONY: check-flat-timing check-flat-timing-slow check-flat-timing-typ check-flat-timing-fast check-flat-timing-fault
FLAT_MODES := func shift
corner_spef = $(1)$(if $(filter typ,$(2)),,.$(2)).spef
flat_inputs = FLAT_TOP_NETLIST=$(TOP)/$(TOP_LAST).v FLAT_TOP_PARASITICS=$(call corner_spef,$(TOP)/$(TOP_LAST),$(1)) \
    FLAT_TILE_NETLIST=$(TILE)/7_final.v FLAT_TILE_PARASITICS=$(call corner_spef,$(TILE)/7_final,$(1))
FLAT_STA := sta -no_splash -exit -threads $(THREADS)

check-flat-timing:
	$(MAKE) check-flat-timing-slow
	$(MAKE) check-flat-timing-typ
	$(MAKE) check-flat-timing-fast

check-flat-timing-slow check-flat-timing-typ check-flat-timing-fast: check-flat-timing-%:
	$(MAKE) LEVEL=pair_tile final
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	for mode in $(FLAT_MODES); do \
	    report=$(TOP)/reports/flat_timing.$$mode.$*.txt; \
	    FLAT_MODE=$$mode FLAT_CORNER=$* $(call flat_inputs,$*) $(FLAT_STA) scripts/flat_timing.tcl > $$report 2>&1 || \
	        { tail -n 30 $$report; exit 1; }; \
	    grep -q "^PASS flat timing in $$mode at $*$$" $$report; \
	    test $$(grep -cE "^(PASS|FAIL) (setup|hold): " $$report) -eq 2; \
	    test $$(grep -cE "^(setup|hold)_wns_ns_$${mode}_$*(_into_tiles|_from_tiles)? -?[0-9]+\.[0-9]+$$" $$report) -eq 6; \
	    grep -E "^([a-z_]+_$${mode}_$*(_[a-z_]+)? -?[0-9.]+|PASS .*)$$" $$report; \
	done

# Missing parasitics of the top must stop the run, and so must the tile's parasitics read in their
# place. A copy of the functional SDC with the period cut by 3 ns and the hold uncertainty raised by
# 0.15 ns must fail both setup and hold at the fast corner.
check-flat-timing-fault:
	$(MAKE) LEVEL=pair_tile final
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	mkdir -p build/faults
	if FLAT_MODE=func FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_TOP_PARASITICS=build/faults/missing.spef $(FLAT_STA) scripts/flat_timing.tcl \
	    > build/faults/flat_timing_missing.txt 2>&1; then echo "flat_timing passed without the top's parasitics"; exit 1; fi
	grep -q "^FAIL input: build/faults/missing.spef is missing" build/faults/flat_timing_missing.txt
	if FLAT_MODE=func FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_TOP_PARASITICS=$(TILE)/7_final.slow.spef $(FLAT_STA) scripts/flat_timing.tcl \
	    > build/faults/flat_timing_unannotated.txt 2>&1; then echo "flat_timing passed with the top's nets unannotated"; exit 1; fi
	grep -q "^FAIL annotation:" build/faults/flat_timing_unannotated.txt
	sed -e 's/^create_clock -name clk -period 7.5 /create_clock -name clk -period 4.5 /' \
	    -e 's/^set_clock_uncertainty -hold 0.05 /set_clock_uncertainty -hold 0.2 /' constraints/pi0_veto.func.sdc > build/faults/pi0_veto.tight.sdc
	grep -q "^create_clock -name clk -period 4.5 " build/faults/pi0_veto.tight.sdc
	grep -q "^set_clock_uncertainty -hold 0.2 " build/faults/pi0_veto.tight.sdc
	if FLAT_MODE=func FLAT_CORNER=fast $(call flat_inputs,fast) FLAT_SDC=build/faults/pi0_veto.tight.sdc $(FLAT_STA) scripts/flat_timing.tcl \
	    > build/faults/flat_timing_tight.txt 2>&1; then echo "flat_timing passed a negative slack"; exit 1; fi
	grep -q "^FAIL setup: worst slack -" build/faults/flat_timing_tight.txt
	grep -q "^FAIL hold: worst slack -" build/faults/flat_timing_tight.txt
	! grep -q "^PASS flat timing" build/faults/flat_timing_tight.txt
	echo "flat_timing failed the missing and the wrong parasitics and the tightened clock as it should"

# the top's clock tree, flat over the tiles' own trees, one mode and corner a session
.PHONY: check-clock-tree check-clock-tree-slow check-clock-tree-typ check-clock-tree-fast check-clock-tree-fault

check-clock-tree:
	$(MAKE) LEVEL=pair_tile final
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	status=0; $(MAKE) -k check-clock-tree-slow check-clock-tree-typ check-clock-tree-fast || status=1; \
	    cat $(TOP)/reports/clock_tree.slow.txt $(TOP)/reports/clock_tree.typ.txt $(TOP)/reports/clock_tree.fast.txt \
	    > $(TOP)/reports/clock_tree.txt; exit $$status

check-clock-tree-slow check-clock-tree-typ check-clock-tree-fast: check-clock-tree-%:
	rm -f $(TOP)/reports/clock_tree.$*.txt
	for mode in $(FLAT_MODES); do \
	    log=$(TOP)/reports/clock_tree.$$mode.$*.log; \
	    status=0; FLAT_MODE=$$mode FLAT_CORNER=$* $(call flat_inputs,$*) $(FLAT_STA) scripts/clock_tree.tcl > $$log 2>&1 || status=$$?; \
	    { grep -E "^([a-z_]+_$${mode}_$*(_[a-z_0-9]+)? [0-9. -]+|(PASS|FAIL) .*)$$" $$log || true; } | tee -a $(TOP)/reports/clock_tree.$*.txt; \
	    if [ $$status -ne 0 ]; then tail -n 5 $$log; exit 1; fi; \
	    grep -q "^PASS clock tree in $$mode at $*$$" $$log; \
	    test $$(grep -cE "^insertion_ns_$${mode}_$*_[a-z_0-9]+ [0-9.]+ [0-9.]+ [0-9.]+$$" $$log) -ge 3; \
	done

# a copy of the top's parasitics with 4 pF more on u_tile0's clock pin must fail that tile's balance and no other
# tile's; 0.6 pF on u_tile3 failed it in P14's build, but P18's u_tile3 lay 0.675 ns ahead and stayed within the
# limit. Since release 1.2's tree the tile's clock pin shares its leaf with clock gates and registers, which the
# load slows too (trial P33: the top's skew and an SRAM lead failed with it), so other items may fail beside it.
check-clock-tree-fault:
	$(MAKE) LEVEL=pair_tile final
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	mkdir -p build/faults
	FAULT_NETLIST=$(TOP)/$(TOP_LAST).v FAULT_SOURCE=$(TOP)/$(TOP_LAST).slow.spef FAULT_TARGET=build/faults/clock_tree_tile.slow.spef \
	    FAULT_TILE=u_tile0 FAULT_CAP=4.0 python3 tests/cases/flow_load_tile_clock.py
	if FLAT_MODE=func FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_TOP_PARASITICS=build/faults/clock_tree_tile.slow.spef $(FLAT_STA) \
	    scripts/clock_tree.tcl > build/faults/clock_tree.txt 2>&1; then echo "clock_tree passed a late tile clock"; exit 1; fi
	grep -q "^FAIL balance u_tile0:" build/faults/clock_tree.txt
	! grep -q "^FAIL balance u_tile[123]:" build/faults/clock_tree.txt
	test $$(grep -c "^PASS" build/faults/clock_tree.txt) -ge 6
	echo "clock_tree failed the late tile clock as it should"

# At most 100 hold cells on the SRAM inputs of the routed top, which the SRAM clock tap is to cover.
.PHONY: check-sram-hold-cells check-sram-hold-cells-fault
SRAM_HOLD_LIMIT := 100

check-sram-hold-cells:
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	CHECK_DATABASE=$(TOP)/$(TOP_LAST).odb CHECK_LIMIT=$(SRAM_HOLD_LIMIT) $(OPENROAD) scripts/sram_hold_cells.tcl \
	    | tee $(TOP)/reports/sram_hold_cells.txt
	grep -q "^PASS sram_hold_cells:" $(TOP)/reports/sram_hold_cells.txt

# a copy of the routed top with 101 more hold cells in front of SRAM inputs must fail the count
check-sram-hold-cells-fault:
	$(MAKE) LEVEL=pi0_veto $(if $(filter 7_eco,$(TOP_LAST)),eco,final)
	mkdir -p build/faults
	FAULT_SOURCE=$(TOP)/$(TOP_LAST).odb FAULT_TARGET=build/faults/sram_hold_cells.odb FAULT_COUNT=$$(( $(SRAM_HOLD_LIMIT) + 1 )) \
	    $(OPENROAD) tests/cases/flow_add_sram_hold_cells.tcl > build/faults/sram_hold_cells_damage.log
	if CHECK_DATABASE=build/faults/sram_hold_cells.odb CHECK_LIMIT=$(SRAM_HOLD_LIMIT) $(OPENROAD) scripts/sram_hold_cells.tcl \
	    > build/faults/sram_hold_cells.txt; then echo "sram_hold_cells passed 101 more hold cells on the SRAM inputs"; exit 1; fi
	grep -q "^FAIL sram_hold_cells:" build/faults/sram_hold_cells.txt
	echo "sram_hold_cells failed the added hold cells as it should"

# sign-off
.PHONY: validate early early-top synth-top signoff ci
validate:
	signoff validate signoff/pair_tile.toml
	signoff validate signoff/pi0_veto.toml

early: place
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/4_place.odb --out build/signoff/$(LEVEL)_early

synth-top:
	$(MAKE) LEVEL=pi0_veto synth

# Every level from the committed files to GDS and its views, judged by signoff and by the project's
# own checks. An own check that fails stops the run unless signoff/pending lists it.
OWN_CHECK := scripts/pending_check.sh
SIGNOFF_CORES ?= 12
signoff:
	$(MAKE) LEVEL=pair_tile handoff
	signoff run signoff/pair_tile.toml -j $(SIGNOFF_CORES) | tee build/pair_tile/reports/signoff.txt
	$(MAKE) LEVEL=pair_tile check-tile-scan check-tile-targets check-topmetal2 check-current-density check-reset-four-state
	$(MAKE) LEVEL=pair_tile check-tile-scan-fault check-tile-targets-fault check-current-density-fault
	$(MAKE) LEVEL=pair_tile check-antenna-strict
	$(MAKE) check-antenna-strict-fault
	$(MAKE) LEVEL=pi0_veto handoff
	$(MAKE) handoff-sdc-fault handoff-manifest-fault handoff-lef-fault handoff-lef-antenna-fault
	$(OWN_CHECK) tile_utilization $(MAKE) LEVEL=pair_tile check-floorplan-routed
	$(OWN_CHECK) top_utilization $(MAKE) LEVEL=pi0_veto check-floorplan-routed
	$(MAKE) check-floorplan-channel-fault
	signoff run signoff/pi0_veto.toml -j $(SIGNOFF_CORES) | tee build/pi0_veto/reports/signoff.txt
	$(MAKE) LEVEL=pi0_veto check-topmetal2 check-topmetal2-fault
	$(OWN_CHECK) current_density $(MAKE) LEVEL=pi0_veto check-current-density
	$(OWN_CHECK) four_state_reset $(MAKE) LEVEL=pi0_veto check-reset-four-state
	$(MAKE) LEVEL=pi0_veto check-reset-four-state-fault
	$(OWN_CHECK) top_scan_shift $(MAKE) check-top-scan
	$(MAKE) check-top-scan-fault
	$(OWN_CHECK) flat_timing $(MAKE) check-flat-timing
	$(MAKE) check-flat-timing-fault
	$(OWN_CHECK) clock_tree $(MAKE) check-clock-tree
	$(MAKE) check-clock-tree-fault
	$(OWN_CHECK) sram_clock_tap $(MAKE) check-sram-hold-cells
	$(MAKE) check-sram-hold-cells-fault
	$(OWN_CHECK) top_antenna_strict $(MAKE) LEVEL=pi0_veto check-antenna-strict

early-top: synth-top
	$(MAKE) LEVEL=pair_tile abstract
	signoff run signoff/pi0_veto.toml --early build/pi0_veto/1_synth.v --out build/signoff/ci_pi0_veto_early

# the landing checks: bench, the tile through placement, early sign-off of both levels, the project's checks
ci:
	signoff run signoff/pi0_veto.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pi0_veto
	signoff run signoff/pair_tile.toml --only lock,design --out build/signoff/ci_pair_tile
	$(MAKE) LEVEL=pair_tile place
	$(MAKE) LEVEL=pair_tile check-floorplan
	$(MAKE) LEVEL=pair_tile check-floorplan-fault
	$(MAKE) check-log-fault
	$(MAKE) check-async-reset
	$(MAKE) check-async-reset-fault
	$(MAKE) check-topmetal2-fault
	$(MAKE) check-antenna-strict-fault
	signoff run signoff/pair_tile.toml --early build/pair_tile/4_place.odb --out build/signoff/ci_pair_tile_early
	$(MAKE) early-top

# proofs on the mutants that the benches leave, outside CI
include formal/tile.mk formal/top.mk

# power breakdown of both routed levels on the workload, outside CI
include scripts/power.mk
.PHONY: proofs
proofs:
	status=0; $(MAKE) proofs-tile || status=1; $(MAKE) proofs-top || status=1; exit $$status
