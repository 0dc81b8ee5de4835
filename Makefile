# Kilifi-PFE build: partition and top through OpenROAD-flow-scripts, then sign-off
NUM_CORES := 8
SECTOR_CONFIG := $(CURDIR)/flow/pfe_sector/config.mk
SECTOR_BUILD := $(CURDIR)/build/flow/pfe_sector
SECTOR_RESULTS := $(SECTOR_BUILD)/results/asap7/pfe_sector/base
SECTOR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SECTOR_CONFIG) NUM_CORES=$(NUM_CORES)
CHECK_FLOORPLAN = openroad -no_init -python -exit scripts/check_floorplan.py

.PHONY: all
all: place-sector floorplan-check early-sector

.PHONY: ci
ci: floorplan-check floorplan-check-detects early-sector

# partition, one stage after the other; each stage keeps its database
.PHONY: synth-sector floorplan-sector place-sector cts-sector route-sector final-sector
synth-sector:
	$(SECTOR_FLOW) synth

floorplan-sector: synth-sector
	$(SECTOR_FLOW) floorplan

place-sector: floorplan-sector
	$(SECTOR_FLOW) place

cts-sector: place-sector
	$(SECTOR_FLOW) cts

route-sector: cts-sector
	$(SECTOR_FLOW) route

final-sector: route-sector
	$(SECTOR_FLOW) finish

# timing of the placed partition at each corner
.PHONY: timing-sector
timing-sector: place-sector
	$(SECTOR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# Cell counts of the partition for each number of matrix channels per cycle. Each count is a
# synthesis of its own in a flow variant, with the parameter set on the partition.
SECTOR_CHANNELS := 2 3 4
.PHONY: cell-count-sector
cell-count-sector:
	for channels in $(SECTOR_CHANNELS); do \
	  $(SECTOR_FLOW) FLOW_VARIANT=channels_$$channels \
	    VERILOG_TOP_PARAMS="CHANNELS_PER_CYCLE $$channels" synth || exit 1; \
	done
	for channels in $(SECTOR_CHANNELS); do \
	  printf 'CHANNELS_PER_CYCLE %s: ' $$channels; \
	  awk '/=== pfe_sector ===/ {found = 1} found && / cells$$/ {print $$1, "cells,", $$2, "um2"; exit}' \
	    $(SECTOR_BUILD)/reports/asap7/pfe_sector/channels_$$channels/synth_stat.txt; \
	done

# floorplan and scan targets of the placed partition
.PHONY: floorplan-check floorplan-check-detects
floorplan-check: place-sector
	$(CHECK_FLOORPLAN) $(SECTOR_CONFIG) $(SECTOR_RESULTS)/2_floorplan.odb $(SECTOR_RESULTS)/3_place.odb

# The check must reject a configuration that routes above M5 and a database with a moved pin.
floorplan-check-detects: place-sector
	mkdir -p build/flow/floorplan_detects
	! $(CHECK_FLOORPLAN) tests/cases/floorplan/config_routing_m7.mk $(SECTOR_RESULTS)/2_floorplan.odb \
	  $(SECTOR_RESULTS)/3_place.odb > build/flow/floorplan_detects/routing_m7.log
	grep '^FAIL  routing layers end at M5' build/flow/floorplan_detects/routing_m7.log
	PLACED_ODB=$(SECTOR_RESULTS)/3_place.odb MOVED_ODB=build/flow/floorplan_detects/moved_pin.odb \
	  openroad -no_init -exit tests/cases/floorplan/move_pin.tcl > build/flow/floorplan_detects/move_pin.log
	! $(CHECK_FLOORPLAN) $(SECTOR_CONFIG) $(SECTOR_RESULTS)/2_floorplan.odb \
	  build/flow/floorplan_detects/moved_pin.odb > build/flow/floorplan_detects/moved_pin.log
	grep '^FAIL  in_\* south, out_\* north' build/flow/floorplan_detects/moved_pin.log

# sign-off on the placed partition: constraints and taps
.PHONY: early-sector
early-sector: place-sector
	signoff run signoff/pfe_sector.toml --early $(SECTOR_RESULTS)/3_place.odb --out build/flow/so_early

.PHONY: clean-sector
clean-sector:
	rm -rf $(SECTOR_BUILD)
