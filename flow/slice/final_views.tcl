# Slice abstract and timing views from the final database

set view_folder $::env(VIEW_FOLDER)
file mkdir $view_folder
set corner $::env(VIEW_CORNER)

# Load one corner only, or every view gets the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {$corner eq "typical"} {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract once, with the supply straps on M6 as pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_folder/ibuf_slice.lef
    puts "Abstract in $view_folder/ibuf_slice.lef"
}

# Read the constraints without port drivers, which write_timing_model would add to every arc
set ::env(IBUF_VIEWS) 1
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)

write_timing_model -library_name ibuf_slice_$corner $view_folder/ibuf_slice_$corner.lib
puts "Timing view for the $corner corner in $view_folder/ibuf_slice_$corner.lib"
