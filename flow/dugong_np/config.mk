# dugong_np flow settings

export PLATFORM        = asap7
export DESIGN_NAME     = dugong_np
export DESIGN_NICKNAME = dugong_np

DN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DN_FLOW := $(DN_ROOT)/flow/dugong_np

# Sources, as sign-off reads them
# Evaluate the list once, since a recursive variable ran the command at every
# reference, some 27 times a stage.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(DN_ROOT)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(DN_ROOT)/designs/dugong_np.json))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DN_FLOW)/dugong_np.sdc
export DN_SDC   = $(SDC_FILE)

TILE_VIEWS ?= $(DN_ROOT)/build/np_tile
export TILE_LEF ?= $(TILE_VIEWS)/np_tile.lef
TILE_LIB_SLOW ?= $(wildcard $(TILE_VIEWS)/np_tile_slow.lib)
TILE_LIB_FAST ?= $(wildcard $(TILE_VIEWS)/np_tile_fast.lib)
TILE_LIB_TYPICAL ?= $(wildcard $(TILE_VIEWS)/np_tile_typical.lib)

SRAM_NAMES = fakeram_256x64 fakeram7_256x32
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(TILE_LEF) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
# The tile's views join only the corner lists. Synthesis keeps the tile a
# black box, and the view's cell has no parameter to match the RTL's.
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Keep the tile a black box, since its RTL is among the sources
export SYNTH_BLACKBOXES = np_tile

# Synthesis
export SYNTH_SCRIPT            = $(DN_FLOW)/synth.tcl
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_REPEATABLE_BUILD  = 1
# Map the register arrays to flip-flops before synthesis, so that every flop keeps its RTL name
export SYNTH_CANONICALIZE_TCL  = $(DN_FLOW)/canonicalize.tcl

# Timing corners for every stage after synthesis: setup at SS, hold at SS and FF
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_TYPICAL)

# Floorplan: the outline follows from the tile and the SRAM height
DN_OUTLINE := $(shell tclsh $(DN_FLOW)/outline.tcl $(TILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef)
export DIE_AREA            = $(DN_OUTLINE)
export CORE_AREA           = $(DN_OUTLINE)
export FOOTPRINT_TCL       = $(DN_FLOW)/io.tcl
export POST_FLOORPLAN_TCL  = $(DN_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DN_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 0.5 1.0
export TAPCELL_TCL         = $(DN_FLOW)/tapcell.tcl
export PDN_TCL             = $(DN_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(DN_FLOW)/pdn_post.tcl

# Placement
# At 0.62 over a logic region that sits at 52% the placer spread the load
# buses over the whole spine, repair added 1,300 buffers, and placement
# ended at -174.8 ps; at 0.70 it ends at +2.3 ps (run top-17).
export PLACE_DENSITY           = 0.70
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(DN_FLOW)/global_place_post.tcl
export SCAN_DEF_FILE           = $(abspath $(WORK_HOME))/dugong_np.scandef
export POST_RESIZE_TCL         = $(DN_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL   = $(DN_FLOW)/place_report.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DN_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(DN_FLOW)/cts_post.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Keep leaf clusters small, and place the tree's buffers by their sinks
# With obstruction awareness, the builder's default, 504 of 513 clock buffers
# were moved into the spine's top rows, on average 22 um and up to 182 um from
# their loads, and 708 clock pins read up to 167 ps of slew at TT (run top-17).
# Without it, the mean distance is 5.1 um. CTS_ARGS replaces the flow's
# arguments, so the cluster limits are given here as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -buf_list "$(CTS_BUF_LIST)" -no_obstruction_aware
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 10

# Repair slew and capacitance with a margin
# The tile's views limit their inputs to 320 ps. Run top-17 was built on
# views without that limit, and sign-off then read up to 560 ps at the load
# bus into the east tiles. The margin covers the gap between the placement
# estimate and sign-off's extraction.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# Reports
export SKIP_REPORT_METRICS = 1

# Routing: M2 to M7 for signals, M8 and M9 for the power mesh
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(DN_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DN_FLOW)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL  = $(DN_FLOW)/drt_pre.tcl

# Global routing may end with overflow, which detailed routing is left to
# clear. Repair after global routing is skipped, because each incremental
# route would repeat the congestion rounds, and the routed top is repaired by
# its ECO instead.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1

# Skip antenna repair, since the platform has no diode cell and sign-off
# judges no antenna rule on ASAP7. On a global route that ends with overflow,
# the repair left no routes for the parasitics estimate after it (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export PRE_FINAL_REPORT_TCL  = $(DN_FLOW)/report_pre.tcl

# GDS: the routed tile is merged in. The kit's SRAMs are abstracts with no
# layout, so their cells stay empty.
export ADDITIONAL_GDS  = $(DN_ROOT)/build/np_tile/eco/results/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
