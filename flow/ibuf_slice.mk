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

# Keep registers out of the memories' read ports
# A read address register merged into a port comes back from memory_map as a copy with a
# generated name, which the rtl check of sign-off cannot pair with the RTL register.
export SYNTH_ARGS += -nordff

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

# Floorplan: 54% of the routed core in cells and macros, near 4:3 unless the SRAM band needs more width
# Cells grew by 1.30 from the scan netlist to the clock tree with hold buffers (5,417 to 7,046 um2),
# and routing repair adds more, so the core is sized for 1.35 times the scan netlist's cell area.
export SLICE_UTILIZATION = 0.54
# Fixed core of the slice, from the sizing at 54% of the revised RTL (die 225.72 x 170.1 um)
export SLICE_CORE_WIDTH = 223.020
export SLICE_CORE_HEIGHT = 167.400
export SLICE_CELL_GROWTH = 1.35
export SLICE_CORE_MARGIN = 1.35

# Macros: SRAM pairs around 15 um bank channels, pass-through strips at both ends
export SLICE_BANK_CHANNEL = 15
export SLICE_PAIR_GAP = 2
export SLICE_STRIP_WIDTH = 10
# The pass-through registers of a row stand 1.62 um apart (30 sites), not abutted: packed side by side they
# filled their rows at both ends of the south band, and the last routing violations of slice-close-7e,
# slice-close-10 and slice-close-11 lay there, while the rest of the band held almost no cells.
export SLICE_STRIP_GAP = 1.62
export SLICE_NORTH_BAND = 42
export SLICE_SOUTH_BAND = 20
export SLICE_NORTH_GAP = 4
export SLICE_CLASS_SLOT = 3
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid: M5 straps for the rows, M6 straps (the pins) every 2.7 um, and wide M5 straps over the macros
# A register file draws about 10 mA on 8.4 um of width, which sets the M6 pitch and the macros' straps.
# M6 is 0.16 um wide, since at 0.288 um the straps took the tracks at the pass-through strips.
export SLICE_GRID_M5_WIDTH = 0.12
export SLICE_GRID_M5_SPACING = 0.072
export SLICE_GRID_M5_PITCH = 5.4
export SLICE_GRID_M6_WIDTH = 0.16
export SLICE_GRID_M6_SPACING = 0.096
export SLICE_GRID_M6_PITCH = 2.7
export SLICE_GRID_MACRO_M5_WIDTH = 0.312
export SLICE_GRID_MACRO_M5_SPACING = 0.072
export SLICE_GRID_MACRO_M5_PITCH = 2.7

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# One free site on each side of every cell at each legalization. Without it (slice-close-10) the
# router's last thousand violations lay where legalization had packed cells to 61 to 69% over
# 12 x 10 um (the end strips, the queue occupancies' clock gates), while most of the south band
# below the SRAMs held almost no cells, and each routing pass took 34 to 59 minutes there.
export DETAIL_PAD_SITES = 1

# Bins of 6 um above 55% cell density after the tree and after repair at global routing: their
# logic cells with 60 ps of setup slack or more get 2 more free sites on each side each round, for up
# to 4 rounds, while registers, clock cells and the more critical cells stay put. In slice-close-12
# the worst bin went from 73.6% to 61.4% after the tree, with setup after repair unchanged at -63.0 ps;
# spreading every cell (slice-close-12a) reached 59.7% but -187.3 ps.
export SLICE_SPREAD_BIN = 6
export SLICE_SPREAD_LIMIT = 55
export SLICE_SPREAD_PAD = 2
export SLICE_SPREAD_ROUNDS = 4
export SLICE_SPREAD_KEEP_SLACK = 60

# Routing: M1 to M6 for signals and supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Global routing's share of M2 and M3 held back for pin access (the platform holds 0.25)
export SLICE_GRT_M2_ADJUSTMENT = 0.45
export SLICE_GRT_M3_ADJUSTMENT = 0.4

# Scan chains: buffers at the ports, 5.4 um bands for the snake through each stripe
export SLICE_SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SLICE_SCAN_BAND = 5.4

# Clock tree: BUFx12 only, macro clock pins 50 ps ahead of their registers at the slow corner,
# gated branches within 15 ps of the free registers' mean, 10 ps of hold margin
export SLICE_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# Clock sinks beyond 50 um of their fan-out buffer get a buffer of their own
export SLICE_CLOCK_FAR_SINK = 50
# A clock gate with this many registers or fewer gets one tree buffer
export SLICE_CLOCK_SMALL_GATE = 16
# Free sites on each side of such a gate and its buffer
export SLICE_CLOCK_GATE_PAD = 6
export SLICE_CLOCK_LATE_LEAF = 30
export SLICE_CLOCK_LATE_REACH = 80
export SLICE_MACRO_CLOCK_LEAD = 50
# The west pass-through registers' branch leads the registers' mean at the fast corner, in place of hold buffers
export SLICE_EARLY_GATES = u_passthrough.west_gate.latch
export SLICE_EARLY_GATE_LEAD = 80
# The reader's start registers, which the take reaches and which drive no pin, are clocked later
export SLICE_LATE_REGISTERS = u_readout.descriptor_wait* u_readout.packet_uplink* \
                              u_readout.descriptor_next* u_readout.prefetch_have* u_readout.prefetch_granted* \
                              u_readout.words_left*
export SLICE_LATE_REGISTER_DELAY = 50
# The offer and next-offer registers and in_ready's first registers (the list pointer, and the word count
# whose compare forms the padding cycle), which feed outputs with short budgets, are clocked earlier; only
# registers on the free tree may be named (the read-out data's are gated)
export SLICE_EARLY_REGISTERS = u_readout.offer_valid* u_readout.offer_length* u_readout.offer_port* \
                               u_readout.offer_class* u_readout.offer_next_valid* u_readout.offer_next_length* \
                               u_readout.ro_valid* u_ingress.next_list* \
                               u_ingress.word_index* u_ingress.word_final*
export SLICE_EARLY_REGISTER_LEAD = 80
export SLICE_GATE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export SLICE_GATE_BALANCE_TOLERANCE = 15
export SLICE_GATE_DELAY_ROUNDS = 4
export SLICE_HOLD_MARGIN = 10

# Hold repair may add buffers up to 5% of the instances: beyond about 2,700 it kept adding them on
# the scan paths without reducing the total miss
export SLICE_HOLD_BUFFER_PERCENT = 5
export SLICE_ROUTE_HOLD_BUFFER_PERCENT = 1

# Setup repair after the tree and after global routing
# Each pass takes about 12 s on the whole slice.
export SLICE_SETUP_ITERATIONS = 20

# Global routing fails on any overflow left after 20 extra iterations
export SLICE_CONGESTION_ITERATIONS = 20

# Detailed routing stops after 30 passes, and the ECO stage's routing takes what is left
# In slice-close-13 (pass-through registers spread, twelve threads) the first four passes took 12, 21, 15
# and 16 minutes and left 19,852, 3,468, 2,759 and 849 violations, with a peak of 27.4 GB.
# Routing is one stage: a second detailed_route on routed wires rips up and routes every net again in
# its first three passes, as the first call does (slice-close-13: 11.5 min and 1,621 violations in its
# first pass, from 849), so a stage that goes on from saved wires gains nothing.
export SLICE_ROUTE_ITERATIONS = 30
# Routing again after antenna repair starts from the routed wires and needs few passes
export SLICE_ANTENNA_ROUTE_ITERATIONS = 10
# Nets that sign-off's LVS of slice-close-17 found open at an SRAM macro's pin, where the
# router had reported no violation; the patch stage joins them to the pin
export SLICE_PATCH_JOIN_NETS = net14791 net16095
