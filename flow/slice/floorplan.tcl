# Slice floorplan

set stage_input 1_synth.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core for the target utilization at 4:3
set utilization $::env(SLICE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * 4.0 / 3.0)}]

# Widen it if the SRAM band and the end strips need more
set sram [[ord::get_db] findMaster fakeram_256x128]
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
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Drop buffers that synthesis left on ports and tie cells
remove_buffers

write_db $::env(RESULTS_DIR)/2_floorplan.odb
