# Top settings for ORFS synthesis

export DESIGN_NAME = ibuf_top
export DESIGN_NICKNAME = ibuf_top
include $(IBUF_ROOT)/flow/common.mk

# Sources, with the slices as hardened blocks
export VERILOG_FILES = $(filter-out %/ibuf_clock_gate.sv,$(wildcard $(IBUF_ROOT)/rtl/common/*.sv)) \
                       $(IBUF_ROOT)/flow/cells/ibuf_clock_gate.v \
                       $(sort $(wildcard $(IBUF_ROOT)/rtl/top/*.sv)) \
                       $(IBUF_ROOT)/rtl/slice/ibuf_slice.sv
export SYNTH_BLACKBOXES = ibuf_slice
export SDC_FILE = $(IBUF_ROOT)/constraints/ibuf_top.sdc

# Slice views from the placed slice
SLICE_VIEWS = $(WORK_HOME)/results/asap7/ibuf_slice/$(FLOW_VARIANT)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/ibuf_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/ibuf_slice_slow.lib

# Both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ibuf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ibuf_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.* ibuf_slice

# Floorplan: two rows of four slices around the spine
export TOP_CHANNEL = 10.8
export TOP_SPINE_DENSITY = 0.45
export TOP_SPINE_MIN = 60
export TOP_CORE_MARGIN = 2.16
export TOP_BUMP_PITCH = 50

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Routing: M1 to M7 for signals, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
