# Top floorplan and bump map

set stage_input 1_synth.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Sum the spine's own cells and find the slice outline
set spine_cells 0.0
set slice_master ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set slice_master $master
    } else {
        set spine_cells [expr {$spine_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
puts [format "Spine cells %.0f um2, slice %.3f x %.3f um" $spine_cells $slice_width $slice_height]

# Size the core: four slices and three channels wide, two slices and the spine high
# The slice pitch is rounded up to 0.432 um as in the slice placement.
# Both sizes are rounded up to 2.16 um, which is a whole number of sites, rows and M4 and M5 tracks.
set channel $::env(TOP_CHANNEL)
set end_band $::env(TOP_END_BAND)
set edge_band $::env(TOP_EDGE_BAND)
set pitch [expr {ceil(($slice_width + $channel) / 0.432) * 0.432}]
set core_width [expr {3 * $pitch + $slice_width + 2 * $end_band}]
set spine [expr {max($spine_cells / $::env(TOP_SPINE_DENSITY) / $core_width, $::env(TOP_SPINE_MIN))}]
set core_height [expr {2 * $slice_height + $spine + 2 * $edge_band}]
set core_width [expr {ceil($core_width / 2.16) * 2.16}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set margin $::env(TOP_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Write the bump map: a 50 um array over the die, VDD and VSS in a checkerboard
set pitch $::env(TOP_BUMP_PITCH)
set columns [expr {int(floor($die_width / $pitch))}]
set rows [expr {int(floor($die_height / $pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set map [open $::env(RESULTS_DIR)/bumps.csv w]
puts $map "bump,net,x_um,y_um"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        puts $map [format "B%d_%d,%s,%.3f,%.3f" $row $column $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
}
close $map
puts "Bump map: $rows x $columns bumps in $::env(RESULTS_DIR)/bumps.csv"

# Drop buffers that synthesis left on ports
remove_buffers

write_db $::env(RESULTS_DIR)/2_floorplan.odb
