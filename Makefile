# Kilifi-PFE build: partition and top through OpenROAD-flow-scripts, then sign-off
NUM_CORES := 8
SECTOR_CONFIG := $(CURDIR)/flow/pfe_sector/config.mk
SECTOR_BUILD := $(CURDIR)/build/flow/pfe_sector
SECTOR_RESULTS := $(SECTOR_BUILD)/results/asap7/pfe_sector/base
SECTOR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SECTOR_CONFIG) NUM_CORES=$(NUM_CORES)
# Spare clusters are the base of the metal-only ECO and are built only with SPARES=1. The checks
# then require the counts that the configurations plan (SPARE_PLAN), and none otherwise.
export SPARES ?= 0
spare-plan = $(if $(filter 1,$(SPARES)),$(shell sed -n 's/^SPARE_PLAN *= *//p' $(1)),0)
export SECTOR_SPARE_CLUSTERS := $(call spare-plan,$(SECTOR_CONFIG))
export TOP_SPARE_CLUSTERS := $(call spare-plan,$(CURDIR)/flow/kilifi_pfe/config.mk)
CHECK_FLOORPLAN = openroad -no_init -python -exit scripts/check_floorplan.py --spare-clusters $(SECTOR_SPARE_CLUSTERS)

.PHONY: all
all: place-sector floorplan-check early-sector

.PHONY: ci
ci:
	scripts/ci.sh

# both levels to GDS, their sign-off and the own checks on the routed databases
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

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

# Repair round on a routed database: flow command, the start's results, the round's results, the
# round's settings, and the round's flow variant (repair if left out)
define repair-round
mkdir -p $(3)
cp $(2)/6_final.odb $(3)/6_repair_start.odb
cp $(2)/6_final.spef $(3)/6_repair_start.spef
for name in 6_repair_start 6_1_fill 6_final; do cp $(2)/6_final.sdc $(3)/$$name.sdc || exit 1; done
$(1) FLOW_VARIANT=$(or $(5),repair) $(4) run RUN_SCRIPT=$(CURDIR)/flow/lib/repair.tcl RUN_LOG_NAME_STEM=6_0_repair
$(1) FLOW_VARIANT=$(or $(5),repair) $(4) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_clean_stage.tcl RUN_LOG_NAME_STEM=6_0_clean
$(1) FLOW_VARIANT=$(or $(5),repair) $(4) do-6_report do-gds
endef

# Repair round on the routed partition: timing repair on its extracted parasitics, with the hold
# buffers and reroutes listed in repair.mk, then the flow's final report and GDS in the repair variant
include flow/pfe_sector/repair.mk
SECTOR_REPAIR_RESULTS := $(SECTOR_BUILD)/results/asap7/pfe_sector/repair
.PHONY: repair-sector
repair-sector: final-sector
	$(MAKE) $(SECTOR_REPAIR_RESULTS)/6_final.odb

$(SECTOR_REPAIR_RESULTS)/6_final.odb: $(SECTOR_RESULTS)/6_final.odb flow/lib/repair.tcl flow/lib/route_clean.tcl \
  flow/lib/route_clean_stage.tcl flow/pfe_sector/repair.mk
	$(call repair-round,$(SECTOR_FLOW),$(SECTOR_RESULTS),$(SECTOR_REPAIR_RESULTS),$(SECTOR_REPAIR_SETTINGS))

# Hand-off views of the routed partition: abstract, netlist, parasitics and Liberty at SS, FF
# and TT. Each Liberty is written in a session of its own with one corner loaded, because with
# several loaded every view gets the slow clock-to-output. The SDC loses its driving cells
# first, since write_timing_model would add the clock driver's delay to every arc.
SECTOR_FINAL_VIEWS := $(CURDIR)/build/flow/sector_final_views
SECTOR_FINAL_VIEW_RESULTS := $(SECTOR_FINAL_VIEWS)/results/asap7/pfe_sector/base
SECTOR_FINAL_VIEW_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SECTOR_CONFIG) \
  WORK_HOME=$(SECTOR_FINAL_VIEWS) NUM_CORES=$(NUM_CORES) ABSTRACT_SOURCE=6_final

# SECTOR_VIEW_SOURCE=$(SECTOR_RESULTS) writes them from the database before the repair round.
SECTOR_VIEW_SOURCE ?= $(SECTOR_REPAIR_RESULTS)
.PHONY: views-sector write-views-sector
views-sector: repair-sector
	$(MAKE) $(SECTOR_FINAL_VIEW_RESULTS)/pfe_sector.lef

$(SECTOR_FINAL_VIEW_RESULTS)/pfe_sector.lef: $(SECTOR_REPAIR_RESULTS)/6_final.odb
	$(MAKE) write-views-sector

write-views-sector:
	mkdir -p $(SECTOR_FINAL_VIEW_RESULTS)
	cp $(SECTOR_VIEW_SOURCE)/6_final.odb $(SECTOR_VIEW_SOURCE)/6_final.v $(SECTOR_VIEW_SOURCE)/6_final.spef \
	  $(SECTOR_VIEW_SOURCE)/6_final.gds $(SECTOR_FINAL_VIEW_RESULTS)/
	grep -v '^set_driving_cell' $(SECTOR_VIEW_SOURCE)/6_final.sdc > $(SECTOR_FINAL_VIEW_RESULTS)/6_final.sdc
	$(SECTOR_FINAL_VIEW_FLOW) CORNERS=slow do-generate_abstract
	$(SECTOR_FINAL_VIEW_FLOW) CORNERS=fast do-generate_abstract
	$(SECTOR_FINAL_VIEW_FLOW) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  do-generate_abstract

# layout pictures of the routed levels
include flow/pictures.mk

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

# The check must reject a configuration that routes above M5, a database with a moved pin, and,
# with SPARES=1, one with a spare moved and unfixed and a spare cluster missing.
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
	$(if $(filter 1,$(SPARES)),$(MAKE) floorplan-check-detects-spares)

.PHONY: floorplan-check-detects-spares
floorplan-check-detects-spares:
	mkdir -p build/flow/floorplan_detects
	PLACED_ODB=$(SECTOR_RESULTS)/3_place.odb BAD_ODB=build/flow/floorplan_detects/moved_spare.odb \
	  openroad -no_init -exit tests/cases/floorplan/break_spares.tcl > build/flow/floorplan_detects/break_spares.log
	! $(CHECK_FLOORPLAN) $(SECTOR_CONFIG) $(SECTOR_RESULTS)/2_floorplan.odb \
	  build/flow/floorplan_detects/moved_spare.odb > build/flow/floorplan_detects/moved_spare.log
	grep -E '^FAIL  [0-9]+ spare clusters planned \([0-9]+ found\)' build/flow/floorplan_detects/moved_spare.log
	grep '^FAIL  every spare FIRM (1 not: spare_005_xor2=PLACED)' build/flow/floorplan_detects/moved_spare.log
	grep '^FAIL  every spare where the reference placed it (1 moved: spare_005_xor2, 13 gone: ' \
	  build/flow/floorplan_detects/moved_spare.log

# sign-off on the placed partition: constraints and taps
.PHONY: early-sector
early-sector: place-sector
	signoff run signoff/pfe_sector.toml --early $(SECTOR_RESULTS)/3_place.odb --out build/flow/so_early

.PHONY: clean-sector
clean-sector:
	rm -rf $(SECTOR_BUILD)

# placed partition: legal macros and cells, every supply pin and grid connected, and the spare
# clusters intact where the floorplan put them
PLACED_CHECK = openroad -no_init -exit -threads 4 flow/lib/check_placed.tcl
SPARE_CHECK = openroad -no_init -python -exit -threads 1 scripts/spare_cells.py
SECTOR_SPARES = --clusters $(SECTOR_SPARE_CLUSTERS)
TOP_SPARES = --clusters $(TOP_SPARE_CLUSTERS)

# A metal-only ECO names the spares that it uses in a file, in which every spare name counts,
# given as SPARE_USED (partition) and TOP_SPARE_USED (top). Those may leave their tie nets and
# drive logic.
SPARE_USED ?=
TOP_SPARE_USED ?=
.PHONY: placed-check placed-check-detects
placed-check: place-sector
	PLACED_ODB=$(SECTOR_RESULTS)/3_place.odb $(PLACED_CHECK)
	$(SPARE_CHECK) $(SECTOR_SPARES) --reference $(SECTOR_RESULTS)/2_floorplan.odb $(SECTOR_RESULTS)/3_place.odb

# The same checks on the routed partition and the top after its repair round. The top places its
# spares at the start of global placement, so its first placement stage is the reference.
.PHONY: placed-check-final
placed-check-final:
	PLACED_ODB=$(SECTOR_FINAL_VIEW_RESULTS)/6_final.odb $(PLACED_CHECK)
	$(SPARE_CHECK) $(SECTOR_SPARES) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --reference $(SECTOR_RESULTS)/2_floorplan.odb $(SECTOR_FINAL_VIEW_RESULTS)/6_final.odb
	PLACED_ODB=$(TOP_REPAIR_RESULTS)/6_final.odb $(PLACED_CHECK)
	$(SPARE_CHECK) $(TOP_SPARES) $(if $(TOP_SPARE_USED),--used $(TOP_SPARE_USED)) \
	  --reference $(TOP_FINAL_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_REPAIR_RESULTS)/6_final.odb

# The check must reject a database with overlapping macros and a cell cut off its supply.
placed-check-detects: place-sector
	mkdir -p build/flow/placed_detects
	PLACED_ODB=$(SECTOR_RESULTS)/3_place.odb BAD_ODB=build/flow/placed_detects/bad.odb \
	  openroad -no_init -exit tests/cases/placed/break_placement.tcl > build/flow/placed_detects/break.log
	! PLACED_ODB=build/flow/placed_detects/bad.odb $(PLACED_CHECK) > build/flow/placed_detects/check.log
	grep '^FAIL  macros .* overlap' build/flow/placed_detects/check.log
	grep '^FAIL  .* supply pins unconnected' build/flow/placed_detects/check.log
	$(if $(filter 1,$(SPARES)),$(MAKE) placed-check-detects-spares)

# The spare check must reject a spare input moved off its tie net, a spare output driving logic
# and a spare that can be touched. With those spares listed as used it must pass the first two
# and still reject the third, and a used flop whose clock is still tied.
PLACED_DETECTS := build/flow/placed_detects
.PHONY: placed-check-detects-spares
placed-check-detects-spares:
	mkdir -p $(PLACED_DETECTS)
	PLACED_ODB=$(SECTOR_RESULTS)/3_place.odb BAD_ODB=$(PLACED_DETECTS)/bad_spares.odb \
	  openroad -no_init -exit tests/cases/placed/break_spares.tcl > $(PLACED_DETECTS)/break_spares.log
	! $(SPARE_CHECK) $(SECTOR_SPARES) $(PLACED_DETECTS)/bad_spares.odb > $(PLACED_DETECTS)/spares.log
	grep '^FAIL  every input of an unused spare on its tie net (1 off: spare_020_nand2/A=' $(PLACED_DETECTS)/spares.log
	grep '^FAIL  every output of an unused spare open (1 connected: spare_020_inv_0/Y=' $(PLACED_DETECTS)/spares.log
	grep '^FAIL  every unused spare do-not-touch (1 not: spare_020_buf)' $(PLACED_DETECTS)/spares.log
	! $(SPARE_CHECK) $(SECTOR_SPARES) --used tests/cases/placed/used_spares.txt $(PLACED_DETECTS)/bad_spares.odb \
	  > $(PLACED_DETECTS)/spares_used.log
	grep '^PASS  every output of an unused spare open' $(PLACED_DETECTS)/spares_used.log
	grep '^FAIL  every input of an unused spare on its tie net (1 off: spare_020_dff/CLK of a used flop=' \
	  $(PLACED_DETECTS)/spares_used.log
	grep '^FAIL  every unused spare do-not-touch (1 not: spare_020_buf)' $(PLACED_DETECTS)/spares_used.log

# SLVT share of the placed partition, the placed top and both flat
VT_BUILD := build/flow/vt
TOP_PLACED := build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/3_place.odb
.PHONY: vt-share vt-share-detects
vt-share: place-sector place-top
	mkdir -p $(VT_BUILD)
	NETLIST_ODB=$(SECTOR_RESULTS)/3_place.odb NETLIST_OUT=$(VT_BUILD)/pfe_sector.v \
	  openroad -no_init -exit flow/lib/write_netlist.tcl > $(VT_BUILD)/sector.log
	NETLIST_ODB=$(TOP_PLACED) NETLIST_OUT=$(VT_BUILD)/kilifi_pfe.v \
	  openroad -no_init -exit flow/lib/write_netlist.tcl > $(VT_BUILD)/top.log
	python3 scripts/vt_share.py --partition $(VT_BUILD)/pfe_sector.v --top $(VT_BUILD)/kilifi_pfe.v

# SLVT share of the routed partition and top
.PHONY: vt-share-final
vt-share-final:
	mkdir -p $(VT_BUILD)/final
	NETLIST_ODB=$(SECTOR_FINAL_VIEW_RESULTS)/6_final.odb NETLIST_OUT=$(VT_BUILD)/final/pfe_sector.v \
	  openroad -no_init -exit flow/lib/write_netlist.tcl > $(VT_BUILD)/final/sector.log
	NETLIST_ODB=$(TOP_REPAIR_RESULTS)/6_final.odb NETLIST_OUT=$(VT_BUILD)/final/kilifi_pfe.v \
	  openroad -no_init -exit flow/lib/write_netlist.tcl > $(VT_BUILD)/final/top.log
	python3 scripts/vt_share.py --partition $(VT_BUILD)/final/pfe_sector.v --top $(VT_BUILD)/final/kilifi_pfe.v

# The check must reject a netlist in which three of five cells are SLVT, and one in which three
# of ten working cells are SLVT beside four spare RVT cells.
vt-share-detects:
	! python3 scripts/vt_share.py --partition tests/cases/vt/slvt_heavy.v
	! python3 scripts/vt_share.py --partition tests/cases/vt/slvt_with_spares.v

include flow/kilifi_pfe/top.mk
include tests/scan/scan.mk
include tests/gates/gates.mk
include flow/flat/flat.mk
include flow/handoff.mk
include flow/eco/eco.mk
include eco/metal/tree.mk
include flow/eco/metal.mk
