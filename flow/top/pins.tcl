# Top pin placement

set stage_input 3_macros.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Find the slices in index order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_slice"} {
        regexp {(\d+)} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]

# Centre of a slice pin in microns
proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Put each MAC lane straight over its slice's ingress pin, on the die edge beyond the slice
set lanes {
    mac_valid in_valid 1 mac_ready in_ready 1 mac_sop in_sop 1 mac_eop in_eop 1
    mac_data in_data 256 mac_length in_length 14 mac_port in_port 3 mac_class in_class 3
}
foreach slice $slices {
    regexp {(\d+)} [$slice getName] -> index
    set y [expr {$index < 4 ? $die_height : 0}]
    foreach {port pin width} $lanes {
        for {set bit 0} {$bit < $width} {incr bit} {
            set slice_pin [expr {$width == 1 ? $pin : "$pin\[$bit\]"}]
            lassign [pin_centre $slice $slice_pin] x
            place_pin -pin_name "$port\[[expr {$index * $width + $bit}]\]" -layer M5 -location [list $x $y] \
                -pin_size {0.024 0.192} -force_to_die_boundary
        }
    }
}

# Put each egress bit at its slice pin's height: in on the west edge, out on the east edge
foreach {row first last} {0 0 3 1 4 7} {
    foreach {port pin slice x} [list pt_in pt_in [lindex $slices $first] 0 pt_out pt_out [lindex $slices $last] $die_width] {
        lassign [pin_centre $slice ${pin}_valid] -> y
        place_pin -pin_name "${port}_valid\[$row\]" -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
        for {set bit 0} {$bit < 512} {incr bit} {
            lassign [pin_centre $slice "${pin}_data\[$bit\]"] -> y
            place_pin -pin_name "${port}_data\[[expr {512 * $row + $bit}]\]" -layer M4 -location [list $x $y] \
                -pin_size {0.192 0.024} -force_to_die_boundary
        }
    }
}

# Find the spine between the rows
set spine_bottom [expr {double([[[lindex $slices 4] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[lindex $slices 0] getBBox] yMin]) / $dbu}]
set spine [format "%.3f-%.3f" $spine_bottom $spine_top]
puts "Spine from $spine um"

# Collect ports by pattern
proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Uplinks, core clock, core reset and test at the spine's west end, AXI at its east end
set_io_pin_constraint -region left:$spine -pin_names [ports up_* core_clk core_rst_n test_mode scan_*]
set_io_pin_constraint -region right:$spine -pin_names [ports s_axi_* axi_clk axi_rst_n]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/4_pins.odb
