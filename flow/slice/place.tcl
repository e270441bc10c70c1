# Slice global placement

set stage_input 6_taps.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set core [$block getCoreArea]

# Find the row that holds a height, with its orientation
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            return $row
        }
    }
    error "no row at $y"
}

# Place one register of a strip beside its pin, side by side in its row
# Pins stand about 0.072 um apart and rows 0.27 um, so three or four bits share a row, SLICE_STRIP_GAP apart.
proc place_beside {register pin side} {
    global block core site_width used
    set inst [sta::sta_to_db_inst $register]
    set pin_box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    set row [row_at [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set y [[$row getBBox] yMin]
    set column [expr {[dict exists $used $side,$y] ? [dict get $used $side,$y] : 0}]
    dict set used $side,$y [expr {$column + 1}]
    set width [[$inst getMaster] getWidth]
    # Leave the sites that legalization keeps free beside each cell, and the strip's own gap
    set gap [expr {2 * $::env(DETAIL_PAD_SITES) * $site_width + \
                   round($::env(SLICE_STRIP_GAP) * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
    set x [expr {$side eq "west" ? [$core xMin] + 2 * $site_width + $gap + $column * ($width + $gap) \
                                 : [$core xMax] - 2 * $site_width - $gap - ($column + 1) * $width - $column * $gap}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Keep the scan flops of a set of cells
proc registers {cells} {
    set found {}
    foreach cell $cells {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

# Put the pass-through stages in strips at the west and east ends, each register at its bit's height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set used {}
set placed 0
foreach pin [get_ports {pt_in_valid pt_in_data[*]}] {
    set bit [string map {pt_in pt_out} [get_full_name $pin]]
    set west [registers [get_fanout -from $pin -flat -endpoints_only -only_cells]]
    set east [registers [get_fanin -to [get_ports $bit] -flat -startpoints_only -only_cells]]
    if {[llength $west] != 1 || [llength $east] != 1} {
        error "[get_full_name $pin] reaches [llength $west] registers and $bit [llength $east]"
    }
    place_beside $west $pin west
    place_beside $east [get_ports $bit] east
    incr placed
}
puts "Placed $placed pass-through bits in the end strips"

# Place with timing and routability in view
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Connect the placer's new buffers to the supplies
global_connect

write_db $::env(RESULTS_DIR)/7_global.odb
