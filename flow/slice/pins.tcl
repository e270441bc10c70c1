# Slice pin placement

set stage_input 3_macros.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# Collect the ports of an interface
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

# Find the SRAM band's vertical span
set band_bottom 1e9
set band_top -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set band_bottom [expr {min($band_bottom, double([$box yMin]) / $dbu)}]
        set band_top [expr {max($band_top, double([$box yMax]) / $dbu)}]
    }
}

# Give each pass-through bit one height on both edges, on every third M4 track across the band
set pass_in [concat pt_in_valid [lmap bit [lsort -integer [lmap name [ports pt_in_data*] {regsub {.*\[(\d+)\]} $name {\1}}]] {string cat "pt_in_data\[$bit\]"}]]
set track_pitch 0.048
set track_offset 0.012
set pitch [expr {3 * $track_pitch}]
set span [expr {([llength $pass_in] - 1) * $pitch}]
set first [expr {($band_bottom + $band_top - $span) / 2}]
set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
puts [format "Pass-through pins from %.3f to %.3f um" $first [expr {$first + $span}]]
set pin_size {0.192 0.024}
set index 0
foreach name $pass_in {
    set y [expr {$first + $index * $pitch}]
    set partner [string map {pt_in pt_out} $name]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name $partner -layer M4 -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
    incr index
}

# Ingress on the south edge
set_io_pin_constraint -region bottom:* -pin_names [ports in_*]

# Spine side on the north edge
set north [ports core_clk rst_n test_mode scan_* offer_* take* ro_* cfg_*]
set_io_pin_constraint -region top:* -pin_names $north

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/4_pins.odb
