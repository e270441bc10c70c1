# Slice global placement

set stage_input 6_taps.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set core [$block getCoreArea]
set strip [expr {round($::env(SLICE_STRIP_WIDTH) * $dbu)}]

# Keep a pass-through stage in a strip at one end of the slice
proc fence {name cells x1 x2} {
    global block core
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 [$core yMin] $x2 [$core yMax]
    foreach cell $cells {
        $region addInst [sta::sta_to_db_inst $cell]
    }
    puts "Fence $name holds [llength $cells] registers"
}

# Fence the first stage at the west end and the second at the east end
set first_stage [get_fanout -from [get_ports pt_in_*] -flat -endpoints_only -only_cells]
set second_stage [get_fanin -to [get_ports pt_out_*] -flat -startpoints_only -only_cells]
fence pass_west $first_stage [$core xMin] [expr {[$core xMin] + $strip}]
fence pass_east $second_stage [expr {[$core xMax] - $strip}] [$core xMax]

# Place with timing and routability in view
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Connect the placer's new buffers to the supplies
global_connect

write_db $::env(RESULTS_DIR)/7_global.odb
