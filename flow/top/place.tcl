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

# Keep the configuration bus and the AXI slave in the middle of the spine
# The bus registers drive all eight slices, whose pins span the die wherever the registers sit, so wire
# length alone pulls them to the AXI port at the east end, 850 um from the west slices. The slave goes
# with them, because its port budget leaves 1.1 ns for the wire from the east end.
set half [expr {round($::env(TOP_CONFIG_WIDTH) / 2.0 * $dbu)}]
set middle [expr {($west + $east) / 2}]
set region [odb::dbRegion_create $block control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $half}] $bottom [expr {$middle + $half}] $top
set group [odb::dbGroup_create $region control]
foreach inst [$block getInsts] {
    if {[string match configuration.* [$inst getName]] || [string match axi.* [$inst getName]]} {
        $group addInst $inst
    }
}
puts [format "Configuration bus and AXI slave: %d cells from x %.1f to %.1f um" [llength [$group getInsts]] \
    [expr {double($middle - $half) / $dbu}] [expr {double($middle + $half) / $dbu}]]

# Place with timing and routability in view
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Connect the placer's new buffers to the supplies
global_connect

write_db $::env(RESULTS_DIR)/7_global.odb
