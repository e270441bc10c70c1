# Slice abstract and timing views for the top

# Load one corner only, or every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/8_detail.odb

# Read the constraints without port drivers, which write_timing_model would add to every arc
set ::env(IBUF_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ibuf_slice_$corner $::env(RESULTS_DIR)/ibuf_slice_$corner.lib

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/ibuf_slice.lef
}
