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
slice_stage = $(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $@))

$(SLICE_RESULTS)/1_synth.odb: FORCE
	$(SLICE_ORFS) synth
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb flow/slice/floorplan.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/floorplan)
$(SLICE_RESULTS)/3_macros.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/slice/macros.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/macros)
$(SLICE_RESULTS)/4_pins.odb: $(SLICE_RESULTS)/3_macros.odb flow/slice/pins.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/pins)
$(SLICE_RESULTS)/5_grid.odb: $(SLICE_RESULTS)/4_pins.odb flow/slice/grid.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/grid)
$(SLICE_RESULTS)/6_taps.odb: $(SLICE_RESULTS)/5_grid.odb flow/scripts/taps.tcl $(SLICE_SETTINGS)
	$(call slice_stage,scripts/taps)
$(SLICE_RESULTS)/7_global.odb: $(SLICE_RESULTS)/6_taps.odb flow/slice/place.tcl $(SLICE_SETTINGS)
	$(call slice_stage,slice/place)
$(SLICE_RESULTS)/8_detail.odb: $(SLICE_RESULTS)/7_global.odb flow/scripts/detail.tcl $(SLICE_SETTINGS)
	$(call slice_stage,scripts/detail)

# Slice views for the top, one corner a session
SLICE_VIEWS = $(SLICE_RESULTS)/ibuf_slice.lef $(SLICE_RESULTS)/ibuf_slice_slow.lib $(SLICE_RESULTS)/ibuf_slice_fast.lib
$(SLICE_VIEWS) &: $(SLICE_RESULTS)/8_detail.odb flow/slice/views.tcl $(SLICE_SETTINGS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow
	$(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast

# Top stages, with the slices as abstracts
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(IBUF_ROOT)/flow/ibuf_top.mk
TOP_RESULTS = $(FLOW_BUILD)/results/asap7/ibuf_top/$(FLOW_VARIANT)
TOP_SETTINGS = flow/ibuf_top.mk flow/common.mk flow/scripts/open.tcl constraints/ibuf_top.sdc
top_stage = $(TOP_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $@))

$(TOP_RESULTS)/1_synth.odb: $(SLICE_VIEWS) FORCE
	$(TOP_ORFS) synth
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/top/floorplan.tcl $(TOP_SETTINGS)
	$(call top_stage,top/floorplan)
$(TOP_RESULTS)/3_macros.odb: $(TOP_RESULTS)/2_floorplan.odb flow/top/macros.tcl $(TOP_SETTINGS)
	$(call top_stage,top/macros)
$(TOP_RESULTS)/4_pins.odb: $(TOP_RESULTS)/3_macros.odb flow/top/pins.tcl $(TOP_SETTINGS)
	$(call top_stage,top/pins)
$(TOP_RESULTS)/5_grid.odb: $(TOP_RESULTS)/4_pins.odb flow/top/grid.tcl $(TOP_SETTINGS)
	$(call top_stage,top/grid)
$(TOP_RESULTS)/6_taps.odb: $(TOP_RESULTS)/5_grid.odb flow/scripts/taps.tcl $(TOP_SETTINGS)
	$(call top_stage,scripts/taps)
$(TOP_RESULTS)/7_global.odb: $(TOP_RESULTS)/6_taps.odb flow/top/place.tcl $(TOP_SETTINGS)
	$(call top_stage,top/place)
$(TOP_RESULTS)/8_detail.odb: $(TOP_RESULTS)/7_global.odb flow/scripts/detail.tcl $(TOP_SETTINGS)
	$(call top_stage,scripts/detail)

.PHONY: flow-synth-slice flow-place-slice flow-timing-slice flow-views-slice
flow-synth-slice: $(SLICE_RESULTS)/1_synth.odb
flow-place-slice: $(SLICE_RESULTS)/8_detail.odb
flow-views-slice: $(SLICE_VIEWS)
flow-timing-slice: $(SLICE_RESULTS)/8_detail.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/timing.tcl RUN_LOG_NAME_STEM=9_timing TIMING_INPUT=8_detail.odb

.PHONY: flow-synth-top flow-place-top flow-timing-top
flow-synth-top: $(TOP_RESULTS)/1_synth.odb
flow-place-top: $(TOP_RESULTS)/8_detail.odb
flow-timing-top: $(TOP_RESULTS)/8_detail.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/timing.tcl RUN_LOG_NAME_STEM=9_timing TIMING_INPUT=8_detail.odb

# Continuous integration: the slice through global placement, with the flow's checks in both modes
.PHONY: flow-ci
flow-ci: $(SLICE_RESULTS)/7_global.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func CHECK_INPUT=7_global.odb IBUF_MODE=func
	$(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift CHECK_INPUT=7_global.odb IBUF_MODE=shift
	$(MAKE) --no-print-directory flow-check-slice FLOOR_CHECK_INPUT=7_global.odb

# Floorplan and scan targets on the placed slice
FLOOR_CHECK_INPUT ?= 8_detail.odb
.PHONY: flow-check-slice flow-check-fails
flow-check-slice:
	CHECK_ODB=$(SLICE_RESULTS)/$(FLOOR_CHECK_INPUT) CHECK_SETTINGS=flow/ibuf_slice.mk \
	    openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# Run the check on settings with the wrong top layer, and expect it to fail on that
flow-check-fails: $(SLICE_RESULTS)/7_global.odb
	mkdir -p $(FLOW_BUILD)/check_fails
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/' flow/ibuf_slice.mk > $(FLOW_BUILD)/check_fails/ibuf_slice.mk
	if CHECK_ODB=$(SLICE_RESULTS)/7_global.odb CHECK_SETTINGS=$(FLOW_BUILD)/check_fails/ibuf_slice.mk \
	    openroad -exit -no_splash -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_fails/check.log 2>&1; then \
	    echo "check_floorplan passed settings with M7"; exit 1; fi
	grep "routing_layers .*FAIL.*MAX_ROUTING_LAYER is M7" $(FLOW_BUILD)/check_fails/check.log
	@echo "check_floorplan failed on the altered settings, as it should"

# Run the flow's checks on constraints with a name that matches nothing and a port without a delay
.PHONY: flow-ci-fails
flow-ci-fails: $(SLICE_RESULTS)/7_global.odb
	mkdir -p $(FLOW_BUILD)/check_fails
	grep -v "get_ports rst_n" constraints/ibuf_slice.sdc > $(FLOW_BUILD)/check_fails/ibuf_slice.sdc
	echo "set_false_path -from [get_ports no_such_port]" >> $(FLOW_BUILD)/check_fails/ibuf_slice.sdc
	if $(SLICE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_fails CHECK_INPUT=7_global.odb \
	    IBUF_MODE=func SDC_FILE=$(IBUF_ROOT)/$(FLOW_BUILD)/check_fails/ibuf_slice.sdc > $(FLOW_BUILD)/check_fails/ci.log 2>&1; then \
	    echo "the flow's checks passed altered constraints"; exit 1; fi
	grep "constraint_names .*FAIL" $(FLOW_BUILD)/check_fails/ci.log
	grep "timing_setup .*FAIL" $(FLOW_BUILD)/check_fails/ci.log
	@echo "the flow's checks failed on the altered constraints, as they should"

.PHONY: FORCE
FORCE:
