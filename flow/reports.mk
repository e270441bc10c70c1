# IR and timing reports from sign-off's results, included by the Makefile

SIGNOFF_BUILD ?= build/signoff
REPORT_FOLDER = build/reports
REPORT_SLICE ?= $(SIGNOFF_BUILD)/ibuf_slice
REPORT_TOP ?= $(SIGNOFF_BUILD)/ibuf_top
REPORT_FLAT ?= $(FLOW_BUILD)/targets/flat

# Drop of each level and at each slice placement, the power and workload behind it, and drop maps
# check_targets.tcl gives the sum at each placement. It exits 1 whenever the drop is over the
# limit, so its log is kept either way, and the report stops on a log that says it could not run.
.PHONY: flow-report-ir flow-report-ir-fails
flow-report-ir: scripts/reports/ir_report.py scripts/check_targets.tcl
	mkdir -p $(REPORT_FOLDER)
	$(call target_checks,ir,$(TARGET_SLICE_ODB),$(TARGET_TOP_ODB),$(REPORT_TOP)/ir) > $(REPORT_FOLDER)/targets_ir.log 2>&1 \
	    || echo "check_targets.tcl's ir check failed; the report reads its log"
	$(PYTHON_EXE) scripts/reports/ir_report.py --level ibuf_slice=$(REPORT_SLICE) --level ibuf_top=$(REPORT_TOP) \
	    --targets $(REPORT_FOLDER)/targets_ir.log --out $(REPORT_FOLDER)/ir

# Run each report once on every bad input, made from the slice's results, and require its FAIL line
REPORT_FAULTS = $(REPORT_FOLDER)/faults
report_failure = if $(1) > $(REPORT_FAULTS)/$(2).log 2>&1; then echo "$(2): the report passed a bad input"; exit 1; fi; \
                 grep -E "$(3)" $(REPORT_FAULTS)/$(2).log && echo "$(2): failed as it should"
ir_report = $(PYTHON_EXE) scripts/reports/ir_report.py --level ibuf_slice=$(1) --level ibuf_top=$(2) --targets $(3) \
            --out $(REPORT_FAULTS)/ir/out
flow-report-ir-fails: scripts/reports/ir_report.py scripts/reports/report_faults.py
	mkdir -p $(REPORT_FAULTS)
	$(PYTHON_EXE) scripts/reports/report_faults.py --ir $(REPORT_SLICE) --out $(REPORT_FAULTS)
	$(call report_failure,$(call ir_report,$(REPORT_SLICE),$(REPORT_FAULTS)/ir/no_ir,$(REPORT_FAULTS)/ir/full.log),ir_no_check,FAIL .*has no ir check)
	$(call report_failure,$(call ir_report,$(REPORT_SLICE),$(REPORT_FAULTS)/ir/stand_in,$(REPORT_FAULTS)/ir/short.log),ir_short_log,FAIL .*gives 15 placement figures)
	$(call report_failure,$(call ir_report,$(REPORT_SLICE),$(REPORT_FAULTS)/ir/stand_in,$(REPORT_FAULTS)/ir/cannot_run.log),ir_cannot_run,FAIL .*could not run)
	$(call report_failure,$(call ir_report,$(REPORT_SLICE),$(REPORT_FAULTS)/ir/stand_in,$(REPORT_FAULTS)/ir/other_slice.log),ir_other_slice,FAIL .*another slice run)
	$(call report_failure,$(call ir_report,$(REPORT_SLICE),$(REPORT_FAULTS)/ir/stand_in,$(REPORT_FAULTS)/ir/full.log),ir_power,FAIL .*adds up to)
	$(call report_failure,$(call ir_report,$(REPORT_FAULTS)/ir/no_voltage,$(REPORT_FAULTS)/ir/stand_in,$(REPORT_FAULTS)/ir/full.log),ir_no_voltage,FAIL .*VSS.voltage.csv is missing)
	@echo "The IR report failed on every bad input, as it should"

# Timing of both levels in both modes at both corners, and flat timing across them
.PHONY: flow-report-timing flow-report-timing-fails
flow-report-timing: scripts/reports/timing_report.py
	$(PYTHON_EXE) scripts/reports/timing_report.py --level ibuf_slice=$(REPORT_SLICE) --level ibuf_top=$(REPORT_TOP) \
	    --flat $(REPORT_FLAT) --out $(REPORT_FOLDER)/timing/timing_report.rst

timing_report = $(PYTHON_EXE) scripts/reports/timing_report.py --level ibuf_slice=$(1) --level ibuf_top=$(2) --flat $(3) \
                --out $(REPORT_FAULTS)/timing/out/timing_report.rst $(4)
flow-report-timing-fails: scripts/reports/timing_report.py scripts/reports/report_faults.py
	mkdir -p $(REPORT_FAULTS)
	$(PYTHON_EXE) scripts/reports/report_faults.py --timing $(REPORT_SLICE) --out $(REPORT_FAULTS)
	$(call report_failure,$(call timing_report,$(REPORT_SLICE),$(REPORT_FAULTS)/timing/no_corner,$(REPORT_FLAT)),timing_no_corner,FAIL .*func/FF/sta.tsv is missing)
	$(call report_failure,$(call timing_report,$(REPORT_SLICE),$(REPORT_FAULTS)/timing/stand_in,$(REPORT_FAULTS)/timing/no_flat),timing_no_flat,FAIL .*func_SS.log is missing)
	$(call report_failure,$(call timing_report,$(REPORT_FAULTS)/timing/cut,$(REPORT_FAULTS)/timing/stand_in,$(REPORT_FLAT)),timing_cut_table,FAIL .*sta.tsv:[0-9]+: cannot parse)
	$(call report_failure,$(call timing_report,$(REPORT_FAULTS)/timing/no_electrical,$(REPORT_FAULTS)/timing/stand_in,$(REPORT_FLAT)),timing_no_electrical,FAIL .*has no electrical check)
	$(call report_failure,$(PYTHON_EXE) scripts/reports/timing_report.py --level ibuf_slice=$(REPORT_SLICE) --root $(REPORT_FAULTS)/timing/root \
	    --out $(REPORT_FAULTS)/timing/out/timing_report.rst,timing_no_derate,FAIL .*has no cell delay derate)
	@echo "The timing report failed on every bad input, as it should"
