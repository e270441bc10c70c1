# Physical design flow, included by the top Makefile

IBUF_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4
export IBUF_ROOT NUM_CORES FLOW_VARIANT

# DFFHQx4 has no scan twin, and the platform resets this list
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(IBUF_ROOT)/$(FLOW_BUILD) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Slice stages, each reading the previous database
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(IBUF_ROOT)/flow/ibuf_slice.mk
SLICE_RESULTS = $(FLOW_BUILD)/results/asap7/ibuf_slice/$(FLOW_VARIANT)
SLICE_SETTINGS = flow/ibuf_slice.mk flow/common.mk flow/scripts/open.tcl constraints/ibuf_slice.sdc
slice_stage = $(SLICE_ORFS) run IBUF_FLOW=1 RUN_SCRIPT=$(IBUF_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $@))

$(SLICE_RESULTS)/1_synth.odb: FORCE
	$(SLICE_ORFS) synth
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb flow/slice/floorplan.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/floorplan)
$(SLICE_RESULTS)/2_scan.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/scripts/scan.tcl $(SLICE_SETTINGS)
	$(call slice_stage,scripts/scan)
$(SLICE_RESULTS)/3_macros.odb: $(SLICE_RESULTS)/2_scan.odb flow/slice/macros.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/macros)
$(SLICE_RESULTS)/4_pins.odb: $(SLICE_RESULTS)/3_macros.odb flow/slice/pins.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/pins)
$(SLICE_RESULTS)/5_grid.odb: $(SLICE_RESULTS)/4_pins.odb flow/slice/grid.tcl flow/scripts/trim_rails.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/grid)
$(SLICE_RESULTS)/6_taps.odb: $(SLICE_RESULTS)/5_grid.odb flow/scripts/taps.tcl $(SLICE_SETTINGS)
	$(call slice_stage,scripts/taps)
$(SLICE_RESULTS)/7_global.odb: $(SLICE_RESULTS)/6_taps.odb flow/slice/place.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/place)
$(SLICE_RESULTS)/8_detail.odb: $(SLICE_RESULTS)/7_global.odb flow/slice/detail.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/detail)

# Slice scan chains, clock tree, routing and final database, after the placement that CI checks
$(SLICE_RESULTS)/9_stitch.odb: $(SLICE_RESULTS)/8_detail.odb flow/slice/stitch.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/stitch)
$(SLICE_RESULTS)/10_tree.odb: $(SLICE_RESULTS)/9_stitch.odb flow/slice/tree.tcl flow/scripts/spread.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/tree)
$(SLICE_RESULTS)/11_global_route.odb: $(SLICE_RESULTS)/10_tree.odb flow/slice/global_route.tcl flow/scripts/spread.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/global_route)
$(SLICE_RESULTS)/12_route.odb: $(SLICE_RESULTS)/11_global_route.odb flow/slice/route.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/route)

# Slice ECO on the routed database: extraction in a session of its own, then threshold swaps for
# setup, repair of slew, setup and hold, and routing of the nets that repair changed
SLICE_ECO_SETTINGS = ECO_REROUTE=1 ECO_LAYER_ADJUSTMENTS="M2 $(shell sed -n 's/^export SLICE_GRT_M2_ADJUSTMENT = //p' flow/ibuf_slice.mk) M3 $(shell sed -n 's/^export SLICE_GRT_M3_ADJUSTMENT = //p' flow/ibuf_slice.mk) M4 0 M5 0 M6 0" ECO_HOLD_CELL=HB4xp67_ASAP7_75t_R ECO_MEND_LIMIT=100 ECO_MEND_SETUP_ROOM=100 ECO_REROUTE_LIMIT=50
$(SLICE_RESULTS)/12_route.spef: $(SLICE_RESULTS)/12_route.odb flow/scripts/eco.tcl $(SLICE_SETTINGS)
	$(call slice_stage,scripts/eco) ECO_STEP=extract RUN_LOG_NAME_STEM=13_eco_extract
$(SLICE_RESULTS)/13_eco.odb: $(SLICE_RESULTS)/12_route.spef flow/scripts/eco.tcl $(SLICE_SETTINGS)
	$(call slice_stage,scripts/eco) $(SLICE_ECO_SETTINGS)

# Run the ECO stage on an empty and on a cut-off copy of the routed database, each of which must stop it
SLICE_ECO_FAULT_RESULTS = $(FLOW_BUILD)/results/asap7/ibuf_slice/eco_fault
SLICE_ECO_FAULT_INPUT ?= $(SLICE_RESULTS)/12_route.odb
slice_eco_fault = $(call slice_stage,scripts/eco) FLOW_VARIANT=eco_fault ECO_STEP=extract RUN_LOG_NAME_STEM=13_eco_$(1) \
                  > $(SLICE_ECO_FAULT_RESULTS)/$(1).log 2>&1
.PHONY: flow-eco-slice-fails
flow-eco-slice-fails: $(SLICE_ECO_FAULT_INPUT) flow/scripts/eco.tcl
	rm -rf $(SLICE_ECO_FAULT_RESULTS) && mkdir -p $(SLICE_ECO_FAULT_RESULTS)
	: > $(SLICE_ECO_FAULT_RESULTS)/12_route.odb
	if $(call slice_eco_fault,empty); then echo "the ECO stage passed an empty database"; exit 1; fi
	grep -E "ORD-0054.*is invalid" $(SLICE_ECO_FAULT_RESULTS)/empty.log
	head -c 1000000 $(SLICE_ECO_FAULT_INPUT) > $(SLICE_ECO_FAULT_RESULTS)/12_route.odb
	if $(call slice_eco_fault,cut); then echo "the ECO stage passed a cut-off database"; exit 1; fi
	test ! -e $(SLICE_ECO_FAULT_RESULTS)/12_route.spef
	@echo "The ECO stage stopped on both bad databases, as it should"

# Slice patch on the ECO's database: the nets that the settings list, joined to the macro pins that they miss
$(SLICE_RESULTS)/13_patch.odb: $(SLICE_RESULTS)/13_eco.odb flow/scripts/patch.tcl $(SLICE_SETTINGS)
	$(call slice_stage,scripts/patch)

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/13_patch.odb flow/slice/final.tcl flow/scripts/trim_rails.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/final)
$(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef: $(SLICE_RESULTS)/6_final.odb

# Stream out with the platform's KLayout step, which reads 6_final.def
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ORFS) do-gds

# Final slice views for the top, one corner a session
SLICE_FINAL_VIEW_FOLDER = $(FLOW_BUILD)/ibuf_slice/final_views
SLICE_FINAL_VIEWS = $(SLICE_FINAL_VIEW_FOLDER)/ibuf_slice.lef $(SLICE_FINAL_VIEW_FOLDER)/ibuf_slice_slow.lib $(SLICE_FINAL_VIEW_FOLDER)/ibuf_slice_fast.lib \
                    $(SLICE_FINAL_VIEW_FOLDER)/ibuf_slice_typical.lib
slice_final_view = $(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/slice/final_views.tcl RUN_LOG_NAME_STEM=final_views_$(1) \
                   VIEW_CORNER=$(1) VIEW_FOLDER=$(IBUF_ROOT)/$(SLICE_FINAL_VIEW_FOLDER)
$(SLICE_FINAL_VIEWS) &: $(SLICE_RESULTS)/6_final.odb flow/slice/final_views.tcl $(SLICE_SETTINGS)
	$(call slice_final_view,slow)
	$(call slice_final_view,fast)
	$(call slice_final_view,typical)

# Picture of the routed slice from its GDS
.PHONY: flow-picture-routed-slice
flow-picture-routed-slice: $(SLICE_RESULTS)/6_final.gds flow/slice/picture_routed.py
	$(PYTHON_EXE) flow/slice/picture_routed.py --gds $(SLICE_RESULTS)/6_final.gds --out runs/slice_routed.png

# Congestion picture of the slice's first global routing pass, with the stage's M4 and M6 adjustment taken off
SLICE_CONGESTION_FOLDER = build/congestion/slice
.PHONY: flow-congestion-slice
flow-congestion-slice: $(SLICE_RESULTS)/10_tree.odb flow/scripts/congestion_guides.tcl flow/scripts/congestion_picture.py $(SLICE_SETTINGS)
	rm -f $(SLICE_CONGESTION_FOLDER)/guides.txt $(SLICE_CONGESTION_FOLDER)/resources.txt
	$(call slice_stage,scripts/congestion_guides) CONGESTION_INPUT=10_tree.odb \
	    CONGESTION_FOLDER=$(IBUF_ROOT)/$(SLICE_CONGESTION_FOLDER) CONGESTION_FREE_LAYERS="M4 M6" \
	    CONGESTION_ITERATIONS=$(shell sed -n 's/^export SLICE_CONGESTION_ITERATIONS = //p' flow/ibuf_slice.mk)
	$(PYTHON_EXE) flow/scripts/congestion_picture.py --guides $(SLICE_CONGESTION_FOLDER)/guides.txt \
	    --resources $(SLICE_CONGESTION_FOLDER)/resources.txt --log $(FLOW_BUILD)/logs/asap7/ibuf_slice/$(FLOW_VARIANT)/$@.log \
	    --markers $(SLICE_CONGESTION_FOLDER)/congestion.rpt --title "ibuf_slice after global routing, worst use over layers" --out build/congestion/slice_congestion.png

.PHONY: flow-route-slice flow-eco-slice flow-final-slice flow-final-views-slice
flow-route-slice: $(SLICE_RESULTS)/12_route.odb
flow-eco-slice: $(SLICE_RESULTS)/13_eco.odb
flow-final-slice: $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL_VIEWS)
flow-final-views-slice: $(SLICE_FINAL_VIEWS)

# Shift a pattern through every chain of the final netlist, and show that a swapped pair of scan outputs
# and a shift clock at the functional period, which breaks the scan multicycles, both fail
SCAN_SHIFT_FOLDER = build/scan_shift
.PHONY: flow-scan-shift flow-scan-shift-fails
flow-scan-shift: $(SLICE_RESULTS)/6_final.v
	scripts/scan_shift.sh $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/scan_chains.txt $(SCAN_SHIFT_FOLDER)/final
flow-scan-shift-fails: $(SLICE_RESULTS)/6_final.v
	mkdir -p $(SCAN_SHIFT_FOLDER)/swapped
	sed -e 's/\.Y(scan_out\[0\])/.Y(SWAP_PLACEHOLDER)/' -e 's/\.Y(scan_out\[1\])/.Y(scan_out[0])/' -e 's/\.Y(SWAP_PLACEHOLDER)/.Y(scan_out[1])/' \
	    $(SLICE_RESULTS)/6_final.v > $(SCAN_SHIFT_FOLDER)/swapped/swapped.v
	if scripts/scan_shift.sh $(SCAN_SHIFT_FOLDER)/swapped/swapped.v $(SLICE_RESULTS)/scan_chains.txt $(SCAN_SHIFT_FOLDER)/swapped; then \
	    echo "scan_shift passed a netlist with swapped scan outputs"; exit 1; fi
	grep -E "^FAIL: 2 chains shift wrongly" $(SCAN_SHIFT_FOLDER)/swapped/simulation.log
	@echo "scan_shift failed on the swapped pair, as it should"
	if SCAN_SHIFT_ARGS=+half_period_ps=556 scripts/scan_shift.sh $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/scan_chains.txt $(SCAN_SHIFT_FOLDER)/fast; then \
	    echo "scan_shift passed a shift clock at the functional period"; exit 1; fi
	grep -E "^ASSERTION scan_en_held" $(SCAN_SHIFT_FOLDER)/fast/simulation.log
	grep -E "^FAIL: [0-9]+ multicycle assertions failed" $(SCAN_SHIFT_FOLDER)/fast/simulation.log
	@echo "scan_shift failed on a shift clock at the functional period, as it should"

# Slice views for the top, one corner a session
SLICE_VIEW_FOLDER = $(FLOW_BUILD)/ibuf_slice/views
SLICE_VIEWS = $(SLICE_VIEW_FOLDER)/ibuf_slice.lef $(SLICE_VIEW_FOLDER)/ibuf_slice_slow.lib $(SLICE_VIEW_FOLDER)/ibuf_slice_fast.lib
slice_view = $(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
             VIEW_CORNER=$(1) VIEW_INPUT=$(2) VIEW_FOLDER=$(IBUF_ROOT)/$(SLICE_VIEW_FOLDER)
$(SLICE_VIEWS) &: $(SLICE_RESULTS)/8_detail.odb flow/slice/views.tcl $(SLICE_SETTINGS)
	$(call slice_view,slow,8_detail.odb)
	$(call slice_view,fast,8_detail.odb)

# Slice views from the clock tree, so that the top's tree can start before the slice is routed
SLICE_TREE_VIEW_FOLDER = $(FLOW_BUILD)/ibuf_slice/tree_views
.PHONY: flow-tree-views-slice
flow-tree-views-slice: $(SLICE_RESULTS)/10_tree.odb
	$(call slice_view,slow,10_tree.odb) VIEW_TREE=1 VIEW_FOLDER=$(IBUF_ROOT)/$(SLICE_TREE_VIEW_FOLDER)
	$(call slice_view,fast,10_tree.odb) VIEW_TREE=1 VIEW_FOLDER=$(IBUF_ROOT)/$(SLICE_TREE_VIEW_FOLDER)

# Slice abstract from the grid, so that the top can start before placement
.PHONY: flow-lef-slice
flow-lef-slice: $(SLICE_RESULTS)/5_grid.odb
	$(call slice_view,none,5_grid.odb)

# Top stages, with the slices as abstracts
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(IBUF_ROOT)/flow/ibuf_top.mk SLICE_VIEW_DIR=$(IBUF_ROOT)/$(SLICE_FINAL_VIEW_FOLDER)
TOP_RESULTS = $(FLOW_BUILD)/results/asap7/ibuf_top/$(FLOW_VARIANT)
TOP_SETTINGS = flow/ibuf_top.mk flow/common.mk flow/scripts/open.tcl constraints/ibuf_top.sdc
top_stage = $(TOP_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $@))

$(TOP_RESULTS)/1_synth.odb: $(SLICE_FINAL_VIEWS) FORCE
	$(TOP_ORFS) synth
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/top/floorplan.tcl $(TOP_SETTINGS)
	$(call top_stage,top/floorplan)
$(TOP_RESULTS)/2_scan.odb: $(TOP_RESULTS)/2_floorplan.odb flow/scripts/scan.tcl $(TOP_SETTINGS)
	$(call top_stage,scripts/scan)
$(TOP_RESULTS)/3_macros.odb: $(TOP_RESULTS)/2_scan.odb flow/top/macros.tcl $(TOP_SETTINGS)
	$(call top_stage,top/macros)
$(TOP_RESULTS)/4_pins.odb: $(TOP_RESULTS)/3_macros.odb flow/top/pins.tcl $(TOP_SETTINGS)
	$(call top_stage,top/pins)
$(TOP_RESULTS)/5_grid.odb: $(TOP_RESULTS)/4_pins.odb flow/top/grid.tcl flow/scripts/trim_rails.tcl $(TOP_SETTINGS)
	$(call top_stage,top/grid)
$(TOP_RESULTS)/6_taps.odb: $(TOP_RESULTS)/5_grid.odb flow/scripts/taps.tcl $(TOP_SETTINGS)
	$(call top_stage,scripts/taps)
$(TOP_RESULTS)/7_global.odb: $(TOP_RESULTS)/6_taps.odb flow/top/place.tcl $(TOP_SETTINGS)
	$(call top_stage,top/place)
$(TOP_RESULTS)/8_detail.odb: $(TOP_RESULTS)/7_global.odb flow/top/detail.tcl $(TOP_SETTINGS)
	$(call top_stage,top/detail)

.PHONY: flow-synth-top flow-place-top flow-timing-top flow-picture-top flow-early-top
flow-synth-top: $(TOP_RESULTS)/1_synth.odb
flow-place-top: $(TOP_RESULTS)/8_detail.odb

# Placed timing in both modes
flow-timing-top: $(TOP_RESULTS)/8_detail.odb
	$(TOP_ORFS) run IBUF_MODE=func RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/timing.tcl RUN_LOG_NAME_STEM=9_timing_func TIMING_INPUT=8_detail.odb
	$(TOP_ORFS) run IBUF_MODE=shift RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/timing.tcl RUN_LOG_NAME_STEM=9_timing_shift TIMING_INPUT=8_detail.odb

# Picture of the placed top
TOP_PICTURE_FOLDER = $(FLOW_BUILD)/ibuf_top/picture
flow-picture-top: $(TOP_RESULTS)/8_detail.odb flow/top/picture.tcl flow/top/picture.py
	mkdir -p $(TOP_PICTURE_FOLDER)
	PICTURE_ODB=$(TOP_RESULTS)/8_detail.odb PICTURE_BOXES=$(TOP_PICTURE_FOLDER)/boxes.csv PICTURE_BUMPS=$(TOP_RESULTS)/bumps.csv \
	    openroad -exit -no_splash -no_init -threads $(NUM_CORES) flow/top/picture.tcl
	$(PYTHON_EXE) flow/top/picture.py --boxes $(TOP_PICTURE_FOLDER)/boxes.csv --out runs/top_floorplan.png

# Compare the committed bump feed points with those that the grid stage wrote
.PHONY: flow-bumps-check
flow-bumps-check: $(TOP_RESULTS)/5_grid.odb
	diff -u signoff/ibuf_top.bumps.toml $(TOP_RESULTS)/bump_sources.toml
	@echo "signoff/ibuf_top.bumps.toml matches the grid stage's feed points"

# The grid stages' rail checks: pass on the top's grid, fail on rails over a slice and on rails cut
# back past the straps
.PHONY: flow-rails-check-fails
flow-rails-check-fails: $(TOP_RESULTS)/5_grid.odb scripts/rails_check_fails.tcl flow/scripts/trim_rails.tcl
	RAILS_ODB=$(TOP_RESULTS)/5_grid.odb TOP_SLICE_GRID_HALO=$$(sed -n 's/^export TOP_SLICE_GRID_HALO = //p' flow/ibuf_top.mk) \
	    openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/rails_check_fails.tcl

# Sign-off's early checks on the placed top
flow-early-top: $(TOP_RESULTS)/8_detail.odb $(SLICE_FINAL_VIEWS)
	signoff run signoff/ibuf_top.toml --early $(TOP_RESULTS)/8_detail.odb

# Floorplan targets on the placed top, and the same check on a wrong top layer and a wrong bump
TOP_CHECK_FOLDER = $(FLOW_BUILD)/ibuf_top/check_fails
top_check = CHECK_ODB=$(TOP_RESULTS)/8_detail.odb CHECK_SETTINGS=$(1) CHECK_BUMPS=$(2) \
            openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/check_top_floorplan.tcl
.PHONY: flow-check-top flow-check-top-fails
flow-check-top: $(TOP_RESULTS)/8_detail.odb
	$(call top_check,flow/ibuf_top.mk,$(TOP_RESULTS)/bumps.csv)
flow-check-top-fails: $(TOP_RESULTS)/8_detail.odb
	mkdir -p $(TOP_CHECK_FOLDER)
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/ibuf_top.mk > $(TOP_CHECK_FOLDER)/ibuf_top.mk
	sed '3s/,VSS,/,VDD,/' $(TOP_RESULTS)/bumps.csv > $(TOP_CHECK_FOLDER)/bumps.csv
	if $(call top_check,$(TOP_CHECK_FOLDER)/ibuf_top.mk,$(TOP_CHECK_FOLDER)/bumps.csv) > $(TOP_CHECK_FOLDER)/check.log 2>&1; then \
	    echo "check_top_floorplan passed a bad input"; exit 1; fi
	grep -E "check routing_layers +FAIL.*MAX_ROUTING_LAYER is M8" $(TOP_CHECK_FOLDER)/check.log
	grep -E "check bumps +FAIL.*B0_1 is VDD" $(TOP_CHECK_FOLDER)/check.log
	@echo "check_top_floorplan failed on both faults, as it should"

# test_mode tree on its own, on a placed top from before the tree, and the same with a repeater
# only every 1,000 um, whose slew must fail the tree's check
TREE_FOLDER = $(FLOW_BUILD)/ibuf_top/test_mode_tree
TREE_INPUT ?= $(IBUF_ROOT)/$(TREE_FOLDER)/untreed.odb
test_mode_tree = $(TOP_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/top/test_mode_tree.tcl RUN_LOG_NAME_STEM=test_mode_tree_$(1) \
                 TREE_INPUT=$(TREE_INPUT) TREE_OUTPUT=$(IBUF_ROOT)/$(TREE_FOLDER)/$(1).odb
.PHONY: flow-test-mode-tree-top flow-test-mode-tree-top-fails
flow-test-mode-tree-top: $(TREE_INPUT) flow/top/test_mode_tree.tcl
	mkdir -p $(TREE_FOLDER)
	$(call test_mode_tree,treed) > $(TREE_FOLDER)/treed.log 2>&1 || { tail -20 $(TREE_FOLDER)/treed.log; exit 1; }
	grep -E "^test_mode tree:|^check test_mode_tree" $(TREE_FOLDER)/treed.log
flow-test-mode-tree-top-fails: $(TREE_INPUT) flow/top/test_mode_tree.tcl
	mkdir -p $(TREE_FOLDER)
	if $(call test_mode_tree,sparse) TOP_TEST_MODE_STEP=1000 > $(TREE_FOLDER)/sparse.log 2>&1; then \
	    echo "the test_mode tree passed with a repeater every 1,000 um"; exit 1; fi
	grep -E "^check test_mode_tree FAIL" $(TREE_FOLDER)/sparse.log
	grep -E "^test_mode tree: .* violates its slew" $(TREE_FOLDER)/sparse.log
	@echo "the test_mode tree failed with repeaters too far apart, as it should"

.PHONY: flow-synth-slice flow-place-slice flow-timing-slice flow-views-slice flow-picture-slice flow-cells-slice
flow-synth-slice: $(SLICE_RESULTS)/1_synth.odb
flow-place-slice: $(SLICE_RESULTS)/8_detail.odb
flow-views-slice: $(SLICE_VIEWS)

# Placed timing in both modes, functional as sign-off reads it and shift with scan_en free
flow-timing-slice: $(SLICE_RESULTS)/8_detail.odb
	$(SLICE_ORFS) run IBUF_MODE=func RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/timing.tcl RUN_LOG_NAME_STEM=9_timing_func TIMING_INPUT=8_detail.odb
	$(SLICE_ORFS) run IBUF_MODE=shift IBUF_FLOW=1 RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/timing.tcl RUN_LOG_NAME_STEM=9_timing_shift TIMING_INPUT=8_detail.odb

# Cell counts by kind and Vt, and areas
flow-cells-slice: $(SLICE_RESULTS)/8_detail.odb
	REPORT_ODB=$(SLICE_RESULTS)/8_detail.odb openroad -exit -no_splash -no_init flow/scripts/cell_report.tcl

# Picture of the placed slice
SLICE_PICTURE_FOLDER = $(FLOW_BUILD)/ibuf_slice/picture
flow-picture-slice: $(SLICE_RESULTS)/8_detail.odb flow/scripts/picture.tcl flow/scripts/picture.py
	mkdir -p $(SLICE_PICTURE_FOLDER)
	PICTURE_ODB=$(SLICE_RESULTS)/8_detail.odb PICTURE_BOXES=$(SLICE_PICTURE_FOLDER)/boxes.csv \
	    openroad -exit -no_splash -no_init -threads $(NUM_CORES) flow/scripts/picture.tcl
	$(PYTHON_EXE) flow/scripts/picture.py --boxes $(SLICE_PICTURE_FOLDER)/boxes.csv --out runs/slice_placed.png

# Continuous integration: the slice through global placement, with the flow's own checks in both modes
CHECK_FOLDER = $(FLOW_BUILD)/check_fails
slice_checks = $(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$(1) \
               IBUF_MODE=$(2) CHECK_ODB=$(IBUF_ROOT)/$(3) CHECK_SDC=$(IBUF_ROOT)/$(4) CHECK_FOLDER=$(IBUF_ROOT)/$(CHECK_FOLDER) $(5)
.PHONY: flow-ci flow-ci-checks
flow-ci: $(SLICE_RESULTS)/7_global.odb
	@date +"flow-ci: checks start at %T"
	$(MAKE) --no-print-directory flow-ci-checks flow-check-slice flow-early-slice \
	    FLOOR_CHECK_INPUT=7_global.odb FLOOR_CHECK_STAGE=global EARLY_INPUT=7_global.odb

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the shift
# check leaves scan_en free as the flow does. Sign-off's early run judges shift with it held.
flow-ci-checks:
	mkdir -p $(CHECK_FOLDER)
	$(call slice_checks,func,func,$(SLICE_RESULTS)/7_global.odb,constraints/ibuf_slice.sdc)
	$(call slice_checks,shift,shift,$(SLICE_RESULTS)/7_global.odb,constraints/ibuf_slice.sdc,IBUF_FLOW=1)

# Floorplan and scan targets on the placed slice
FLOOR_CHECK_INPUT ?= 8_detail.odb
FLOOR_CHECK_STAGE ?= detail
.PHONY: flow-check-slice floorplan-check
flow-check-slice:
	CHECK_ODB=$(SLICE_RESULTS)/$(FLOOR_CHECK_INPUT) CHECK_SETTINGS=flow/ibuf_slice.mk CHECK_STAGE=$(FLOOR_CHECK_STAGE) \
	    openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
floorplan-check: flow-check-slice

# Sign-off's early checks on the placed slice, both modes
EARLY_INPUT ?= 8_detail.odb
.PHONY: flow-early flow-early-slice
flow-early: flow-early-slice
flow-early-slice:
	signoff run signoff/ibuf_slice.toml --early $(SLICE_RESULTS)/$(EARLY_INPUT)

# Show that each of the flow's own checks fails on one bad input
# Each run must fail, and its log must name the check that caught the fault.
expect_failure = if $(1) > $(CHECK_FOLDER)/$(2).log 2>&1; then echo "$(2): the checks passed a bad input"; exit 1; fi; \
                 grep -E "$(3)" $(CHECK_FOLDER)/$(2).log && echo "$(2): failed as it should"
slice_fault = $(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/ci_faults.tcl RUN_LOG_NAME_STEM=ci_fault_$(1) CHECK_FAULT=$(1) \
              CHECK_ODB=$(IBUF_ROOT)/$(SLICE_RESULTS)/7_global.odb CHECK_FOLDER=$(IBUF_ROOT)/$(CHECK_FOLDER)
.PHONY: flow-ci-fails flow-check-fails
flow-ci-fails: $(SLICE_RESULTS)/7_global.odb
	mkdir -p $(CHECK_FOLDER)
	grep -v "get_ports in_ready" constraints/ibuf_slice.sdc > $(CHECK_FOLDER)/unconstrained.sdc
	$(call expect_failure,$(call slice_checks,unconstrained,func,$(SLICE_RESULTS)/7_global.odb,$(CHECK_FOLDER)/unconstrained.sdc),unconstrained,check timing_setup +FAIL.*unconstrained)
	cp constraints/ibuf_slice.sdc $(CHECK_FOLDER)/unmatched.sdc
	echo "set_multicycle_path 2 -setup -to [get_pins no_such_register/D]" >> $(CHECK_FOLDER)/unmatched.sdc
	$(call expect_failure,$(call slice_checks,unmatched,func,$(SLICE_RESULTS)/7_global.odb,$(CHECK_FOLDER)/unmatched.sdc),unmatched,check constraint_names +FAIL)
	$(call slice_fault,macro)
	$(call expect_failure,$(call slice_checks,macro,func,$(CHECK_FOLDER)/bad_macro.odb,constraints/ibuf_slice.sdc),macro,check macro_placement +FAIL.*off the.*overlaps)
	$(call slice_fault,supply)
	$(call expect_failure,$(call slice_checks,supply,func,$(CHECK_FOLDER)/bad_supply.odb,constraints/ibuf_slice.sdc),supply,check supply_pins +FAIL)

# Run the floorplan check on settings with the wrong top layer
flow-check-fails: $(SLICE_RESULTS)/7_global.odb
	mkdir -p $(CHECK_FOLDER)
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/' flow/ibuf_slice.mk > $(CHECK_FOLDER)/ibuf_slice.mk
	$(call expect_failure,CHECK_ODB=$(SLICE_RESULTS)/7_global.odb CHECK_SETTINGS=$(CHECK_FOLDER)/ibuf_slice.mk CHECK_STAGE=global \
	    openroad -exit -no_splash -no_init scripts/check_floorplan.tcl,floorplan,check routing_layers +FAIL.*MAX_ROUTING_LAYER is M7)

.PHONY: FORCE
FORCE:

# Top back end, target checks and flat timing
include flow/top_backend.mk
include flow/targets.mk
