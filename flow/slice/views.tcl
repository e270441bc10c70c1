# Slice abstract and timing views for the top

set view_folder $::env(VIEW_FOLDER)
file mkdir $view_folder
set corner $::env(VIEW_CORNER)

# Load one corner only, or every view gets the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {$corner ne "none"} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $library
    }
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_INPUT)

# Write the abstract, with the supply straps on M6 as pins
if {$corner in {none slow}} {
    write_abstract_lef -bloat_occupied_layers $view_folder/ibuf_slice.lef
    puts "Abstract from $::env(VIEW_INPUT) in $view_folder/ibuf_slice.lef"
}
if {$corner eq "none"} {
    exit
}

# Read the constraints without port drivers, which write_timing_model would add to every arc
# Budgets follow the built tree when the view comes from a database after it.
set ::env(IBUF_VIEWS) 1
set ::clock_tree_built [expr {[info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE)}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ibuf_slice_$corner $view_folder/ibuf_slice_$corner.lib
puts "Timing view for the $corner corner in $view_folder/ibuf_slice_$corner.lib"
