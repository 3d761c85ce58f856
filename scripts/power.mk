SHELL := bash
.SHELLFLAGS := -eo pipefail -c

# power breakdown of the routed design at the typical corner on the workload
.PHONY: power-breakdown power-breakdown-fault
POWER_BUILD ?= build
POWER_FAULTS ?= $(POWER_BUILD)/faults/power
POWER_TOP_FILES := 7_eco.odb 7_eco.v 7_eco.spef
POWER_TILE_FILES := 7_final.odb 7_final.v 7_final.spef pair_tile_typ_1p20V_25C.lib

power-breakdown:
	scripts/power_breakdown.sh $(POWER_BUILD) $(POWER_BUILD)/pi0_veto/reports/power_breakdown.txt

# Two copies of the inputs, one without the top's typical parasitics and one without the tile's
# database, must each stop the script on that input alone and write no report.
power-breakdown-fault:
	rm -rf $(POWER_FAULTS)
	for case in parasitics database; do \
	    mkdir -p $(POWER_FAULTS)/$$case/pi0_veto $(POWER_FAULTS)/$$case/pair_tile; \
	    for file in $(POWER_TOP_FILES); do ln -s $(abspath $(POWER_BUILD))/pi0_veto/$$file $(POWER_FAULTS)/$$case/pi0_veto/; done; \
	    for file in $(POWER_TILE_FILES); do ln -s $(abspath $(POWER_BUILD))/pair_tile/$$file $(POWER_FAULTS)/$$case/pair_tile/; done; \
	done
	rm $(POWER_FAULTS)/parasitics/pi0_veto/7_eco.spef $(POWER_FAULTS)/database/pair_tile/7_final.odb
	for case in parasitics database; do \
	    if scripts/power_breakdown.sh $(POWER_FAULTS)/$$case $(POWER_FAULTS)/$$case/report.txt > $(POWER_FAULTS)/$$case.txt 2>&1; then \
	        echo "power_breakdown passed without its $$case"; exit 1; fi; \
	    cat $(POWER_FAULTS)/$$case.txt; \
	    test $$(grep -c "^FAIL" $(POWER_FAULTS)/$$case.txt) -eq 1; \
	    ! grep -q "^PASS" $(POWER_FAULTS)/$$case.txt; \
	    test ! -e $(POWER_FAULTS)/$$case/report.txt; \
	done
	grep -qx "FAIL input: $(abspath $(POWER_FAULTS))/parasitics/pi0_veto/7_eco.spef is missing" $(POWER_FAULTS)/parasitics.txt
	grep -qx "FAIL input: $(abspath $(POWER_FAULTS))/database/pair_tile/7_final.odb is missing" $(POWER_FAULTS)/database.txt
	echo "power_breakdown failed the missing parasitics and the missing tile database as it should"
