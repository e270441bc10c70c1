# Top flow settings

export DESIGN_NAME = ibuf_top
export DESIGN_NICKNAME = ibuf_top
include $(IBUF_ROOT)/flow/common.mk

# Sources, with the slices as hardened blocks
export VERILOG_FILES = $(filter-out %/ibuf_clock_gate.sv,$(wildcard $(IBUF_ROOT)/rtl/common/*.sv)) \
                       $(IBUF_ROOT)/flow/cells/ibuf_clock_gate.v \
                       $(sort $(wildcard $(IBUF_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(IBUF_ROOT)/rtl/slice/*.sv))
export SYNTH_BLACKBOXES = ibuf_slice
export SYNTH_CANONICALIZE_TCL = $(IBUF_ROOT)/flow/top/canonicalize.tcl
export SDC_FILE = $(IBUF_ROOT)/constraints/ibuf_top.sdc

# Slice views from the placed slice
SLICE_VIEW_DIR ?= $(WORK_HOME)/ibuf_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/ibuf_slice.lef
# Synthesis takes the slice from its RTL as a black box. That RTL names the memories, so their views are read too.
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(KIT_LIB)/$(macro).lib)

# Both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/ibuf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/ibuf_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: two rows of four slices around the spine, with rows for the port buffers at the die's edges
export TOP_CHANNEL = 10.8
export TOP_SPINE_DENSITY = 0.45
export TOP_SPINE_MIN = 76
export TOP_EDGE_BAND = 3.24
export TOP_END_BAND = 8.64
export TOP_CORE_MARGIN = 1.08
export TOP_BUMP_PITCH = 50
export TOP_BUMP_SIZE = 20

# Power grid: M7 straps of each net every 1.8 um, and an M8 and M9 mesh of 2 um straps (the widest
# that the deck allows) with one of each net every 6.25 um, so that each 20 um pad covers three of
# its own. The top's signals leave M7 nearly empty, and the mesh carries most of the drop.
export TOP_M7_WIDTH = 0.544
export TOP_M7_PITCH = 1.8
export TOP_MESH_WIDTH = 2.0
export TOP_MESH_PITCH = 6.25

# The core grid's M5 and M6 straps and its rails stop this far (um) from the slices
export TOP_SLICE_GRID_HALO = 1

# Placement, with each configuration stage held within 20 um of its slice's configuration pins
export PLACE_DENSITY = 0.55
export TOP_STAGE_DEPTH = 20
export TOP_STAGE_MARGIN = 10
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# Rows are cut 6 um beside the slices, so the channels hold no cells.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1

# test_mode tree: loads clustered within 40 um, and a repeater every 120 um, since an unbuffered
# wire of the estimate's resistance and capacitance passes the 320 ps slew limit at about 200 um
export TOP_TEST_MODE_BUFFER = BUFx4_ASAP7_75t_L
export TOP_TEST_MODE_RADIUS = 40
export TOP_TEST_MODE_STEP = 120

# Routing: M1 to M7 for signals, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
