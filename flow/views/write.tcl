# Hand-off views of one level

set level $::env(DESIGN_NAME)
set folder $::env(VIEW_FOLDER)
file mkdir $folder
set input $::env(RESULTS_DIR)/$::env(VIEW_INPUT)
set step $::env(VIEW_STEP)
if {$step ni {netlist corner sdc}} {
    error "VIEW_STEP is $step, expected netlist, corner or sdc"
}
if {$::env(VIEW_PARASITICS) ni {extract placement}} {
    error "VIEW_PARASITICS is $::env(VIEW_PARASITICS), expected extract or placement"
}
set extracted [expr {$::env(VIEW_PARASITICS) eq "extract"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Write the netlist without fill, taps and decaps, as the final stage does
if {$step eq "netlist"} {
    read_db $input
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $folder/$level.v
    puts "Netlist from $::env(VIEW_INPUT) in $folder/$level.v"
    exit
}

# Write one mode's constraints with both corners loaded, as the final stage does, so that the port
# budgets name the same reference register
if {$step eq "sdc"} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    read_db $input
    if {$extracted} {
        foreach corner {slow fast} {
            read_spef -corner $corner $folder/${level}_$corner.spef
        }
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $folder/${level}_$::env(IBUF_MODE).sdc
    puts "Constraints for the $::env(IBUF_MODE) mode in $folder/${level}_$::env(IBUF_MODE).sdc"
    exit
}

# Load one corner only, or the fast timing view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $input
set timing [expr {$::env(VIEW_TIMING) eq "1"}]

# Write the abstract ahead of extraction, which rewrites the routed wires
if {$timing && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
    puts "Abstract from $::env(VIEW_INPUT) in $folder/$level.lef"
}

# Extract the routed database at this corner, or estimate the wires from the placement
# The kit has one set of extraction rules, so both corners use model 0.
if {$extracted} {
    set spef $folder/${level}_$corner.spef
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction wrote no parasitics to $spef"
    }
    puts "Parasitics for the $corner corner in $spef, [file size $spef] bytes"
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
if {!$timing} {
    exit
}

# Read the constraints without port drivers, which write_timing_model would add to every arc
set ::env(IBUF_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib
puts "Timing view for the $corner corner in $folder/${level}_$corner.lib"
