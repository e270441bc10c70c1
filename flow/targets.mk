# Target checks and flat timing on the routed levels, included by flow/flow.mk

SIGNOFF_BUILD ?= build/signoff
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TARGET_MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# Routed databases and sign-off's IR results of both levels
TARGET_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
TARGET_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TARGET_SLICE_IR ?= $(SIGNOFF_BUILD)/ibuf_slice/ir
TARGET_TOP_IR ?= $(SIGNOFF_BUILD)/ibuf_top/ir
TARGET_IR_FILES = $(foreach folder,$(TARGET_SLICE_IR) $(TARGET_TOP_IR),$(folder)/VDD.voltage.csv $(folder)/VSS.voltage.csv)

# Sign-off draws power at the typical corner, so drops count against its supply
TARGET_SUPPLY_LIBERTY = $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

target_checks = CHECK_TARGETS="$(1)" SLICE_ODB=$(2) TOP_ODB=$(3) SLICE_IR=$(TARGET_SLICE_IR) TOP_IR=$(4) \
                SUPPLY_LIBERTY=$(TARGET_SUPPLY_LIBERTY) openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/check_targets.tcl

.PHONY: flow-targets flow-targets-fails flow-flat-timing
flow-targets: $(TARGET_SLICE_ODB) $(TARGET_TOP_ODB) $(TARGET_IR_FILES) scripts/check_targets.tcl
	$(call target_checks,utilization channels slvt ir,$(TARGET_SLICE_ODB),$(TARGET_TOP_ODB),$(TARGET_TOP_IR))

# Feed each check one bad input, and require its FAIL line
TARGET_FAULT_FOLDER = $(FLOW_BUILD)/targets/fails
target_failure = if $(call target_checks,$(1),$(2),$(3),$(4)) > $(TARGET_FAULT_FOLDER)/$(5).log 2>&1; then \
                     echo "$(5): the target checks passed a bad input"; exit 1; fi; \
                 grep -E "$(6)" $(TARGET_FAULT_FOLDER)/$(5).log && echo "$(5): failed as it should"
flow-targets-fails: $(TARGET_SLICE_ODB) $(TARGET_TOP_ODB) $(TARGET_IR_FILES) scripts/check_targets.tcl scripts/check_targets_faults.tcl
	mkdir -p $(TARGET_FAULT_FOLDER)
	FAULT_FOLDER=$(TARGET_FAULT_FOLDER) SLICE_ODB=$(TARGET_SLICE_ODB) TOP_ODB=$(TARGET_TOP_ODB) TOP_IR=$(TARGET_TOP_IR) \
	    openroad -exit -no_splash -no_init scripts/check_targets_faults.tcl
	$(call target_failure,utilization,$(TARGET_FAULT_FOLDER)/crowded_slice.odb,$(TARGET_TOP_ODB),$(TARGET_TOP_IR),utilization,check utilization +FAIL)
	$(call target_failure,channels,$(TARGET_SLICE_ODB),$(TARGET_FAULT_FOLDER)/wide_channel_top.odb,$(TARGET_TOP_IR),channels,check channels +FAIL +widest)
	$(call target_failure,slvt,$(TARGET_FAULT_FOLDER)/slvt_slice.odb,$(TARGET_TOP_ODB),$(TARGET_TOP_IR),slvt,check slvt_slice +FAIL)
	$(call target_failure,ir,$(TARGET_SLICE_ODB),$(TARGET_TOP_ODB),$(TARGET_FAULT_FOLDER)/ir,ir,check ir_drop +FAIL.*gen_slice\[5\]\.slice VDD)
	$(call target_failure,ir,$(TARGET_SLICE_ODB),$(TARGET_TOP_ODB),$(TARGET_FAULT_FOLDER)/no_ir,unreadable_ir,check ir_drop +FAIL +cannot run)
	@echo "Every target check failed on its bad input, as it should"

# Flat timing from sign-off's netlists and parasitics of both levels
# Run one session at a time, because a flat session with estimated parasitics took up to 24 GB.
FLAT_TOP ?= $(SIGNOFF_BUILD)/ibuf_top
FLAT_SLICE ?= $(SIGNOFF_BUILD)/ibuf_slice
FLAT_FOLDER = $(FLOW_BUILD)/targets/flat
FLAT_CORNERS = SS FF
FLAT_INPUTS = $(foreach level,$(FLAT_TOP) $(FLAT_SLICE),$(level)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(level)/parasitics/$(corner).spef))
FLAT_OPTIONS ?=
flat_liberty = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))
# The reset pins are asynchronous, bounded by set_max_delay alone in the SDC up to the first stage
# of their synchronizers
export FLAT_ASYNC_PORTS = core_rst_n axi_rst_n
export FLAT_ASYNC_ENDPOINTS = resets.core_synchronizer.first_stage* resets.axi_synchronizer.first_stage*
flow-flat-timing: $(FLAT_INPUTS) constraints/ibuf_top.sdc scripts/flat_timing.tcl scripts/flat_timing.py
	FLAT_LIBERTY_SS="$(call flat_liberty,SS)" FLAT_LIBERTY_FF="$(call flat_liberty,FF)" \
	    $(PYTHON_EXE) scripts/flat_timing.py --top $(FLAT_TOP) --slice $(FLAT_SLICE) --sdc constraints/ibuf_top.sdc \
	    --macro-liberty "$(foreach macro,$(TARGET_MACROS),$(ASAP7_LIB)/$(macro).lib)" --report $(FLAT_TOP)/report.json \
	    --out $(FLAT_FOLDER) --corners $(FLAT_CORNERS) --jobs 1 --threads 4 $(FLAT_OPTIONS)

# Show that a flat run fails on a missing parasitics file, on an output left without a delay in
# either mode, and in shift on axi_clk once test_mode no longer blocks it
FLAT_FAULT_FOLDER = $(FLOW_BUILD)/targets/flat_fails
flat_failure = if FLAT_LIBERTY_SS="$(call flat_liberty,SS)" $(PYTHON_EXE) scripts/flat_timing.py --top $(FLAT_TOP) --slice $(1) --sdc $(2) \
                   --macro-liberty "$(foreach macro,$(TARGET_MACROS),$(ASAP7_LIB)/$(macro).lib)" --report $(FLAT_TOP)/report.json \
                   --out $(FLAT_FAULT_FOLDER)/$(3) --modes $(5) --corners SS --jobs 1 --threads 4 > $(FLAT_FAULT_FOLDER)/$(3).log 2>&1; then \
                   echo "$(3): flat timing passed a bad input"; exit 1; fi; \
               grep -E "$(4)" $(FLAT_FAULT_FOLDER)/$(3).log && echo "$(3): failed as it should"
.PHONY: flow-flat-timing-fails
flow-flat-timing-fails: $(FLAT_INPUTS) constraints/ibuf_top.sdc scripts/flat_timing.tcl scripts/flat_timing.py
	mkdir -p $(FLAT_FAULT_FOLDER)/no_spef/layout
	cp $(FLAT_SLICE)/layout/final.v $(FLAT_FAULT_FOLDER)/no_spef/layout/final.v
	$(call flat_failure,$(FLAT_FAULT_FOLDER)/no_spef,constraints/ibuf_top.sdc,missing_spef,check flat_inputs_func_SS FAIL +cannot read .*SS.spef,func)
	grep -v "set_output_delay.*outputs up_" constraints/ibuf_top.sdc > $(FLAT_FAULT_FOLDER)/unconstrained.sdc
	$(call flat_failure,$(FLAT_SLICE),$(FLAT_FAULT_FOLDER)/unconstrained.sdc,unconstrained,check flat_constrained_func_SS FAIL,func)
	$(call flat_failure,$(FLAT_SLICE),$(FLAT_FAULT_FOLDER)/unconstrained.sdc,unconstrained_shift,check flat_constrained_shift_SS FAIL,shift)
	grep -m1 -E "up_" $(FLAT_FAULT_FOLDER)/unconstrained_shift/check_setup_shift_SS.rpt
	sed 's/get_ports {test_mode scan_en}\]$$/get_ports scan_en]/' constraints/ibuf_top.sdc > $(FLAT_FAULT_FOLDER)/unblocked.sdc
	if cmp -s constraints/ibuf_top.sdc $(FLAT_FAULT_FOLDER)/unblocked.sdc; then echo "test_mode was not freed"; exit 1; fi
	$(call flat_failure,$(FLAT_SLICE),$(FLAT_FAULT_FOLDER)/unblocked.sdc,unblocked_shift,check flat_constrained_shift_SS FAIL,shift)
	grep -E "Clock port axi_clk is not declared in shift, yet [0-9]+ arcs that it reaches are open" $(FLAT_FAULT_FOLDER)/unblocked_shift/shift_SS.log
	@echo "Flat timing failed on every bad input, as it should"
