# kilifi_pfe top level: partition views, then the top through placement
TOP_CORES := 8
PYTHON_EXE ?= /opt/eda/bin/python3
SECTOR_CONFIG ?= $(CURDIR)/flow/pfe_sector/config.mk
SECTOR_RESULTS ?= $(CURDIR)/build/flow/pfe_sector/results/asap7/pfe_sector/base

TOP_CONFIG := $(CURDIR)/flow/kilifi_pfe/config.mk
TOP_BUILD := $(CURDIR)/build/flow/kilifi_pfe
TOP_RESULTS := $(TOP_BUILD)/results/asap7/kilifi_pfe/base
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_CORES)

# Partition views from its placed database. They are written in a work area of their own, one
# session a corner, because with several corners loaded every view gets the slow clock-to-output.
# The SDC loses its driving cells first, since write_timing_model would add the clock driver's
# delay to every arc.
SECTOR_VIEWS := $(CURDIR)/build/flow/sector_views
SECTOR_VIEW_RESULTS := $(SECTOR_VIEWS)/results/asap7/pfe_sector/base
SECTOR_VIEW_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SECTOR_CONFIG) \
  WORK_HOME=$(SECTOR_VIEWS) NUM_CORES=$(TOP_CORES) ABSTRACT_SOURCE=3_place

.PHONY: abstract-sector-place
abstract-sector-place: $(SECTOR_VIEW_RESULTS)/pfe_sector.lef

# While the partition is being rebuilt its database is missing, and the views on hand are kept.
$(SECTOR_VIEW_RESULTS)/pfe_sector.lef: $(wildcard $(SECTOR_RESULTS)/3_place.odb)
	mkdir -p $(SECTOR_VIEW_RESULTS)
	cp $(SECTOR_RESULTS)/3_place.odb $(SECTOR_VIEW_RESULTS)/3_place.odb
	grep -v '^set_driving_cell' $(SECTOR_RESULTS)/3_place.sdc > $(SECTOR_VIEW_RESULTS)/3_place.sdc
	$(SECTOR_VIEW_FLOW) CORNERS=slow do-generate_abstract
	$(SECTOR_VIEW_FLOW) CORNERS=fast do-generate_abstract
	$(SECTOR_VIEW_FLOW) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  do-generate_abstract

# top level
.PHONY: synth-top floorplan-top place-top
synth-top: abstract-sector-place
	$(TOP_FLOW) synth

floorplan-top: synth-top
	$(TOP_FLOW) floorplan

place-top: floorplan-top
	$(TOP_FLOW) place

# timing of the placed top at each corner, against the partition views
.PHONY: timing-top
timing-top: place-top
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/kilifi_pfe/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# picture of the placed top
.PHONY: picture-top
picture-top: place-top
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_BOXES=$(TOP_BUILD)/place_boxes.txt \
	  openroad -no_init -exit $(CURDIR)/flow/kilifi_pfe/dump_placement.tcl
	$(PYTHON_EXE) flow/kilifi_pfe/picture.py $(TOP_BUILD)/place_boxes.txt $(TOP_BUILD)/kilifi_pfe_place.png

# sign-off on the placed top: constraints and taps
.PHONY: early-top
early-top: place-top
	signoff run signoff/kilifi_pfe.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_BUILD)/so_early \
	  -D sector_views=build/flow/sector_views/results/asap7/pfe_sector/base -D top_work=build/flow/kilifi_pfe

# Top level against the hand-off views of the routed partition, to GDS with the partition's GDS
# merged. It has a work area of its own, so the placement-stage build above stays for CI.
TOP_FINAL_FLOW = $(TOP_FLOW) SECTOR_STAGE=final
TOP_FINAL_BUILD := $(CURDIR)/build/flow/kilifi_pfe_final
TOP_FINAL_RESULTS := $(TOP_FINAL_BUILD)/results/asap7/kilifi_pfe/base

# The flow judges its stages by date, so the top's work area is cleared whenever the content of
# the partition views changes, and every stage is then built again against the new views.
SECTOR_VIEWS_SUM := $(TOP_FINAL_BUILD)/sector_views.md5
.PHONY: sector-views-sum
sector-views-sum: views-sector
	mkdir -p $(TOP_FINAL_BUILD)
	cd $(SECTOR_FINAL_VIEW_RESULTS) && md5sum pfe_sector.lef pfe_sector_slow.lib pfe_sector_fast.lib \
	  pfe_sector_typical.lib 6_final.gds > $(SECTOR_VIEWS_SUM).new
	if ! cmp -s $(SECTOR_VIEWS_SUM).new $(SECTOR_VIEWS_SUM); then \
	  rm -rf $(addprefix $(TOP_FINAL_BUILD)/,results logs reports objects); \
	  mv $(SECTOR_VIEWS_SUM).new $(SECTOR_VIEWS_SUM); \
	fi

.PHONY: synth-top-final floorplan-top-final place-top-final cts-top-final route-top-final final-top
synth-top-final: sector-views-sum
	$(TOP_FINAL_FLOW) synth

floorplan-top-final: synth-top-final
	$(TOP_FINAL_FLOW) floorplan

place-top-final: floorplan-top-final
	$(TOP_FINAL_FLOW) place

cts-top-final: place-top-final
	$(TOP_FINAL_FLOW) cts

route-top-final: cts-top-final
	$(TOP_FINAL_FLOW) route

final-top: route-top-final
	$(TOP_FINAL_FLOW) finish

# Repair rounds on the routed top, as for the partition, each followed by the final report and
# merged GDS of its variant. A round judges the nets that it makes itself (slew and hold buffers)
# without wire until they are routed, so it keeps its slew repair off setup-critical paths and its
# setup repair to sizing and swaps (repair.mk). A second round on the extracted parasitics of the
# first one's result sees the first round's new nets as sign-off does. The second round's
# variant, repair, is the top's final database.
include flow/kilifi_pfe/repair.mk
TOP_REPAIR1_RESULTS := $(TOP_FINAL_BUILD)/results/asap7/kilifi_pfe/repair_1
TOP_REPAIR_RESULTS := $(TOP_FINAL_BUILD)/results/asap7/kilifi_pfe/repair
.PHONY: repair-top
repair-top: final-top
	$(MAKE) $(TOP_REPAIR_RESULTS)/6_final.odb

$(TOP_REPAIR1_RESULTS)/6_final.odb: $(TOP_FINAL_RESULTS)/6_final.odb flow/lib/repair.tcl flow/lib/route_clean.tcl \
  flow/lib/route_clean_stage.tcl flow/kilifi_pfe/repair.mk
	$(call repair-round,$(TOP_FINAL_FLOW),$(TOP_FINAL_RESULTS),$(TOP_REPAIR1_RESULTS),$(TOP_REPAIR_SETTINGS),repair_1)

# The second round runs alone in make signoff, after the other lanes have ended, on 14 threads,
# the count that the end-to-end run's second round used.
TOP_REPAIR2_CORES := 14
$(TOP_REPAIR_RESULTS)/6_final.odb: $(TOP_REPAIR1_RESULTS)/6_final.odb
	$(call repair-round,$(TOP_FINAL_FLOW) NUM_CORES=$(TOP_REPAIR2_CORES),$(TOP_REPAIR1_RESULTS),$(TOP_REPAIR_RESULTS),$(TOP_REPAIR_SETTINGS),repair)

# timing of a stage of the final top at each corner
TOP_FINAL_STAGE ?= 6_final
.PHONY: timing-top-final
timing-top-final:
	$(TOP_FINAL_FLOW) run REPORT_STAGE=$(TOP_FINAL_STAGE) RUN_SCRIPT=$(CURDIR)/flow/kilifi_pfe/report_timing.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_FINAL_STAGE)_timing

# IR sources of the routed top's sign-off, from its floorplan
.PHONY: bump-sources
bump-sources:
	BUMP_ODB=$(TOP_FINAL_RESULTS)/2_floorplan.odb openroad -no_init -exit scripts/bump_sources.tcl \
	  > $(TOP_FINAL_BUILD)/bump_sources.txt
	python3 scripts/update_bump_sources.py signoff/kilifi_pfe.toml $(TOP_FINAL_BUILD)/bump_sources.txt

# Cells and flops by unit for the specification's Size section: the top synthesized again with
# every unit kept as a module of its own, which blocks some optimization across them.
TOP_UNITS := pfe_reset_pipe* pfe_clock_gate* pfe_spine_station* pfe_egress_station* pfe_egress_merge* \
  pfe_doppler_correction* pfe_cosine_table* pfe_packet_parser* pfe_ingress_port* pfe_sector_router* \
  pfe_partition_tap*
.PHONY: units-top
units-top: abstract-sector-place
	$(TOP_FLOW) FLOW_VARIANT=units 'SYNTH_WRAPPERS=$(TOP_UNITS)' synth
	python3 scripts/unit_cells.py $(TOP_BUILD)/results/asap7/kilifi_pfe/units/1_2_yosys.v \
	  | tee $(TOP_BUILD)/results/asap7/kilifi_pfe/units/unit_cells.txt
