# Kamacite-IBUF build and checks

SHELL := /bin/bash
LEVELS := ibuf_slice ibuf_top
SIGNOFF_OUT := build/signoff

.PHONY: all test test-function test-mutants test-coverage test-model test-fourstate test-early lock help signoff

all: test

-include flow/flow.mk
-include flow/reports.mk
include flow/views.mk
include tests/assertions.mk

# Compare the sign-off limits with the locked ones
lock:
	signoff lock

# Check design rules and testbenches at both levels
test-function:
	@set -e; for level in $(LEVELS); do \
	  echo "== $$level: lock, design, bench"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.function; \
	done

# Run the mutant draws at both levels
test-mutants:
	@set -e; for level in $(LEVELS); do \
	  echo "== $$level: mutants"; \
	  signoff run signoff/$$level.toml --only mutants --out $(SIGNOFF_OUT)/$$level.mutants; \
	done

# Measure line and branch coverage of the testbenches at both levels
test-coverage:
	@set -e; for level in $(LEVELS); do \
	  echo "== $$level: coverage"; \
	  signoff run signoff/$$level.toml --only coverage --out $(SIGNOFF_OUT)/$$level.coverage; \
	done

# Compare the slice RTL with the reference model
test-model:
	python3 tests/compare_model.py

# Check that no control output is unknown after reset
test-fourstate:
	python3 scripts/fourstate.py

# Run sign-off's early check on the top's synthesized netlist (flow-ci runs the slice's)
# CI places no slice, so the top has no slice views here, and paths into the slices are
# judged only by flow-early-top on the placed top.
.PHONY: flow-early-top-ci
flow-early-top-ci:
	$(TOP_ORFS) $(IBUF_ROOT)/$(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/ibuf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

test-early: flow-early-top-ci

# CI: functions, model, slice flow through global placement, early checks
test: lock test-function test-assertions test-assertions-fails test-mutants test-coverage test-model test-fourstate flow-ci flow-ci-fails flow-check-fails test-early

# Rebuild both levels to GDS, sign off each in both modes, then run the own scripts
# A level's run ends OPEN, not FAIL, when every miss stands in signoff/pending.
.PHONY: signoff-slice signoff-top signoff-scripts
signoff-slice: $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL_VIEWS)
	signoff run signoff/ibuf_slice.toml
signoff-top: $(TOP_RESULTS)/6_final.gds $(SLICE_FINAL_VIEWS)
	signoff run signoff/ibuf_top.toml
signoff-scripts:
	$(MAKE) --no-print-directory flow-scan-shift flow-scan-shift-fails flow-scan-shift-top flow-scan-shift-top-fails
	$(MAKE) --no-print-directory test-fourstate flow-bumps-check flow-rails-check-fails
	$(MAKE) --no-print-directory flow-targets flow-targets-fails
	$(MAKE) --no-print-directory flow-flat-timing flow-flat-timing-fails
signoff:
	$(MAKE) --no-print-directory signoff-slice
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-scripts
