export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pimc
export DESIGN_NICKNAME = pimc

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(FLOW_DIR)/pimc_func.sdc
export PIMC_SDC = $(SDC_FILE)

# the flow times shift paths with capture paths, so scan_en stays free here
export PIMC_SCAN_EN_FREE = 1

# delay-line SRAM
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
# ABC's delay script: against the area script it removed the ripple-carry counters and gave 11% fewer cells
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8138
export POST_SYNTH_TCL = $(FLOW_DIR)/scan_replace.tcl

# floorplan
export PIMC_UTILIZATION = 52
export PIMC_ASPECT = 1.3
export PIMC_MARGIN = 10.08 11.34
export PIMC_HALO = 20
export PIMC_CHANNEL = 100
export PIMC_KEEPOUT_WIDTH = 0.30
export PIMC_KEEPOUT_HEIGHT = 0.25
export PIMC_FENCE_CLEARANCE = 60
# frozen outline (die 2084.16 x 1606.50 um), sized at 52% for the cell area of the frozen RTL
export PIMC_CORE_SIZE ?= 2064.00 1583.82
export PIMC_FENCE_DENSITY = 0.50
export PIMC_FENCE_SHARE = 0.40
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# parasitics of every stage from placement on, per corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60

# repair_design fixes slew and capacitance with 20% to spare: in run f1 routed wires took 224 pins over the slew
# limit and 86 over the capacitance limit (worst 4.84 ns and 413.5 fF at the slow corner) that the estimates had passed
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global placement keeps none of its trial resizing, so that its database holds the netlist that the outline was sized for
export GPL_KEEP_OVERFLOW = 0
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export PIMC_SCAN_CHAINS = 8

# global placement leaves a few hundred cells in the fence that are not its own, and they may lie 400 um from its edge
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 600}

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# routing
# Buffers that repair puts on nets leaving the engine are not held to its region (fence.tcl). Held there in run f1,
# the long read-data wires from the file lost 1.4 ns between the tree and the routed database.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the last misses after detailed routing are repaired on the extracted database (eco.tcl). Its repair times the nets
# that it changes from the global route, and run f12's ECO read +0.045 ns there and -0.450 ns once routed, so its
# setup margin is wider than the earlier repairs'. The hold margin is theirs, which the route session does not keep.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
export PIMC_SETUP_MARGIN = 0.25
export PIMC_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# a last ECO round that routes again only the nets it changes, then the notches that the router leaves inside its own
# nets, filled on the routed database before the filler cells (notch_fill.tcl; run f8's one Metal2 fault)
export PRE_FILLCELL_TCL = $(FLOW_DIR)/pre_fillcell.tcl
