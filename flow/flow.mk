# Physical design flow, included by the top Makefile

IBUF_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = build/flow
NUM_CORES ?= 4
export IBUF_ROOT NUM_CORES

# DFFHQx4 has no scan twin, and the platform resets this list
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(IBUF_ROOT)/$(FLOW_BUILD) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(IBUF_ROOT)/flow/ibuf_slice.mk
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(IBUF_ROOT)/flow/ibuf_top.mk

SLICE_SYNTH = $(FLOW_BUILD)/results/asap7/ibuf_slice/base/1_synth.odb
TOP_SYNTH = $(FLOW_BUILD)/results/asap7/ibuf_top/base/1_synth.odb

.PHONY: flow-synth-slice flow-synth-top
flow-synth-slice:
	$(SLICE_ORFS) synth
flow-synth-top:
	$(TOP_ORFS) synth
