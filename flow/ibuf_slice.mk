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

# Floorplan: 54% of the core in cells and macros, near 4:3 unless the SRAM band needs more width
export SLICE_UTILIZATION = 0.54
export SLICE_CORE_MARGIN = 1.35

# Macros: SRAM pairs around 15 um bank channels, pass-through strips at both ends
export SLICE_BANK_CHANNEL = 15
export SLICE_PAIR_GAP = 2
export SLICE_STRIP_WIDTH = 6
export SLICE_NORTH_BAND = 42
export SLICE_SOUTH_BAND = 20
export SLICE_NORTH_GAP = 4
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# Routing: M1 to M6 for signals and supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
