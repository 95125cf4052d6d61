# dugong-np build

FLOW_HOME ?= /opt/orfs/flow
# The flow's results repeat exactly only at one thread count: the figures in
# the README were made with 8 for the tile and 12 for the top
NUM_CORES       ?= 8
DUGONG_NP_CORES ?= 12
NICE      ?= nice -n 10
SIGNOFF   ?= signoff

.DEFAULT_GOAL := all

# Replace the platform's don't-use list
# The platform sets DONT_USE_CELLS with '=', so only the command line can
# change it. Flops must map to DFFHQN, which has a scan twin, the clock gate
# cells stay usable because the RTL instantiates them, and the scan flops
# stay usable so that repair can size them once they replace the plain ones.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# The flow's own rules are not safe to run in parallel, so it gets one job
# even where CI runs other checks beside it.
ORFS = $(NICE) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
    'DONT_USE_CELLS=$(ASAP7_DONT_USE)'

# Date each flow input of a level by its content before the flow runs, so
# that a file touched without a change redoes no stage
CONTENT_DATES = python3 flow/common/content_dates.py

.PHONY: help
help:
	@echo "np_tile:   np_tile-synth np_tile-count np_tile-floorplan np_tile-place"
	@echo "           np_tile-lef np_tile-early ci-np_tile clean-np_tile"

# ---------------------------------------------------------------------------
# np_tile
# ---------------------------------------------------------------------------

NP_TILE_BUILD   = build/np_tile
NP_TILE_RESULTS = $(NP_TILE_BUILD)/results
NP_TILE_ORFS    = $(CONTENT_DATES) np_tile --stamp $(NP_TILE_BUILD)/content_dates.txt && \
    $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/np_tile/config.mk \
    WORK_HOME=$(NP_TILE_BUILD) \
    RESULTS_DIR=$(NP_TILE_RESULTS) LOG_DIR=$(NP_TILE_BUILD)/logs \
    REPORTS_DIR=$(NP_TILE_BUILD)/reports OBJECTS_DIR=$(NP_TILE_BUILD)/objects

.PHONY: np_tile-synth np_tile-floorplan np_tile-place np_tile-lef
np_tile-synth:
	$(NP_TILE_ORFS) synth

np_tile-floorplan:
	$(NP_TILE_ORFS) floorplan

np_tile-place:
	$(NP_TILE_ORFS) place

# The placement hook writes the abstract beside the database
np_tile-lef: np_tile-place
	test -s $(NP_TILE_BUILD)/np_tile.lef

.PHONY: np_tile-cts np_tile-route np_tile-gds np_tile-views
np_tile-cts:
	$(NP_TILE_ORFS) cts

np_tile-route:
	$(NP_TILE_ORFS) route

np_tile-gds:
	$(NP_TILE_ORFS) finish

# Electrical ECO on the routed tile: the drivers of nets over the slew limit
# are swapped to a faster Vt on its extraction, planned in one session and
# applied to the routed database in a second, in a folder of its own. The
# ECO's results are the tile's final ones (NP_TILE_FINAL). NP_TILE_ECO_BASE=
# takes a routed tile as it stands, without running the flow's stages first.
NP_TILE_ECO         = $(NP_TILE_BUILD)/eco
NP_TILE_ECO_RESULTS = $(NP_TILE_ECO)/results
NP_TILE_FINAL       = $(NP_TILE_ECO_RESULTS)
NP_TILE_ECO_BASE   ?= np_tile-gds
NP_TILE_ECO_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/np_tile/config.mk \
    WORK_HOME=$(NP_TILE_ECO) \
    RESULTS_DIR=$(NP_TILE_ECO_RESULTS) LOG_DIR=$(NP_TILE_ECO)/logs \
    REPORTS_DIR=$(NP_TILE_ECO)/reports OBJECTS_DIR=$(NP_TILE_ECO)/objects

.PHONY: np_tile-eco
np_tile-eco: $(NP_TILE_ECO_BASE)
	$(MAKE) --no-print-directory $(NP_TILE_ECO_RESULTS)/6_final.gds

$(NP_TILE_ECO_RESULTS)/6_final.gds: $(NP_TILE_RESULTS)/6_final.odb $(NP_TILE_RESULTS)/6_final.sdc \
        flow/np_tile/eco_plan.tcl flow/np_tile/eco.tcl flow/common/eco_edits.tcl
	mkdir -p $(NP_TILE_ECO_RESULTS)
	$(NP_TILE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/np_tile/eco_plan.tcl RUN_LOG_NAME_STEM=6_eco_plan \
	    ECO_BASE_RESULTS=$(abspath $(NP_TILE_RESULTS))
	$(NP_TILE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/np_tile/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_BASE_RESULTS=$(abspath $(NP_TILE_RESULTS))
	cp $(NP_TILE_ECO_RESULTS)/6_1_fill.sdc $(NP_TILE_ECO_RESULTS)/6_final.sdc
	$(NP_TILE_ECO_ORFS) do-6_report do-gds
	test -s $(NP_TILE_ECO_RESULTS)/6_final.spef

# Timing views of the routed tile, one corner a session, and its abstract
VIEW_CORNERS = slow fast typical
np_tile-views: np_tile-eco
	for corner in $(VIEW_CORNERS); do \
	    $(NP_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	        RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	        VIEW_RESULTS=$(CURDIR)/$(NP_TILE_FINAL) VIEW_DIR=$(CURDIR)/$(NP_TILE_BUILD) \
	        VIEW_SDC=$(CURDIR)/flow/np_tile/np_tile_views.sdc || exit 1; \
	    test -s $(NP_TILE_BUILD)/np_tile_$$corner.lib || exit 1; \
	done

# Count cells at each accepted MULTS, each in a folder of its own
# MULTS reaches only this count; the committed design keeps the RTL default.
NP_TILE_MULTS = 3 4 5 6
.PHONY: np_tile-count
np_tile-count:
	for mults in $(NP_TILE_MULTS); do \
	    dir=$(NP_TILE_BUILD)/count/mults$$mults; \
	    $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/np_tile/config.mk MULTS=$$mults \
	        WORK_HOME=$$dir RESULTS_DIR=$$dir/results LOG_DIR=$$dir/logs \
	        REPORTS_DIR=$$dir/reports OBJECTS_DIR=$$dir/objects \
	        $$dir/results/1_2_yosys.v || exit 1; \
	done
	for mults in $(NP_TILE_MULTS); do \
	    awk -v mults=$$mults '/ cells$$/ { cells = $$1 } /Chip area/ { area = $$NF } \
	        END { printf "MULTS=%d cells %d area %.1f um2\n", mults, cells, area }' \
	        $(NP_TILE_BUILD)/count/mults$$mults/reports/synth_stat.txt; \
	done | tee $(NP_TILE_BUILD)/count/cells.txt

# Early sign-off of the placed tile
EARLY_CORES ?= 4
.PHONY: np_tile-early
np_tile-early:
	$(SIGNOFF) run signoff/np_tile.toml -j $(EARLY_CORES) --early $(NP_TILE_RESULTS)/3_place.odb \
	    --out $(NP_TILE_BUILD)/signoff-early

# CI: place the tile, hold it to its constraints, judge it early, and hold it
# to its floorplan and scan targets
.PHONY: ci-np_tile
ci-np_tile: np_tile-place
	$(NP_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/np_tile/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	$(MAKE) --no-print-directory np_tile-early
	$(MAKE) --no-print-directory floorplan-check-np_tile
	@echo "CI: np_tile flow checks passed at $$(date +%T)"

.PHONY: clean-np_tile
clean-np_tile:
	rm -rf $(NP_TILE_BUILD)

# ---------------------------------------------------------------------------
# dugong_np
# ---------------------------------------------------------------------------

DUGONG_NP_BUILD   = build/dugong_np
DUGONG_NP_RESULTS = $(DUGONG_NP_BUILD)/results
DUGONG_NP_ORFS    = $(CONTENT_DATES) dugong_np --stamp $(DUGONG_NP_BUILD)/content_dates.txt && \
    $(ORFS) NUM_CORES=$(DUGONG_NP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/dugong_np/config.mk \
    WORK_HOME=$(DUGONG_NP_BUILD) \
    RESULTS_DIR=$(DUGONG_NP_RESULTS) LOG_DIR=$(DUGONG_NP_BUILD)/logs \
    REPORTS_DIR=$(DUGONG_NP_BUILD)/reports OBJECTS_DIR=$(DUGONG_NP_BUILD)/objects

# Synthesize with the tile as a black box
.PHONY: dugong_np-synth dugong_np-floorplan dugong_np-place
dugong_np-synth:
	$(DUGONG_NP_ORFS) synth

dugong_np-floorplan: dugong_np-synth
	$(DUGONG_NP_ORFS) floorplan

dugong_np-place: dugong_np-floorplan
	$(DUGONG_NP_ORFS) place

.PHONY: dugong_np-cts dugong_np-route dugong_np-gds dugong_np-views
dugong_np-cts: dugong_np-place
	$(DUGONG_NP_ORFS) cts

dugong_np-route: dugong_np-cts
	$(DUGONG_NP_ORFS) route

dugong_np-gds: dugong_np-route
	$(DUGONG_NP_ORFS) finish

# Timing ECO on the routed top: Vt swaps for setup and buffers for hold on
# its extraction, planned in one session and applied to the routed database
# in a second, which routes the touched nets again. The ECO writes the fill
# stage of a folder of its own, and the flow's final report and GDS steps
# finish it there. DUGONG_NP_ECO_BASE= takes a routed top as it stands,
# without running the flow's stages first.
DUGONG_NP_ECO         = $(DUGONG_NP_BUILD)/eco
DUGONG_NP_ECO_RESULTS = $(DUGONG_NP_ECO)/results
DUGONG_NP_ECO_BASE   ?= dugong_np-gds
DUGONG_NP_ECO_ORFS    = $(CONTENT_DATES) dugong_np --stamp $(DUGONG_NP_BUILD)/content_dates.txt && \
    $(ORFS) NUM_CORES=$(DUGONG_NP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/dugong_np/config.mk \
    WORK_HOME=$(DUGONG_NP_ECO) \
    RESULTS_DIR=$(DUGONG_NP_ECO_RESULTS) LOG_DIR=$(DUGONG_NP_ECO)/logs \
    REPORTS_DIR=$(DUGONG_NP_ECO)/reports OBJECTS_DIR=$(DUGONG_NP_ECO)/objects

.PHONY: dugong_np-eco
dugong_np-eco: $(DUGONG_NP_ECO_BASE)
	$(MAKE) --no-print-directory $(DUGONG_NP_ECO_RESULTS)/6_final.gds

# Redo the ECO only when the routed top or the script has changed
$(DUGONG_NP_ECO_RESULTS)/6_final.gds: $(DUGONG_NP_RESULTS)/6_final.odb $(DUGONG_NP_RESULTS)/6_final.sdc \
        flow/dugong_np/eco_plan.tcl flow/dugong_np/eco_record.tcl flow/dugong_np/eco.tcl \
        flow/dugong_np/pin_guides.tcl flow/dugong_np/drt_pre.tcl \
        flow/common/eco_edits.tcl
	mkdir -p $(DUGONG_NP_ECO_RESULTS)
	$(DUGONG_NP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dugong_np/eco_plan.tcl RUN_LOG_NAME_STEM=6_eco_plan \
	    ECO_BASE_RESULTS=$(abspath $(DUGONG_NP_RESULTS))
	$(DUGONG_NP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dugong_np/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_BASE_RESULTS=$(abspath $(DUGONG_NP_RESULTS))
	cp $(DUGONG_NP_ECO_RESULTS)/6_1_fill.sdc $(DUGONG_NP_ECO_RESULTS)/6_final.sdc
	$(DUGONG_NP_ECO_ORFS) do-6_report do-gds
	test -s $(DUGONG_NP_ECO_RESULTS)/6_final.spef

# Vt ECO on the top after its timing ECO, in two rounds: clock pins over the
# slew limit get a buffer nearer to them and early port registers a delay at
# their clock pin, the last setup and hold misses are mended by Vt swaps, and
# a hold miss that the swaps leave by hold buffers; the ECO step routes the
# new nets. The plan times new clock nets with no wire, so the second round
# plans again on the first round's extraction (run top-25: the first round
# read +4.4 ps of hold in its plan and -22.7 ps once routed). The second
# round's results go to the hold ECO below.
DUGONG_NP_VT          = $(DUGONG_NP_BUILD)/eco_vt
DUGONG_NP_VT_RESULTS  = $(DUGONG_NP_VT)/results
DUGONG_NP_VT2         = $(DUGONG_NP_BUILD)/eco_vt2
DUGONG_NP_VT2_RESULTS = $(DUGONG_NP_VT2)/results
DUGONG_NP_VT_SCRIPTS = flow/dugong_np/eco_vt_plan.tcl flow/dugong_np/eco_record.tcl flow/dugong_np/eco.tcl \
    flow/dugong_np/pin_guides.tcl flow/dugong_np/drt_pre.tcl flow/common/eco_edits.tcl

# The flow in the folder of one round; argument: the folder
vt_orfs = $(CONTENT_DATES) dugong_np --stamp $(DUGONG_NP_BUILD)/content_dates.txt && \
    $(ORFS) NUM_CORES=$(DUGONG_NP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/dugong_np/config.mk WORK_HOME=$(1) \
    RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

# One round; arguments: its folder, the results that it starts from
define vt_round
	mkdir -p $(1)/results
	$(call vt_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/dugong_np/eco_vt_plan.tcl RUN_LOG_NAME_STEM=6_eco_vt_plan \
	    ECO_BASE_RESULTS=$(abspath $(2))
	$(call vt_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/dugong_np/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_BASE_RESULTS=$(abspath $(2))
	cp $(1)/results/6_1_fill.sdc $(1)/results/6_final.sdc
	$(call vt_orfs,$(1)) do-6_report do-gds
	test -s $(1)/results/6_final.spef
endef

.PHONY: dugong_np-eco-vt
dugong_np-eco-vt: dugong_np-eco
	$(MAKE) --no-print-directory $(DUGONG_NP_VT2_RESULTS)/6_final.gds

$(DUGONG_NP_VT_RESULTS)/6_final.gds: $(DUGONG_NP_ECO_RESULTS)/6_final.odb $(DUGONG_NP_ECO_RESULTS)/6_final.sdc \
        $(DUGONG_NP_VT_SCRIPTS)
	$(call vt_round,$(DUGONG_NP_VT),$(DUGONG_NP_ECO_RESULTS))

$(DUGONG_NP_VT2_RESULTS)/6_final.gds: $(DUGONG_NP_VT_RESULTS)/6_final.gds $(DUGONG_NP_VT_SCRIPTS)
	$(call vt_round,$(DUGONG_NP_VT2),$(DUGONG_NP_VT_RESULTS))

# Hold ECO on the top after its Vt ECO: the flops at each end of a path
# within 5 ps of a hold miss take the Vt with the most hold slack that keeps
# setup, on the second Vt round's extraction. Swaps keep every wire, so the
# ECO step routes nothing, and the final report extracts the top again. Its
# results are the top's final ones (DUGONG_NP_FINAL).
DUGONG_NP_HOLD         = $(DUGONG_NP_BUILD)/eco_hold
DUGONG_NP_FINAL        = $(DUGONG_NP_HOLD)/results
DUGONG_NP_HOLD_SCRIPTS = flow/dugong_np/eco_hold_plan.tcl flow/dugong_np/eco_record.tcl flow/dugong_np/eco.tcl \
    flow/dugong_np/pin_guides.tcl flow/dugong_np/drt_pre.tcl flow/common/eco_edits.tcl

.PHONY: dugong_np-eco-hold
dugong_np-eco-hold: dugong_np-eco-vt
	$(MAKE) --no-print-directory $(DUGONG_NP_FINAL)/6_final.gds

$(DUGONG_NP_FINAL)/6_final.gds: $(DUGONG_NP_VT2_RESULTS)/6_final.gds $(DUGONG_NP_HOLD_SCRIPTS)
	mkdir -p $(DUGONG_NP_FINAL)
	$(call vt_orfs,$(DUGONG_NP_HOLD)) run RUN_SCRIPT=$(CURDIR)/flow/dugong_np/eco_hold_plan.tcl \
	    RUN_LOG_NAME_STEM=6_eco_hold_plan ECO_BASE_RESULTS=$(abspath $(DUGONG_NP_VT2_RESULTS))
	$(call vt_orfs,$(DUGONG_NP_HOLD)) run RUN_SCRIPT=$(CURDIR)/flow/dugong_np/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_BASE_RESULTS=$(abspath $(DUGONG_NP_VT2_RESULTS))
	cp $(DUGONG_NP_FINAL)/6_1_fill.sdc $(DUGONG_NP_FINAL)/6_final.sdc
	$(call vt_orfs,$(DUGONG_NP_HOLD)) do-6_report do-gds
	test -s $(DUGONG_NP_FINAL)/6_final.spef

# Timing views of the final top, one corner a session, and its abstract
dugong_np-views: dugong_np-eco-hold
	for corner in $(VIEW_CORNERS); do \
	    $(call vt_orfs,$(DUGONG_NP_HOLD)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	        RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	        VIEW_RESULTS=$(abspath $(DUGONG_NP_FINAL)) VIEW_DIR=$(abspath $(DUGONG_NP_BUILD)) \
	        VIEW_SDC=$(CURDIR)/flow/dugong_np/dugong_np_views.sdc || exit 1; \
	    test -s $(DUGONG_NP_BUILD)/dugong_np_$$corner.lib || exit 1; \
	done

# ---------------------------------------------------------------------------
# Top bench
# ---------------------------------------------------------------------------

# The top bench is the locked bench with eco/dugong_np_tb.patch applied to a
# copy in build/bench, which designs/dugong_np.json names. The copy is written
# anew only where a patched file changes.
BENCH_SOURCE  = build/bench
BENCH_PATCHES = eco/dugong_np_tb.patch
.PHONY: bench-source
bench-source:
	python3 flow/common/patch_copy.py --out $(BENCH_SOURCE) --stamp $(BENCH_SOURCE)/sources.txt $(BENCH_PATCHES)

# ---------------------------------------------------------------------------
# Reports and checks of the layouts
# ---------------------------------------------------------------------------

# Cell area by class on each level's final database
.PHONY: cell-classes
cell-classes:
	for db in $(NP_TILE_FINAL)/6_final.odb $(DUGONG_NP_FINAL)/6_final.odb; do \
	    CLASSES_DB=$$db $(NICE) openroad -no_init -exit flow/common/cell_classes.tcl || exit 1; \
	done

# Early sign-off, on the placed top or on its netlist
DUGONG_NP_EARLY_INPUT ?= $(DUGONG_NP_RESULTS)/3_place.odb
.PHONY: dugong_np-early
dugong_np-early:
	$(SIGNOFF) run signoff/dugong_np.toml -j $(EARLY_CORES) --early $(DUGONG_NP_EARLY_INPUT) \
	    --out $(DUGONG_NP_BUILD)/signoff-early

# Floorplan and scan checks of the placed tile and top
FLOORPLAN_CHECK = $(NICE) openroad -no_init -exit flow/dugong_np/check_floorplan.tcl
.PHONY: floorplan-check-np_tile floorplan-check-dugong_np floorplan-check-bad
floorplan-check-np_tile:
	CHECK_LEVEL=np_tile CHECK_ODB=$(NP_TILE_RESULTS)/3_place.odb \
	CHECK_CONFIG=flow/np_tile/config.mk CHECK_SCANDEF=$(NP_TILE_BUILD)/np_tile.scandef \
	    $(FLOORPLAN_CHECK)

floorplan-check-dugong_np:
	CHECK_LEVEL=dugong_np CHECK_ODB=$(DUGONG_NP_RESULTS)/3_place.odb \
	CHECK_CONFIG=flow/dugong_np/config.mk \
	CHECK_SCANDEF="$(DUGONG_NP_BUILD)/dugong_np.scandef $(NP_TILE_BUILD)/np_tile.scandef" \
	    $(FLOORPLAN_CHECK)

# The check must fail on the bad case, for each of the faults that it holds
# It needs only the top's floorplan, which CI builds.
floorplan-check-bad:
	CHECK_LEVEL=dugong_np CHECK_ODB=$(DUGONG_NP_RESULTS)/2_floorplan.odb \
	CHECK_CONFIG=flow/dugong_np/config.mk CHECK_SCANDEF=$(NP_TILE_BUILD)/np_tile.scandef \
	CHECK_CASE=tests/cases/floorplan/floorplan_bad.tcl \
	    $(FLOORPLAN_CHECK) > $(DUGONG_NP_BUILD)/floorplan_bad.log 2>&1; \
	    status=$$?; cat $(DUGONG_NP_BUILD)/floorplan_bad.log | grep '^check'; \
	    test $$status -ne 0 \
	    && grep -q 'FAIL orientation: .* is R90' $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && grep -q 'FAIL pins: .*fill_valid on the west edge' $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && grep -q 'FAIL tiles: not abutted' $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && grep -q 'FAIL scan: chain15 is not wired' $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && grep -q "FAIL scan: chain15: a synchronizer's first stage" $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && echo "floorplan check: fails on the bad case as it must"
	CHECK_LEVEL=dugong_np CHECK_ODB=$(DUGONG_NP_RESULTS)/2_floorplan.odb \
	CHECK_CONFIG=flow/dugong_np/config.mk CHECK_SCANDEF=$(NP_TILE_BUILD)/np_tile.scandef \
	CHECK_CASE=tests/cases/floorplan/outline_bad.tcl \
	    $(FLOORPLAN_CHECK) > $(DUGONG_NP_BUILD)/outline_bad.log 2>&1; \
	    status=$$?; grep '^check FAIL' $(DUGONG_NP_BUILD)/outline_bad.log; \
	    test $$status -ne 0 \
	    && grep -q 'FAIL outline: die 290.304 x 453.600 um, 1.563:1' $(DUGONG_NP_BUILD)/outline_bad.log \
	    && grep -q 'FAIL area: die 131681.9 um2' $(DUGONG_NP_BUILD)/outline_bad.log \
	    && echo "floorplan check: fails on the outline of run top-16 as it must"

# Scan shift simulation through every chain of the gate netlists
# A netlist may also be given as a database (.odb). The top takes the tile's
# netlist for all 12 tiles.
NP_TILE_SCAN_NETLIST   ?= $(NP_TILE_FINAL)/6_final.v
DUGONG_NP_SCAN_NETLIST ?= $(DUGONG_NP_FINAL)/6_final.v
DUGONG_NP_SCANDEF      ?= $(DUGONG_NP_BUILD)/dugong_np.scandef
SCAN_SIM_WORK          ?= build/scan-sim
SCAN_SIM_THREADS       ?= 4
SCAN_SIM = $(NICE) python3 tb/scan/scan_sim.py --threads $(SCAN_SIM_THREADS)
.PHONY: scan-sim-np_tile scan-sim-dugong_np scan-sim-bad
scan-sim-np_tile:
	$(SCAN_SIM) --level np_tile --netlist $(NP_TILE_SCAN_NETLIST) \
	    --scandef $(NP_TILE_BUILD)/np_tile.scandef --work $(SCAN_SIM_WORK)/np_tile

scan-sim-dugong_np:
	$(SCAN_SIM) --level dugong_np --netlist $(DUGONG_NP_SCAN_NETLIST) \
	    --scandef $(DUGONG_NP_SCANDEF) \
	    --tile-netlist $(NP_TILE_SCAN_NETLIST) --tile-scandef $(NP_TILE_BUILD)/np_tile.scandef \
	    --work $(SCAN_SIM_WORK)/dugong_np

# Passes only when the simulation fails for the expected reason on each bad case: a
# tile chain with one flop bypassed, and a scan_en pulse that breaks the scan enable rule
scan-sim-bad:
	$(SCAN_SIM) --level np_tile --netlist $(NP_TILE_SCAN_NETLIST) \
	    --scandef $(NP_TILE_BUILD)/np_tile.scandef --work $(SCAN_SIM_WORK)/bad \
	    --case tests/cases/scan/np_tile_bypass.txt
	$(SCAN_SIM) --level np_tile --netlist $(NP_TILE_SCAN_NETLIST) \
	    --scandef $(NP_TILE_BUILD)/np_tile.scandef --work $(SCAN_SIM_WORK)/bad_scan_en \
	    --case tests/cases/scan/np_tile_scan_en_pulse.txt

# Four-state reset checks on the gate netlists
# The top runs the tile's netlist in each of its 12 tile instances.
XRESET_TILE_NETLIST ?= $(NP_TILE_FINAL)/6_final.v
XRESET_TOP_NETLIST  ?= $(DUGONG_NP_FINAL)/6_final.v
XRESET_WORK         ?= build/xreset
XRESET_TIMEOUT      ?= 1200
XRESET_MODELS        = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# Write the cell models and checks, compile, and run one level
# Arguments: level, netlists, further sources, work folder
define xreset_run
	mkdir -p $(4)
	python3 tb/xreset/prepare_netlist.py --top $(1) --models $(4)/cells.v \
	    --checks $(4)/reset_checks.svh $(2)
	$(NICE) iverilog -g2012 -o $(4)/bench.vvp -I $(4) -s $(1)_xreset_tb \
	    $(4)/cells.v $(2) $(3) tb/xreset/$(1)_xreset_tb.sv
	$(NICE) timeout $(XRESET_TIMEOUT) vvp -n $(4)/bench.vvp > $(4)/bench.log 2>&1; \
	    status=$$?; cat $(4)/bench.log; \
	    test $$status -eq 0 && grep -q '^xreset $(1): PASS' $(4)/bench.log
endef

.PHONY: xreset-np_tile xreset-dugong_np xreset-bad
xreset-np_tile:
	$(call xreset_run,np_tile,$(XRESET_TILE_NETLIST),,$(XRESET_WORK)/np_tile)

xreset-dugong_np:
	$(call xreset_run,dugong_np,$(XRESET_TOP_NETLIST) $(XRESET_TILE_NETLIST),$(XRESET_MODELS),$(XRESET_WORK)/dugong_np)

# The check must fail on a tile whose result flop is clocked by a gate that
# closes at the first reset edge, and on a top whose pose row gate has lost
# its reset term, which no port shows
XRESET_BAD_TILE = tests/cases/xreset/gated_result_valid.txt
XRESET_BAD_TOP  = tests/cases/xreset/pose_gate_without_reset.txt
xreset-bad:
	mkdir -p $(XRESET_WORK)/bad
	python3 tb/xreset/break_netlist.py $(XRESET_BAD_TILE) $(XRESET_TILE_NETLIST) $(XRESET_WORK)/bad/np_tile.v
	$(MAKE) --no-print-directory xreset-np_tile XRESET_WORK=$(XRESET_WORK)/bad \
	    XRESET_TILE_NETLIST=$(XRESET_WORK)/bad/np_tile.v > $(XRESET_WORK)/bad/np_tile.log 2>&1; \
	    status=$$?; grep '^xreset\|FAIL\|unknown' $(XRESET_WORK)/bad/np_tile.log; \
	    test $$status -ne 0 \
	    && grep -q '^FAIL after reset: result_valid is unknown' $(XRESET_WORK)/bad/np_tile.log \
	    && grep -q 'unknown gated flop u_sequencer.result_valid' $(XRESET_WORK)/bad/np_tile.log
	python3 tb/xreset/break_netlist.py $(XRESET_BAD_TOP) $(XRESET_TOP_NETLIST) $(XRESET_WORK)/bad/dugong_np.v
	$(MAKE) --no-print-directory xreset-dugong_np XRESET_WORK=$(XRESET_WORK)/bad \
	    XRESET_TOP_NETLIST=$(XRESET_WORK)/bad/dugong_np.v > $(XRESET_WORK)/bad/dugong_np.log 2>&1; \
	    status=$$?; grep '^xreset\|FAIL\|unknown' $(XRESET_WORK)/bad/dugong_np.log; \
	    test $$status -ne 0 \
	    && grep -q '^FAIL power-up: 64 gated flops with a clear' $(XRESET_WORK)/bad/dugong_np.log \
	    && grep -q 'unknown gated flop u_lane.g_pose\[0\].row_q' $(XRESET_WORK)/bad/dugong_np.log
	@echo "xreset check: fails on both bad cases as it must"

# Flat timing of the top with the tile's netlist in all 12 instances, one sta
# session for each mode and corner, on the netlists and SPEF that sign-off
# writes. FLAT_PARASITICS=none times netlists that have no extraction yet,
# and FLAT_CLOCKS=ideal those without a clock tree.
SIGNOFF_BUILD      ?= build/signoff
FLAT_TILE_NETLIST  ?= $(SIGNOFF_BUILD)/np_tile/layout/final.v
FLAT_TOP_NETLIST   ?= $(SIGNOFF_BUILD)/dugong_np/layout/final.v
FLAT_TILE_SPEF_DIR ?= $(SIGNOFF_BUILD)/np_tile/parasitics
FLAT_TOP_SPEF_DIR  ?= $(SIGNOFF_BUILD)/dugong_np/parasitics
FLAT_PARASITICS    ?= spef
FLAT_CLOCKS        ?= propagated
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= slow fast
FLAT_TIMING_DIR    ?= build/flat_timing
# Sign-off names its extractions after the library corners
SPEF_NAME = case $$corner in slow) echo SS;; fast) echo FF;; *) echo $$corner;; esac
FLAT_STA = FLOW_HOME=$(FLOW_HOME) FLAT_OUT=$(FLAT_TIMING_DIR) \
    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_DIR)/$$($(SPEF_NAME)).spef FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$$($(SPEF_NAME)).spef \
    FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
    $(NICE) sta -no_init -no_splash -exit

.PHONY: flat-timing clock-report flat-timing-bad clock-report-bad
flat-timing:
	mkdir -p $(FLAT_TIMING_DIR)
	rm -f $(FLAT_TIMING_DIR)/func_*.summary $(FLAT_TIMING_DIR)/shift_*.summary $(FLAT_TIMING_DIR)/summary.txt
	status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        FLAT_LEVEL=dugong_np FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            $(FLAT_STA) flow/dugong_np/flat_timing.tcl || status=1; \
	        cat $(FLAT_TIMING_DIR)/$${mode}_$$corner.summary >> $(FLAT_TIMING_DIR)/summary.txt \
	            || echo "$$mode $$corner: no result FAIL" >> $(FLAT_TIMING_DIR)/summary.txt; \
	    done; \
	done; \
	cat $(FLAT_TIMING_DIR)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
	echo "flat timing: PASS"

# Clock arrival in the tile alone and in the flat top, in the functional mode
clock-report:
	mkdir -p $(FLAT_TIMING_DIR)
	rm -f $(FLAT_TIMING_DIR)/clock_*.summary $(FLAT_TIMING_DIR)/clock_summary.txt
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for level in np_tile dugong_np; do \
	        FLAT_LEVEL=$$level FLAT_MODE=func FLAT_CORNER=$$corner \
	            $(FLAT_STA) flow/dugong_np/clock_report.tcl || status=1; \
	        cat $(FLAT_TIMING_DIR)/clock_$${level}_$$corner.summary >> $(FLAT_TIMING_DIR)/clock_summary.txt \
	            || echo "$$level $$corner: no result FAIL" >> $(FLAT_TIMING_DIR)/clock_summary.txt; \
	    done; \
	done; \
	cat $(FLAT_TIMING_DIR)/clock_summary.txt; \
	if [ $$status -ne 0 ]; then echo "clock report: FAIL"; exit 1; fi; \
	echo "clock report: PASS"

# Hold slack of the tile alone against its 12 instances in the flat top, at
# each corner: the tile's session first, then the top's, which reads its list
HOLD_COMPARE_DIR ?= build/hold_compare
HOLD_COMPARE_STA  = $(subst FLAT_OUT=$(FLAT_TIMING_DIR),FLAT_OUT=$(HOLD_COMPARE_DIR),$(FLAT_STA))
.PHONY: hold-compare hold-compare-bad
hold-compare:
	mkdir -p $(HOLD_COMPARE_DIR)
	for corner in $(FLAT_CORNERS); do \
	    for level in np_tile dugong_np; do \
	        FLAT_LEVEL=$$level FLAT_MODE=func FLAT_CORNER=$$corner \
	            $(HOLD_COMPARE_STA) flow/np_tile/hold_compare.tcl || exit 1; \
	    done; \
	done
	cat $(HOLD_COMPARE_DIR)/hold_compare_func_*.summary

# It must fail on a missing extraction
hold-compare-bad:
	mkdir -p $(HOLD_COMPARE_DIR)
	if $(MAKE) --no-print-directory hold-compare FLAT_CORNERS=slow HOLD_COMPARE_DIR=$(HOLD_COMPARE_DIR)/bad \
	        FLAT_TILE_SPEF_DIR=$(HOLD_COMPARE_DIR)/bad/missing > $(HOLD_COMPARE_DIR)/bad.log 2>&1; then \
	    echo "hold compare: passed on a missing extraction"; exit 1; \
	fi
	grep -q "FAIL: FLAT_TILE_SPEF: no file at" $(HOLD_COMPARE_DIR)/bad.log
	@echo "hold compare: fails on a missing extraction as it must"

# Both must fail on a missing SPEF, on a tile netlist that does not link and
# on a tile flop that no clock reaches. Flat timing must also fail where a
# tile's scan_in reaches no scan input, since its scan_in cut would then
# match nothing.
define flat_bad_case
	$(MAKE) --no-print-directory $(1) FLAT_MODES=func FLAT_CORNERS=slow $(3) \
	    FLAT_TIMING_DIR=$(FLAT_TIMING_DIR)/bad/$(2) > $(FLAT_TIMING_DIR)/bad/$(1)_$(2).log 2>&1; \
	    status=$$?; grep '^$(subst -, ,$(1))' $(FLAT_TIMING_DIR)/bad/$(1)_$(2).log; \
	    test $$status -ne 0 && grep -q '$(4)' $(FLAT_TIMING_DIR)/bad/$(1)_$(2).log
endef

define flat_bad
	mkdir -p $(FLAT_TIMING_DIR)/bad
	$(call flat_bad_case,$(1),spef,FLAT_PARASITICS=spef FLAT_TOP_SPEF_DIR=$(FLAT_TIMING_DIR)/bad/missing,FAIL: FLAT_TOP_SPEF: no file at)
	$(call flat_bad_case,$(1),link,FLAT_PARASITICS=none FLAT_TILE_NETLIST=tests/cases/flat_timing/np_tile_unlinked.v,FAIL: g_tile\[0\].u_tile holds no cells)
	$(call flat_bad_case,$(1),clock,FLAT_PARASITICS=none FLAT_TILE_NETLIST=tests/cases/flat_timing/np_tile_unclocked.v,FAIL: registers without a clock: 12 )
endef

flat-timing-bad:
	$(call flat_bad,flat-timing)
	$(call flat_bad_case,flat-timing,scan,FLAT_PARASITICS=none FLAT_TILE_NETLIST=tests/cases/flat_timing/np_tile_scan_to_data.v,FAIL: scan_in of g_tile\[0\].u_tile reaches no scan input)
	@echo "flat timing: fails on all four bad cases as it must"

clock-report-bad:
	$(call flat_bad,clock-report)
	@echo "clock report: fails on all three bad cases as it must"

# SLVT share and utilization of the routed tile and top, and the tile's
# register-file read at SS, written for the hand-off
NP_TILE_FINAL_ODB   ?= $(NP_TILE_FINAL)/6_final.odb
DUGONG_NP_FINAL_ODB ?= $(DUGONG_NP_FINAL)/6_final.odb
SLVT_LIMIT          ?= 28
UTILIZATION_BAND    ?= 0.05
OWN_CHECKS_DIR      ?= build/own_checks
LAYOUT_CHECK = CHECK_SLVT_LIMIT=$(SLVT_LIMIT) CHECK_UTILIZATION_BAND=$(UTILIZATION_BAND) \
    $(NICE) openroad -no_init -no_splash -threads 2 -exit flow/common/layout_checks.tcl

.PHONY: own-checks own-checks-bad layout-check-np_tile layout-check-dugong_np layout-check-bad
own-checks: layout-check-np_tile layout-check-dugong_np regfile-read

own-checks-bad: layout-check-bad regfile-read-bad

layout-check-np_tile:
	CHECK_LEVEL=np_tile CHECK_ODB=$(NP_TILE_FINAL_ODB) CHECK_UTILIZATION=0.60 $(LAYOUT_CHECK)

layout-check-dugong_np:
	CHECK_LEVEL=dugong_np CHECK_ODB=$(DUGONG_NP_FINAL_ODB) CHECK_UTILIZATION=0.53 $(LAYOUT_CHECK)

# The check must fail on the tile with its cells swapped to SLVT, and on a
# utilization target far from the tile's
layout-check-bad:
	mkdir -p $(OWN_CHECKS_DIR)
	CHECK_LEVEL=np_tile CHECK_ODB=$(NP_TILE_FINAL_ODB) CHECK_UTILIZATION=0.40 \
	CHECK_CASE=tests/cases/layout/slvt_swap.tcl $(LAYOUT_CHECK) > $(OWN_CHECKS_DIR)/layout_bad.log 2>&1; \
	    status=$$?; grep '^layout check' $(OWN_CHECKS_DIR)/layout_bad.log; \
	    test $$status -ne 0 \
	    && grep -q 'FAIL slvt: .* limit $(SLVT_LIMIT)%' $(OWN_CHECKS_DIR)/layout_bad.log \
	    && grep -q 'FAIL utilization: .* starting target 40%' $(OWN_CHECKS_DIR)/layout_bad.log \
	    && echo "layout check: fails on the bad case as it must"

# The register-file read, with the slow corner's SPEF from sign-off
REGFILE_PARASITICS ?= $(SIGNOFF_BUILD)/np_tile/parasitics/SS.spef
REGFILE_CLOCKS     ?= propagated
REGFILE_READ = FLOW_HOME=$(FLOW_HOME) REGFILE_ODB=$(NP_TILE_FINAL_ODB) \
    REGFILE_PARASITICS=$(REGFILE_PARASITICS) REGFILE_CLOCKS=$(REGFILE_CLOCKS) \
    $(NICE) openroad -no_init -no_splash -threads 2 -exit flow/np_tile/regfile_read.tcl

.PHONY: regfile-read regfile-read-bad
regfile-read:
	mkdir -p $(OWN_CHECKS_DIR)
	REGFILE_REPORT=$(OWN_CHECKS_DIR)/np_tile_regfile_read.rpt $(REGFILE_READ)

# The check must fail when 500 ps of the period go to setup uncertainty
regfile-read-bad:
	mkdir -p $(OWN_CHECKS_DIR)
	REGFILE_REPORT=$(OWN_CHECKS_DIR)/regfile_read_bad.rpt REGFILE_CASE=tests/cases/regfile/setup_margin.tcl \
	    $(REGFILE_READ) > $(OWN_CHECKS_DIR)/regfile_read_bad.log 2>&1; \
	    status=$$?; grep '^regfile read' $(OWN_CHECKS_DIR)/regfile_read_bad.log; \
	    test $$status -ne 0 \
	    && grep -q '^regfile read: FAIL: negative slack' $(OWN_CHECKS_DIR)/regfile_read_bad.log \
	    && echo "regfile read: fails on the bad case as it must"

# CI for the top: synthesize it and judge its constraints early on the
# netlist, which needs nothing of the tile, then floorplan it on the tile's
# abstract from the tile's placement and see the floorplan check fail on the
# bad case
.PHONY: ci-dugong_np ci-dugong_np-early
ci-dugong_np-early:
	$(DUGONG_NP_ORFS) $(DUGONG_NP_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory dugong_np-early DUGONG_NP_EARLY_INPUT=$(DUGONG_NP_RESULTS)/1_2_yosys.v

ci-dugong_np: ci-dugong_np-early np_tile-place
	$(MAKE) --no-print-directory dugong_np-floorplan
	$(MAKE) --no-print-directory floorplan-check-bad
	@echo "CI: dugong_np flow checks passed at $$(date +%T)"

.PHONY: clean-dugong_np
clean-dugong_np:
	rm -rf $(DUGONG_NP_BUILD)

# ---------------------------------------------------------------------------
# Models, function checks and CI
# ---------------------------------------------------------------------------

include formal/model.mk
include formal/survivors/survivors.mk

# Reference model tests, with the committed vectors compared to a fresh generation
.PHONY: model-test
model-test:
	python3 -m unittest discover -s model/tests

# Regenerate the vectors in tests/cases
.PHONY: cases
cases:
	python3 -m model.write_cases

# Lock, design description, benches and mutants at both levels, each in a
# folder of its own because a run empties its folder
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
NP_TILE_FUNCTION_CORES   ?= 4
DUGONG_NP_FUNCTION_CORES ?= 4
.PHONY: function-np_tile function-dugong_np
function-np_tile:
	$(SIGNOFF) run signoff/np_tile.toml -j $(NP_TILE_FUNCTION_CORES) --only $(FUNCTION_CHECKS) \
	    --out build/signoff-function/np_tile
	@echo "function checks: np_tile ended at $$(date +%T)"

function-dugong_np: bench-source
	$(SIGNOFF) run signoff/dugong_np.toml -j $(DUGONG_NP_FUNCTION_CORES) --only $(FUNCTION_CHECKS) \
	    --out build/signoff-function/dugong_np
	@echo "function checks: dugong_np ended at $$(date +%T)"

# The test command. Its parts run side by side on the machine's 15 cores,
# a few more at the start: the top's function checks take 8 threads, the
# tile's 4 until they end, the tile's flow 1 and 4 in global placement, the
# model's tests and each synthesis 1, an early sign-off run 3, and the
# survivor checks 1 to 3 once a job slot is free. Only the top's floorplan
# waits, for the tile's abstract. Every part runs to its end, so that one
# failure hides no other.
CI_JOBS                = 6
CI_FLOW_CORES          = 4
CI_TILE_FUNCTION_CORES = 4
CI_TOP_FUNCTION_CORES  = 8
CI_EARLY_CORES         = 3
.PHONY: ci
ci:
	@echo "CI: started at $$(date +%T)"
	$(MAKE) --no-print-directory --keep-going -j$(CI_JOBS) NUM_CORES=$(CI_FLOW_CORES) DUGONG_NP_CORES=$(CI_FLOW_CORES) \
	    NP_TILE_FUNCTION_CORES=$(CI_TILE_FUNCTION_CORES) DUGONG_NP_FUNCTION_CORES=$(CI_TOP_FUNCTION_CORES) \
	    EARLY_CORES=$(CI_EARLY_CORES) model-test function-np_tile function-dugong_np ci-np_tile ci-dugong_np \
	    survivors survivors-bad
	@echo "CI: all checks passed at $$(date +%T)"

# Layout pictures of the routed tile and top, with the cell and macro
# outlines, for the README and the run records
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x64.lef fakeram7_256x32.lef) $(CURDIR)/$(NP_TILE_BUILD)/np_tile.lef
PICTURE_TILE_DEF ?= $(NP_TILE_FINAL)/6_final.def
PICTURE_TOP_DEF  ?= $(DUGONG_NP_FINAL)/6_final.def
.PHONY: picture
picture:
	klayout -zz -r flow/common/layout_picture.py -rd def=$(abspath $(PICTURE_TILE_DEF)) \
	    -rd lefs="$(PICTURE_LEFS)" -rd layers="M5 M6" -rd size=200x800 -rd png=runs/np_tile_layout.png
	klayout -zz -r flow/common/layout_picture.py -rd def=$(abspath $(PICTURE_TOP_DEF)) \
	    -rd lefs="$(PICTURE_LEFS)" -rd layers="M2 M7" -rd size=450x720 -rd macros="np_tile fakeram*" \
	    -rd png=runs/dugong_np_layout.png

# ---------------------------------------------------------------------------
# Hand-off views and sign-off
# ---------------------------------------------------------------------------

# Views for chip integration, both levels, in build/handoff/NAME: GDS, LEF,
# Liberty and constraints by corner, netlist, SPEF, scan definitions with
# their table, and the corner table, loaded together before the target ends.
# NP_TILE_HANDOFF_BASE= and DUGONG_NP_HANDOFF_BASE= take routed levels and
# their views as they stand, without running the flow first. The top's
# Liberty views and abstract are read from DUGONG_NP_VIEWS.
HANDOFF                ?= build/handoff
HANDOFF_WORK           ?= build/handoff-work
HANDOFF_MODES           = func shift
HANDOFF_JOBS           ?= 3
NP_TILE_HANDOFF_BASE   ?= np_tile-views
DUGONG_NP_HANDOFF_BASE ?= dugong_np-views
DUGONG_NP_VIEWS        ?= $(DUGONG_NP_BUILD)
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_STA   = FLOW_HOME=$(FLOW_HOME) HANDOFF_WORK=$(HANDOFF_WORK) $(NICE) sta -no_init -no_splash -exit
HANDOFF_LOAD  = FLOW_HOME=$(FLOW_HOME) HANDOFF_WORK=$(HANDOFF_WORK) $(NICE) \
    openroad -no_init -no_splash -threads 1 -exit flow/handoff/load_views.tcl
HANDOFF_GDS   = $(NICE) klayout -b -r flow/handoff/load_gds.py

.PHONY: all handoff-np_tile handoff-dugong_np handoff-check-np_tile handoff-check-dugong_np handoff-bad
all: handoff-dugong_np

handoff-np_tile: $(NP_TILE_HANDOFF_BASE)
	$(if $(HANDOFF),,$(error HANDOFF is empty))
	rm -rf $(HANDOFF)/np_tile
	mkdir -p $(HANDOFF)/np_tile
	cp $(NP_TILE_FINAL)/6_final.gds $(HANDOFF)/np_tile/np_tile.gds
	cp $(NP_TILE_FINAL)/6_final.v $(HANDOFF)/np_tile/np_tile.v
	cp $(NP_TILE_FINAL)/6_final.spef $(HANDOFF)/np_tile/np_tile.spef
	cp $(NP_TILE_BUILD)/np_tile.lef $(NP_TILE_BUILD)/np_tile.scandef $(HANDOFF)/np_tile/
	cp $(foreach corner,$(VIEW_CORNERS),$(NP_TILE_BUILD)/np_tile_$(corner).lib) $(HANDOFF)/np_tile/
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/np_tile/np_tile_$(case).sdc)
	python3 flow/handoff/scan_table.py --level np_tile --scandef $(HANDOFF)/np_tile/np_tile.scandef \
	    --netlist $(HANDOFF)/np_tile/np_tile.v --out $(HANDOFF)/np_tile/np_tile_scan.txt
	FLOW_HOME=$(FLOW_HOME) python3 flow/handoff/corner_table.py --level np_tile --dir $(HANDOFF)/np_tile \
	    --corners $(VIEW_CORNERS)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-check-np_tile
	@echo "hand-off: $(HANDOFF)/np_tile"

# The top is built once the tile's views exist, since its tree balances the
# tile's insertion delay
# DUGONG_NP_HANDOFF_NEEDS= leaves the tile's hand-off as it stands.
DUGONG_NP_HANDOFF_NEEDS ?= handoff-np_tile
handoff-dugong_np: $(DUGONG_NP_HANDOFF_NEEDS)
	$(if $(DUGONG_NP_HANDOFF_BASE),$(MAKE) --no-print-directory $(DUGONG_NP_HANDOFF_BASE))
	rm -rf $(HANDOFF)/dugong_np
	mkdir -p $(HANDOFF)/dugong_np
	cp $(DUGONG_NP_FINAL)/6_final.gds $(HANDOFF)/dugong_np/dugong_np.gds
	cp $(DUGONG_NP_FINAL)/6_final.v $(HANDOFF)/dugong_np/dugong_np.v
	cp $(DUGONG_NP_FINAL)/6_final.spef $(HANDOFF)/dugong_np/dugong_np.spef
	cp $(DUGONG_NP_VIEWS)/dugong_np.lef $(DUGONG_NP_SCANDEF) $(HANDOFF)/dugong_np/
	cp $(foreach corner,$(VIEW_CORNERS),$(DUGONG_NP_VIEWS)/dugong_np_$(corner).lib) $(HANDOFF)/dugong_np/
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/dugong_np/dugong_np_$(case).sdc)
	python3 flow/handoff/scan_table.py --level dugong_np --scandef $(HANDOFF)/dugong_np/dugong_np.scandef \
	    --netlist $(HANDOFF)/dugong_np/dugong_np.v --tile-table $(HANDOFF)/np_tile/np_tile_scan.txt \
	    --out $(HANDOFF)/dugong_np/dugong_np_scan.txt
	FLOW_HOME=$(FLOW_HOME) python3 flow/handoff/corner_table.py --level dugong_np --dir $(HANDOFF)/dugong_np \
	    --corners $(VIEW_CORNERS)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-check-dugong_np
	@echo "hand-off: $(HANDOFF)/dugong_np"

# Standalone constraints of one mode and corner, written from the project's
# constraints on the routed level
define handoff_sdc
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$(2))) HANDOFF_CORNER=$(word 2,$(subst _, ,$(2))) \
	HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	HANDOFF_TILE_LIB=$(HANDOFF)/np_tile/np_tile_$(word 2,$(subst _, ,$(2))).lib HANDOFF_SDC=$(3) \
	    $(HANDOFF_STA) flow/handoff/write_sdc.tcl
	test -s $(3)
endef

$(HANDOFF)/np_tile/np_tile_%.sdc:
	$(call handoff_sdc,np_tile,$*,$@)

$(HANDOFF)/dugong_np/dugong_np_%.sdc:
	$(call handoff_sdc,dugong_np,$*,$@)

# Load each level's views together in OpenSTA, one session for each mode and
# corner, and its GDS in KLayout
handoff-check-np_tile: $(foreach case,$(HANDOFF_CASES),handoff-load-np_tile-$(case))
	$(HANDOFF_GDS) -rd level=np_tile -rd dir=$(HANDOFF)/np_tile
	@echo "hand-off check np_tile: PASS"

handoff-check-dugong_np: $(foreach case,$(HANDOFF_CASES),handoff-load-dugong_np-$(case))
	$(HANDOFF_GDS) -rd level=dugong_np -rd dir=$(HANDOFF)/dugong_np -rd tile_dir=$(HANDOFF)/np_tile
	@echo "hand-off check dugong_np: PASS"

# Arguments: level, mode and corner, folder, log
define handoff_load
	mkdir -p $(dir $(4))
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$(2))) HANDOFF_CORNER=$(word 2,$(subst _, ,$(2))) \
	HANDOFF_DIR=$(3) HANDOFF_TILE_DIR=$(HANDOFF)/np_tile $(HANDOFF_LOAD) > $(4) 2>&1; \
	    status=$$?; grep '^handoff load' $(4); \
	    test $$status -eq 0 && grep -q '^handoff load: PASS' $(4)
endef

handoff-load-np_tile-%:
	$(call handoff_load,np_tile,$*,$(HANDOFF)/np_tile,$(HANDOFF_WORK)/load/np_tile_$*.log)

handoff-load-dugong_np-%:
	$(call handoff_load,dugong_np,$*,$(HANDOFF)/dugong_np,$(HANDOFF_WORK)/load/dugong_np_$*.log)

# The loader must fail on a broken copy of the tile's hand-off, which must
# exist: constraints that name a port the netlist lacks, and an abstract wider
# than the layout
HANDOFF_BAD_CASE = tests/cases/handoff/np_tile_broken.txt
HANDOFF_BAD      = $(HANDOFF_WORK)/bad/np_tile
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	ln -s $(abspath $(wildcard $(HANDOFF)/np_tile/*)) $(HANDOFF_BAD)/
	grep '^edit ' $(HANDOFF_BAD_CASE) | while read -r key file edit; do \
	    rm $(HANDOFF_BAD)/$$file && sed "$$edit" $(HANDOFF)/np_tile/$$file > $(HANDOFF_BAD)/$$file \
	    && ! cmp -s $(HANDOFF)/np_tile/$$file $(HANDOFF_BAD)/$$file || { echo "handoff bad: could not break $$file"; exit 1; }; \
	done
	$(call handoff_load,np_tile,func_slow,$(HANDOFF_BAD),$(HANDOFF_WORK)/bad/load.log); \
	    test $$? -ne 0
	$(HANDOFF_GDS) -rd level=np_tile -rd dir=$(HANDOFF_BAD) > $(HANDOFF_WORK)/bad/gds.log 2>&1; \
	    status=$$?; grep '^handoff gds' $(HANDOFF_WORK)/bad/gds.log; test $$status -ne 0
	grep '^expect ' $(HANDOFF_BAD_CASE) | cut -d' ' -f2- | while read -r line; do \
	    cat $(HANDOFF_WORK)/bad/load.log $(HANDOFF_WORK)/bad/gds.log | grep -qF "$$line" \
	    || { echo "handoff bad: no '$$line'"; exit 1; }; \
	done
	@echo "hand-off loader: fails on the bad case as it must"

# Whole sign-off of both levels, then the project's own checks and their bad
# cases. Once the tile's hand-off exists, the tile's checks run beside the
# top's flow, and the top's sign-off and the checks that read its extraction
# run beside the top's other checks. Every step runs, and the target fails if
# any of them failed.
SIGNOFF_TILE_STEPS  = signoff-np_tile regfile-read layout-check-np_tile scan-sim-np_tile xreset-np_tile
SIGNOFF_TOP_STEPS   = signoff-dugong_np flat-timing clock-report
SIGNOFF_OTHER_STEPS = scan-sim-dugong_np xreset-dugong_np layout-check-dugong_np \
    scan-sim-bad xreset-bad flat-timing-bad clock-report-bad own-checks-bad handoff-bad
NP_TILE_SIGNOFF_JOBS   ?= 4
DUGONG_NP_SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS          ?=

# Arguments: targets, run one after the other
define run_each
	status=0; \
	for target in $(1); do \
	    echo "signoff: $$target started at $$(date +%T)"; \
	    $(MAKE) --no-print-directory $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: signoff signoff-np_tile signoff-dugong_np signoff-top-build signoff-tile-steps \
    signoff-top-steps signoff-other-steps
signoff:
	@echo "signoff: started at $$(date +%T)"
	$(MAKE) --no-print-directory handoff-np_tile
	status=0; \
	$(MAKE) --no-print-directory --keep-going -j2 signoff-top-build signoff-tile-steps || status=1; \
	$(MAKE) --no-print-directory --keep-going -j2 signoff-top-steps signoff-other-steps || status=1; \
	cp $(OWN_CHECKS_DIR)/np_tile_regfile_read.rpt $(HANDOFF)/np_tile/ || status=1; \
	echo "signoff: ended at $$(date +%T)"; \
	exit $$status

signoff-top-build:
	$(MAKE) --no-print-directory handoff-dugong_np DUGONG_NP_HANDOFF_NEEDS=

signoff-tile-steps:
	$(call run_each,$(SIGNOFF_TILE_STEPS))

signoff-top-steps:
	$(call run_each,$(SIGNOFF_TOP_STEPS))

signoff-other-steps:
	$(call run_each,$(SIGNOFF_OTHER_STEPS))

signoff-np_tile:
	$(SIGNOFF) run signoff/np_tile.toml -j $(NP_TILE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/np_tile

signoff-dugong_np: bench-source
	$(SIGNOFF) run signoff/dugong_np.toml -j $(DUGONG_NP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dugong_np
