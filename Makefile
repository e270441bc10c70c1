# Kamacite-IBUF build and checks

SHELL := /bin/bash
LEVELS := ibuf_slice ibuf_top
SIGNOFF_OUT := build/signoff

.PHONY: all test test-function test-mutants test-model test-early lock signoff help

all: test

-include flow/flow.mk

# Project lock
lock:
	signoff lock

# Design rules and testbenches, both levels
test-function:
	@set -e; for level in $(LEVELS); do \
	  echo "== $$level: lock, design, bench"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.function; \
	done

# Mutants, both levels
test-mutants:
	@set -e; for level in $(LEVELS); do \
	  echo "== $$level: mutants"; \
	  signoff run signoff/$$level.toml --only mutants --out $(SIGNOFF_OUT)/$$level.mutants; \
	done

# Reference model against the slice RTL
test-model:
	python3 tests/compare_model.py

# Constraints and taps before routing
test-early: flow-early

test: lock test-function test-mutants test-model flow-ci test-early floorplan-check
