# np_tile flow settings

export DESIGN_NAME = np_tile
export PLATFORM    = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

# Sources
# Take the file list from the design description, so that the flow and
# sign-off read the same RTL.
# Evaluate the list once, since a recursive variable ran the command at every
# reference, some 27 times a stage.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_DIR)/designs/np_tile.json))
endif
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow reads sign-off's constraints through a file that adds its own
# relaxation of the scan enable. ORFS clears SDC_FILE after synthesis, so
# later steps take the sign-off file by another name.
export SDC_FILE               = $(FLOW_DIR)/np_tile/np_tile_flow.sdc
export SDC_FLOW_FILE          = $(SDC_FILE)
export NP_TILE_SDC            = $(FLOW_DIR)/np_tile/np_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
# LVT first gives the flops, clock buffers and clock gates, and SLVT serves
# the deepest paths (at most 28% of the cells).
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
# Keep the RTL's state encoding. The fsm pass would recode each lane's
# assigned_stream and job_cross_select to one-hot flops under the RTL's
# names, and those flops then have no partner in the RTL.
export SYNTH_ARGS            = -noabc -nofsm
export SYNTH_REPEATABLE_BUILD = 1

# Count cells at another MULTS without changing the RTL default
ifneq ($(MULTS),)
export VERILOG_TOP_PARAMS = MULTS $(MULTS)
endif

# Floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/np_tile/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/np_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)/np_tile/pdn.tcl
export NP_TILE_UTILIZATION = 0.60

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY         = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/np_tile/post_place.tcl

# Clock tree and repair
# The tree runs on LVT buffers, the first Vt named. Leaf clusters of up to 24
# flops within 24 um and no dummy loads took the tree from 1,354 cells
# (205 um2) to about 360 (65 um2). Clusters of 30 within 30 um (tile-8)
# left two leaf nets at up to 64.5 ps of clock-pin slew at TT, over the 60 ps
# limit. Repair after the tree reads the flow's constraints again so that
# port budgets follow the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/np_tile/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/np_tile/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 24 -dont_use_dummy_load
export SETUP_SLACK_MARGIN     = 0

# Hold margins
# Internal paths keep the margin that covers the routed extraction and the
# flat hierarchy, as measured in the tile's run record. The registers behind
# the data inputs keep the wider boundary margin, set in the flow's
# constraints as a hold uncertainty on their clock pins.
export HOLD_SLACK_MARGIN      = 10
export HOLD_BOUNDARY_MARGIN   = 15

# Reports
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/rename_clashes.tcl

# Hand-off beside the build, relative to the checkout that runs the flow
export SCAN_DEF_FILE = build/np_tile/np_tile.scandef
export NP_TILE_LEF   = build/np_tile/np_tile.lef
