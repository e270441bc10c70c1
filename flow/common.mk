# Shared ORFS settings for both levels

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner with Kogge-Stone adders and no ABC pre-pass
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# LVT first, so flops and clock buffers come from it
export ASAP7_USE_VT = LVT RVT SLVT

# Macros in the kit's platform folder
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
