# pfe_sector on ASAP7: OpenROAD-flow-scripts settings by stage
PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SECTOR_FLOW := $(PROJECT_ROOT)/flow/pfe_sector
FLOW_LIB := $(PROJECT_ROOT)/flow/lib
KIT := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = pfe_sector
export DESIGN_NICKNAME = pfe_sector
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/flow/pfe_sector
export SKIP_REPORT_METRICS = 1

# SRAM macros
SECTOR_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(SECTOR_MACROS),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SECTOR_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# corners: synthesis maps at SS, the back end repairs at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/stage_load.tcl
export DERATE_SDC_FILE = $(PROJECT_ROOT)/constraints/pfe_sector/derate.sdc

# The first Vt gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets this list with '=',
# so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/sram/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/sector/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/pfe_sector/flow.sdc
export SECTOR_SDC_FILE = $(SDC_FILE)
export SCAN_SDC_FILE = $(PROJECT_ROOT)/constraints/pfe_sector/scan.sdc
export SYNTH_WRAPPERS = pfe_reset_pipe* pfe_sram_*
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/keep_wrappers.tcl
# FSM recoding turned f_slot into a one-hot register under the same name, which the
# register-by-register comparison with the RTL cannot pair, so state stays as written.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE :=
# ABC reads the period from here, since the SDC takes it from a variable.
export ABC_CLOCK_PERIOD_IN_PS = 940

# floorplan: floorplan.tcl swaps in the scan flops and sets the outline, then places macros
# and pins, then defines the grid
export PRE_FLOORPLAN_TCL = $(SECTOR_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(SECTOR_FLOW)/floorplan.tcl
export PDN_TCL = $(SECTOR_FLOW)/floorplan.tcl
export SECTOR_UTILIZATION = 53
export SECTOR_CHANNEL = 10.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Spare clusters, the base of the metal-only ECO, are built only with SPARES = 1: then they go on
# a 15 x 15.12 um grid once the taps are in, fixed before global placement. SPARE_PLAN is the
# count that this grid gives, which the floorplan, placement and scan checks then require.
SPARES ?= 0
SPARE_PLAN = 75
ifeq ($(SPARES),1)
export POST_TAPCELL_TCL = $(FLOW_LIB)/spares.tcl
export SPARE_PITCH = 15 15.12
export SPARE_CLUSTERS = $(SPARE_PLAN)
endif

# placement: chains are stitched by location after global placement
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/stitch_chains.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect_supplies.tcl

# clock tree: SRAM clock pins join the register tree, and timing is repaired against
# budgets measured on the built tree
export PRE_CTS_TCL = $(SECTOR_FLOW)/clock.tcl
export POST_CTS_TCL = $(SECTOR_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Leaf clusters of up to 50 um, which the tree builder picked by itself, gave 97 ps of clock slew
# at TT on the far flops once routed, against 60 ps allowed.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export HOLD_SLACK_MARGIN = 20
export SHIFT_HOLD_SLACK_MARGIN = 5

# global route: repair runs in our own hook. Extracted slews came out up to 6% over the
# global-route estimate, so design rules are repaired with a margin.
export SKIP_INCREMENTAL_REPAIR = 1
export SLEW_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(SECTOR_FLOW)/route.tcl
export ROUTE_HOLD_SLACK_MARGIN = 10

