# Open a stage's database with both corners

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Read slow and fast libraries
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}

# Read the previous stage
read_db [file join $::env(RESULTS_DIR) $stage_input]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep free sites beside each cell wherever this level legalizes, if its settings ask for it
if {[info exists ::env(DETAIL_PAD_SITES)] && $::env(DETAIL_PAD_SITES) > 0} {
    set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
}
