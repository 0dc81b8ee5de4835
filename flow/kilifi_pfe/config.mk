# kilifi_pfe on ASAP7: OpenROAD-flow-scripts settings by stage
PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(PROJECT_ROOT)/flow/kilifi_pfe
FLOW_LIB := $(PROJECT_ROOT)/flow/lib

export DESIGN_NAME = kilifi_pfe
export DESIGN_NICKNAME = kilifi_pfe
export PLATFORM = asap7
export SKIP_REPORT_METRICS = 1

# The partitions are hard macros. SECTOR_STAGE = place takes the views of the placed partition,
# which CI places against, final the hand-off views of the routed one, eco those of the RCS-gate
# ECO partition and metal those of the metal-ECO partition, each in a work area of its own.
SECTOR_STAGE ?= place
ifeq ($(SECTOR_STAGE),final)
SECTOR_VIEWS := $(PROJECT_ROOT)/build/flow/sector_final_views/results/asap7/pfe_sector/base
export WORK_HOME = $(PROJECT_ROOT)/build/flow/kilifi_pfe_final
export ADDITIONAL_GDS = $(SECTOR_VIEWS)/6_final.gds
else ifeq ($(SECTOR_STAGE),eco)
SECTOR_VIEWS := $(PROJECT_ROOT)/build/flow/sector_eco_views/results/asap7/pfe_sector/base
export WORK_HOME = $(PROJECT_ROOT)/build/flow/kilifi_pfe_eco
export ADDITIONAL_GDS = $(SECTOR_VIEWS)/6_final.gds
else ifeq ($(SECTOR_STAGE),metal)
SECTOR_VIEWS := $(PROJECT_ROOT)/build/flow/sector_metal_views/results/asap7/pfe_sector/base
export WORK_HOME = $(PROJECT_ROOT)/build/flow/kilifi_pfe_metal
export ADDITIONAL_GDS = $(SECTOR_VIEWS)/6_final.gds
else
SECTOR_VIEWS := $(PROJECT_ROOT)/build/flow/sector_views/results/asap7/pfe_sector/base
export WORK_HOME = $(PROJECT_ROOT)/build/flow/kilifi_pfe
endif
export ADDITIONAL_LEFS = $(SECTOR_VIEWS)/pfe_sector.lef
export ADDITIONAL_LIBS = $(SECTOR_VIEWS)/pfe_sector_slow.lib

# corners: synthesis maps at SS, the back end repairs at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SECTOR_VIEWS)/pfe_sector_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SECTOR_VIEWS)/pfe_sector_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/stage_load.tcl
export DERATE_SDC_FILE = $(PROJECT_ROOT)/constraints/kilifi_pfe/derate.sdc

# The first Vt gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets this list with '=',
# so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/kilifi_pfe/flow.sdc
export SCAN_SDC_FILE = $(PROJECT_ROOT)/constraints/kilifi_pfe/scan.sdc
export SYNTH_WRAPPERS = pfe_reset_pipe* pfe_clock_gate*
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/keep_wrappers.tcl
# State registers keep their RTL encoding, as in the partition, whose scatter slot register
# FSM recoding turned one-hot under its old name.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE :=
# ABC reads the period from here, since the SDC takes it from a variable.
export ABC_CLOCK_PERIOD_IN_PS = 940

# floorplan: floorplan.tcl swaps in the scan flops and sizes the spine, then places the
# partitions and pins, then defines the grid
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export SPINE_UTILIZATION = 55
# M7 grid pitch: straps of each net every 5.4 um carry the partitions' current down to their M6
# pins (see the specification's Power section).
export TOP_M7_PITCH = 5.4
export SPINE_ROUTING_SHARE = 50
export CHANNEL_MIDDLE = 5.0
export CHANNEL_SOUTH = 8.0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: the tap clock gates are fixed beside the partition clk pins first, then, with
# SPARES = 1 only, the spare clusters in three columns along the spine (SPARE_PLAN, the count
# that the spine's grid gives, held by the placement and scan checks), and chains are stitched
# by location after global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/place_taps.tcl
SPARES ?= 0
SPARE_PLAN = 57
ifeq ($(SPARES),1)
export SPARE_PITCH = 11.6 15.12
export SPARE_CLUSTERS = $(SPARE_PLAN)
endif
export SCAN_CHAINS = 8
export SCAN_ORDER_BY_CLOCK = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/stitch_chains.tcl
export PLACE_DENSITY = 0.65

# clock tree: timing is repaired against budgets measured on the built tree. The flow unsets
# SDC_FILE by then, so clock.tcl reads the constraints under a name of its own.
export POST_CTS_TCL = $(TOP_SCRIPTS)/clock.tcl
export SECTOR_SLOW_LIB = $(SECTOR_VIEWS)/pfe_sector_slow.lib
export TOP_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# Routing and the repair round repair hold again with their own margins, so the tree step
# needs only a small one. At 20 ps it left some 6,000 hold buffers.
export HOLD_SLACK_MARGIN = 10
export SHIFT_HOLD_SLACK_MARGIN = 5

# routing: repair at global route runs in our own hook
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route.tcl
export ROUTE_SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export MAX_WIRE_LENGTH_UM = 80
# A margin of 5 ps left -3.1 ps of hold at FF once routed, on station to egress FIFO paths.
export ROUTE_HOLD_SLACK_MARGIN = 10

