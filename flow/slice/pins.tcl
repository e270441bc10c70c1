# Slice pin placement

set stage_input 3_macros.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set track_pitch 0.048
set track_offset 0.012
set pin_depth 0.192

# List a bus bit by bit, from bit 0 up
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Snap a coordinate to the M4 or M5 track grid
proc on_track {value} {
    global track_pitch track_offset
    expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}
}

# Spread pins in order along the north or south edge on M5
proc spread {names edge} {
    global core_left core_right die_height pin_depth
    set step [expr {($core_right - $core_left) / [llength $names]}]
    set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
    set index 0
    foreach name $names {
        set x [on_track [expr {$core_left + ($index + 0.5) * $step}]]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
        incr index
    }
    puts [format "%d pins on the %s edge, %.3f um apart" [llength $names] $edge $step]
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

# Give each pass-through bit one height on both edges, spread over the whole south band on M4
# The SRAMs block M1 to M4, so a bus at the band's height can cross them on M6 alone, and that
# overflowed global routing over the inner macro pairs. Pins on every track of a 24.6 um span then
# put five or six registers in each strip row, and their port and hold buffers were pushed to the
# strips' corners, where global routing overflowed. About two pins in three tracks leave room beside them.
set pass_in [concat pt_in_valid [bus pt_in_data 512]]
set south_bottom [expr {[$core yMin] / double($dbu) + 0.25}]
set south_top [expr {$band_bottom - $::env(MACRO_ROWS_HALO_Y) - 0.25}]
set step [expr {($south_top - $south_bottom) / ([llength $pass_in] - 1)}]
if {$step <= $track_pitch} {
    error [format "the pass-through pins would stand %.3f um apart and share M4 tracks" $step]
}
puts [format "Pass-through pins from %.3f to %.3f um, %.3f um apart" $south_bottom $south_top $step]
set index 0
foreach name $pass_in {
    set y [on_track [expr {$south_bottom + $index * $step}]]
    set partner [string map {pt_in pt_out} $name]
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    place_pin -pin_name $partner -layer M4 -location [list [expr {$die_width - $pin_depth / 2}] $y] \
        -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    incr index
}

# Put the ingress on the south edge, controls between the data halves
# The reset pin gates in_ready directly, so in_ready takes the middle of the south edge and
# rst_n sits next to the clock near the middle of the north edge, to keep that feed-through short.
set ingress_control [concat in_valid in_sop in_eop [bus in_length 14] [bus in_port 3] [bus in_class 3]]
set south [concat [bus in_data 128] $ingress_control [lrange [bus in_data 256] 128 end]]
spread [linsert $south [expr {[llength $south] / 2}] in_ready] south

# Put the spine side on the north edge, read-out first from the west
set readout [concat [bus ro_data 256] ro_valid ro_sop ro_eop [bus ro_bytes 5] [bus ro_port 3] [bus ro_class 3] ro_error ro_uplink]
set offer [concat offer_valid [bus offer_length 14] [bus offer_port 3] [bus offer_class 3] \
               offer_next_valid [bus offer_next_length 14] take take_uplink]
set control [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set config [concat cfg_valid cfg_write [bus cfg_addr 12] [bus cfg_wdata 32] cfg_ack cfg_error [bus cfg_rdata 32]]
set north [concat $readout $offer $control $config]

# Put the clock and reset pins just east of the class table, near the middle of the edge
# The class table sits below the middle of the edge and blocks M1 to M4. Global routing found no
# vertical room over it below a clock pin in the middle, and overflowed on core_clk there.
set table_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set table_right [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
}
set clock_x [expr {$table_right + $::env(MACRO_ROWS_HALO_X) + 2.0}]
set north_step [expr {($core_right - $core_left) / ([llength $north] + 2)}]
set clock_index [expr {int(ceil(($clock_x - $core_left) / $north_step - 0.5))}]
spread [linsert $north $clock_index core_clk rst_n] north
puts [format "Clock pin at %.3f um, %.3f um east of the class table" \
    [on_track [expr {$core_left + ($clock_index + 0.5) * $north_step}]] [expr {$core_left + ($clock_index + 0.5) * $north_step - $table_right}]]

# Confirm that every signal port has a pin
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "[llength $missing] ports have no pin: [lrange $missing 0 9]"
}

write_db $::env(RESULTS_DIR)/4_pins.odb
