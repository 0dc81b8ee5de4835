# Layout pictures of the routed top and partition, drawn from their databases. The top's
# partitions are filled in from PICTURE_SECTOR_ODB, so it must be the partition that the top
# was built against.
PICTURE_TOP_ODB ?= build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/repair/6_final.odb
PICTURE_SECTOR_ODB ?= build/flow/pfe_sector/results/asap7/pfe_sector/repair/6_final.odb
PICTURE_DIR ?= runs
PICTURE_LAYOUT = openroad -no_init -threads 2 -python -exit flow/kilifi_pfe/picture_layout.py

.PHONY: pictures picture-layout-top picture-layout-sector
pictures: picture-layout-top picture-layout-sector

picture-layout-top:
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_LAYOUT) $(PICTURE_DIR)/kilifi_pfe-layout.png $(PICTURE_TOP_ODB) $(PICTURE_SECTOR_ODB)

picture-layout-sector:
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_LAYOUT) $(PICTURE_DIR)/pfe_sector-layout.png $(PICTURE_SECTOR_ODB)

# Drop maps of the top's supply nets from a sign-off run's ir check (spine cells; the partitions'
# own drop is in their sign-off). IR_RUN is the run's --out folder.
IR_RUN ?= build/signoff_top
.PHONY: ir-maps ir-maps-detects
ir-maps:
	mkdir -p $(PICTURE_DIR)
	python3 scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv 0.7 $(PICTURE_DIR)/kilifi_pfe-ir-vdd.png
	python3 scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv 0 $(PICTURE_DIR)/kilifi_pfe-ir-vss.png

# The map must refuse a file without the voltage columns.
ir-maps-detects:
	! python3 scripts/ir_map.py tests/cases/ir/no_columns.csv 0.7 build/ir_map_detects.png 2> build/ir_map_detects.log
	grep "ir_map: FAIL: .* has no column" build/ir_map_detects.log
