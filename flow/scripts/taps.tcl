# Tap cells

set stage_input 5_grid.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Cut rows around macros and tap every row
# The kit allows 30 um from a tap, so 25 keeps a margin for cells at the ends of short rows.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Connect the new cells to the supplies
global_connect

write_db $::env(RESULTS_DIR)/6_taps.odb
