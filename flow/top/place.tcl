# Top global placement

set stage_input 6_taps.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Place with timing and routability in view
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Connect the placer's new buffers to the supplies
global_connect

write_db $::env(RESULTS_DIR)/7_global.odb
