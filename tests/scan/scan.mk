# Scan shift simulation of the placed partition and top: include tests/scan/scan.mk
SCAN_RUN := tests/scan/run.sh
SCAN_SECTOR_ODB ?= build/flow/pfe_sector/results/asap7/pfe_sector/base/3_place.odb
SCAN_TOP_ODB ?= build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/3_place.odb
SCAN_CPUS ?= 12
export SCAN_CPUS

.PHONY: scan-sector scan-top scan-sector-detects
scan-sector:
	OUT=build/scan_sim/sector SPARE_CLUSTERS=$(SECTOR_SPARE_CLUSTERS) $(SCAN_RUN) sector $(SCAN_SECTOR_ODB)

scan-top:
	OUT=build/scan_sim/top SPARE_CLUSTERS=$(TOP_SPARE_CLUSTERS) $(SCAN_RUN) top $(SCAN_TOP_ODB)

# The simulation must reject a partition with two links swapped between chains 0 and 1, one
# with a scan input on chain 2 tied low, and, with SPARES=1, one with a spare flop stitched into
# chain 3.
SCAN_DETECT_CASES := swap tie $(if $(filter 1,$(SPARES)),spare)
scan-sector-detects:
	mkdir -p build/scan_sim/detects
	for case in $(SCAN_DETECT_CASES); do \
	  SCAN_ODB=$(SCAN_SECTOR_ODB) BAD_ODB=build/scan_sim/detects/$$case.odb BREAK=$$case \
	    taskset -c $(SCAN_CPUS) openroad -no_init -exit -threads 1 tests/cases/scan/break_chains.tcl \
	    > build/scan_sim/detects/$$case.log 2>&1 || exit 1; \
	  ! OUT=build/scan_sim/detects/$$case SPARE_CLUSTERS=$(SECTOR_SPARE_CLUSTERS) $(SCAN_RUN) sector \
	    build/scan_sim/detects/$$case.odb \
	    > build/scan_sim/detects/$$case.txt || exit 1; \
	done
	grep '^chain 0: .*FAIL' build/scan_sim/detects/swap.txt
	grep '^chain 1: .*FAIL' build/scan_sim/detects/swap.txt
	grep '^chain 2: .*FAIL' build/scan_sim/detects/tie.txt
	grep '^14 passed, 2 failed$$' build/scan_sim/detects/swap.txt
	grep -E '^FAIL: [0-9]+ scan flops, [0-9]+ of them on chains$$' build/scan_sim/detects/tie.txt
	grep '^15 passed, 2 failed$$' build/scan_sim/detects/tie.txt
	$(if $(filter 1,$(SPARES)),$(MAKE) scan-sector-detects-spares)

# the spare case's findings, with SPARES=1
.PHONY: scan-sector-detects-spares
scan-sector-detects-spares:
	grep '^chain 3: .*FAIL' build/scan_sim/detects/spare.txt
	grep '^FAIL  no spare on a scan chain or scan enable (1 on one: spare_030_dff/QN)' build/scan_sim/detects/spare.txt
	grep '^FAIL  every input of an unused spare on its tie net (1 off: spare_030_dff/D=' build/scan_sim/detects/spare.txt
