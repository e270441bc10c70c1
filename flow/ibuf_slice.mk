# Slice settings for ORFS synthesis

export DESIGN_NAME = ibuf_slice
export DESIGN_NICKNAME = ibuf_slice
include $(IBUF_ROOT)/flow/common.mk

# Sources, with the clock gate wrapper on its library cell
SLICE_RTL ?= $(sort $(wildcard $(IBUF_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(filter-out %/ibuf_clock_gate.sv,$(wildcard $(IBUF_ROOT)/rtl/common/*.sv)) \
                       $(IBUF_ROOT)/flow/cells/ibuf_clock_gate.v \
                       $(SLICE_RTL)
export SDC_FILE = $(IBUF_ROOT)/constraints/ibuf_slice.sdc

# Buffer SRAMs and register files
SLICE_MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(KIT_LEF)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(KIT_LIB)/$(macro).lib)

# Both corners, with the macros' typical views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*
