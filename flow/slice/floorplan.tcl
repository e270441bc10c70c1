# Slice floorplan

set stage_input 1_synth.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Give each tie cell one load, then drop the buffers that synthesis left
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
remove_buffers

# Sum cell and macro areas, counting each flop as its scan twin
# The scan stage swaps every DFFHQN for an SDFH after this, so the core is sized for the larger cell here.
set cell_area 0.0
set macro_area 0.0
set flops 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Cells %.0f um2 with %d flops as scan flops, macros %.0f um2" $cell_area $flops $macro_area]

# Size the core for the target utilization of the routed slice at 4:3
set utilization $::env(SLICE_UTILIZATION)
set routed_cell_area [expr {$cell_area * $::env(SLICE_CELL_GROWTH)}]
set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * 4.0 / 3.0)}]

# Widen it if the SRAM band and the end strips need more
set sram [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set pair_width [expr {2 * $sram_width + $::env(SLICE_BANK_CHANNEL)}]
set band_width [expr {4 * $pair_width + 3 * $::env(SLICE_PAIR_GAP) + 2 * $::env(SLICE_STRIP_WIDTH)}]
set core_width [expr {max($core_width, $band_width)}]
set core_height [expr {$core_area / $core_width}]

# Raise it if the bands around the SRAMs need more
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set band_height [expr {$::env(SLICE_NORTH_BAND) + $sram_height + $::env(SLICE_SOUTH_BAND)}]
set core_height [expr {max($core_height, $band_height)}]

# Snap to the site and row grid
foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Hold the outline that the top is built around
# The sized core moved by up to 0.4 um with each synthesis, and the top's die and bump feed points
# with it. The fixed outline must still give the planned utilization within one point.
set planned [expr {($routed_cell_area + $macro_area) / ($::env(SLICE_CORE_WIDTH) * $::env(SLICE_CORE_HEIGHT))}]
puts [format "Sized core %.3f x %.3f um, fixed core %.3f x %.3f um at %.1f%% planned" \
    $core_width $core_height $::env(SLICE_CORE_WIDTH) $::env(SLICE_CORE_HEIGHT) [expr {100.0 * $planned}]]
if {$planned > $utilization + 0.01} {
    error [format "the fixed core gives %.1f%% planned utilization, over %.0f%% by more than one point" \
        [expr {100.0 * $planned}] [expr {100.0 * $utilization}]]
}
set core_width $::env(SLICE_CORE_WIDTH)
set core_height $::env(SLICE_CORE_HEIGHT)
set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% now and %.1f%% planned when routed" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * ($routed_cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

write_db $::env(RESULTS_DIR)/2_floorplan.odb
