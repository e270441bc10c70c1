# Top global placement

set stage_input 6_taps.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Find the spine between the slice rows
set west 1e12
set east -1e12
set bottom -1e12
set top 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$inst getOrient] eq "MX"} {
        set top [expr {min($top, [$box yMin])}]
    } else {
        set bottom [expr {max($bottom, [$box yMax])}]
    }
}

# Hold each configuration stage beside its slice's configuration pins
# The stage's request and response run across the spine from register to register, and only the
# short hop from the stage to the slice carries the slice's own input and output delays.
set stage_depth [expr {round($::env(TOP_STAGE_DEPTH) * $dbu)}]
set stage_margin [expr {round($::env(TOP_STAGE_MARGIN) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {(\d+)} [$inst getName] -> index
    set pins_west 1e12
    set pins_east -1e12
    foreach iterm [$inst getITerms] {
        if {![string match cfg_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set pins_west [expr {min($pins_west, [$box xMin])}]
        set pins_east [expr {max($pins_east, [$box xMax])}]
    }
    if {[$inst getOrient] eq "MX"} {
        set edge [[$inst getBBox] yMin]
        set low [expr {$edge - $stage_depth}]
        set high $edge
    } else {
        set edge [[$inst getBBox] yMax]
        set low $edge
        set high [expr {$edge + $stage_depth}]
    }
    set region [odb::dbRegion_create $block config_stage_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$pins_west - $stage_margin}] $low [expr {$pins_east + $stage_margin}] $high
    set group [odb::dbGroup_create $region config_stage_$index]
    foreach stage_inst [$block getInsts] {
        if {[regexp "^gen_config\\\\?\\\[$index\\\\?\\\]\\.stage\\." [$stage_inst getName]]} {
            $group addInst $stage_inst
        }
    }
    puts [format "Configuration stage %d: %d cells from x %.1f to %.1f um" $index [llength [$group getInsts]] \
        [expr {double($pins_west - $stage_margin) / $dbu}] [expr {double($pins_east + $stage_margin) / $dbu}]]
    if {[llength [$group getInsts]] == 0} {
        error "configuration stage $index has no cells"
    }
}

# Place with timing and routability in view
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Connect the placer's new buffers to the supplies
global_connect

write_db $::env(RESULTS_DIR)/7_global.odb
