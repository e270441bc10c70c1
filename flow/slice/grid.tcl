# Slice power grid

set stage_input 4_pins.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, and straps on M5 and M6 that are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_GRID_M5_WIDTH) -spacing $::env(SLICE_GRID_M5_SPACING) \
    -pitch $::env(SLICE_GRID_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $::env(SLICE_GRID_M6_WIDTH) -spacing $::env(SLICE_GRID_M6_SPACING) \
    -pitch $::env(SLICE_GRID_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros' M4 supply pins with M5 straps over each macro
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $halo
add_pdn_stripe -grid macros -layer M5 -width $::env(SLICE_GRID_MACRO_M5_WIDTH) -spacing $::env(SLICE_GRID_MACRO_M5_SPACING) \
    -pitch $::env(SLICE_GRID_MACRO_M5_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Cut the rails back from the macros, which pdngen runs across them since the rows are cut later
source $::env(IBUF_ROOT)/flow/scripts/trim_rails.tcl
trim_rails $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
if {[rails_over_macros] > 0} {
    error "[rails_over_macros] rail shapes still cross the macros"
}
if {[floating_rails] > 0} {
    error "[floating_rails] rail pieces have no via up from them"
}

write_db $::env(RESULTS_DIR)/5_grid.odb
