# dugong-np build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
NICE      ?= nice -n 10
SIGNOFF   ?= signoff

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

.PHONY: help
help:
	@echo "np_tile:   np_tile-synth np_tile-count np_tile-floorplan np_tile-place"
	@echo "           np_tile-lef np_tile-early ci-np_tile clean-np_tile"

# ---------------------------------------------------------------------------
# np_tile
# ---------------------------------------------------------------------------

NP_TILE_BUILD   = build/np_tile
NP_TILE_RESULTS = $(NP_TILE_BUILD)/results
NP_TILE_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/np_tile/config.mk \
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
.PHONY: np_tile-early
np_tile-early:
	$(SIGNOFF) run signoff/np_tile.toml --early $(NP_TILE_RESULTS)/3_place.odb \
	    --out $(NP_TILE_BUILD)/signoff-early

# CI: place the tile, hold it to its constraints, then judge it early
.PHONY: ci-np_tile
ci-np_tile: np_tile-place
	$(NP_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/np_tile/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	$(MAKE) --no-print-directory np_tile-early

.PHONY: clean-np_tile
clean-np_tile:
	rm -rf $(NP_TILE_BUILD)

# ---------------------------------------------------------------------------
# dugong_np
# ---------------------------------------------------------------------------

DUGONG_NP_BUILD   = build/dugong_np
DUGONG_NP_RESULTS = $(DUGONG_NP_BUILD)/results
DUGONG_NP_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dugong_np/config.mk \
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

.PHONY: dugong_np-cts
dugong_np-cts: dugong_np-place
	$(DUGONG_NP_ORFS) cts

# Early sign-off, on the placed top or on its netlist
DUGONG_NP_EARLY_INPUT ?= $(DUGONG_NP_RESULTS)/3_place.odb
.PHONY: dugong_np-early
dugong_np-early:
	$(SIGNOFF) run signoff/dugong_np.toml --early $(DUGONG_NP_EARLY_INPUT) \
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
	    && grep -q 'FAIL tiles: .* tile pins land over an SRAM' $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && grep -q 'FAIL scan: chain15 is not wired' $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && grep -q "FAIL scan: chain15: a synchronizer's first stage" $(DUGONG_NP_BUILD)/floorplan_bad.log \
	    && echo "floorplan check: fails on the bad case as it must"

# CI for the top: synthesize and floorplan it, judge its constraints early,
# hold the placed tile to its floorplan targets, and see the check fail on the
# bad case
.PHONY: ci-dugong_np
ci-dugong_np: dugong_np-floorplan
	$(MAKE) --no-print-directory dugong_np-early DUGONG_NP_EARLY_INPUT=$(DUGONG_NP_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory floorplan-check-np_tile
	$(MAKE) --no-print-directory floorplan-check-bad

.PHONY: clean-dugong_np
clean-dugong_np:
	rm -rf $(DUGONG_NP_BUILD)

# ---------------------------------------------------------------------------
# Models, function checks and CI
# ---------------------------------------------------------------------------

include formal/model.mk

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
FUNCTION_CHECKS = lock,design,bench,mutants
.PHONY: function-np_tile function-dugong_np
function-np_tile:
	$(SIGNOFF) run signoff/np_tile.toml --only $(FUNCTION_CHECKS) --out build/signoff-function/np_tile

function-dugong_np:
	$(SIGNOFF) run signoff/dugong_np.toml --only $(FUNCTION_CHECKS) --out build/signoff-function/dugong_np

# The test command: model tests and function checks run beside the tile's
# flow, then the top's floorplan and early checks, which need the tile's LEF
.PHONY: ci
ci:
	$(MAKE) --no-print-directory -j3 model-test function-np_tile ci-np_tile
	$(MAKE) --no-print-directory function-dugong_np
	$(MAKE) --no-print-directory ci-dugong_np
	@echo "CI: all checks passed"

# Layout picture of the placed top for the README
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x64.lef fakeram7_256x32.lef) $(CURDIR)/$(NP_TILE_BUILD)/np_tile.lef
.PHONY: picture
picture:
	echo "read_db $(DUGONG_NP_RESULTS)/3_place.odb; write_def $(DUGONG_NP_BUILD)/3_place.def" > $(DUGONG_NP_BUILD)/picture.tcl
	openroad -no_init -exit $(DUGONG_NP_BUILD)/picture.tcl
	klayout -zz -r flow/common/layout_picture.py -rd def=$(CURDIR)/$(DUGONG_NP_BUILD)/3_place.def \
	    -rd lefs="$(PICTURE_LEFS)" -rd png=runs/dugong_np_placement.png
