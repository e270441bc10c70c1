# Slice macro placement

set stage_input 2_scan.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.270

# Place a macro on the site and row grid, with its M4 pins on tracks
# Row height and M4 pitch meet every 2.16 um, so macros sit on that grid in y.
set track_pitch [expr {round(0.048 * $dbu)}]
proc place_on_grid {inst x y orientation} {
    global core_left core_bottom site_width row_height dbu track_pitch
    set site [expr {round($site_width * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    set left [expr {round($core_left * $dbu)}]
    set bottom [expr {round($core_bottom * $dbu)}]
    set x [expr {$left + round(($x - $core_left) * $dbu / $site) * $site}]
    set y [expr {$bottom + round(($y - $core_bottom) * $dbu / $row) * $row}]
    while {$y % $track_pitch} {
        incr y -$row
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pair the buffer SRAMs by bank, two macros sharing an address net
set srams [instances_of fakeram_256x128]
if {[llength $srams] != 8} {
    error "expected 8 fakeram_256x128, found [llength $srams]"
}
set banks {}
set paired {}
foreach sram $srams {
    if {$sram in $paired} continue
    set net [[$sram findITerm addr_in\[0\]] getNet]
    set partner ""
    foreach other $srams {
        if {$other ne $sram && $other ni $paired && [[$other findITerm addr_in\[0\]] getNet] eq $net} {
            set partner $other
            break
        }
    }
    if {$partner eq ""} break
    lappend banks [list $sram $partner]
    lappend paired $sram $partner
}

# Fall back on name order when the banks share no address net
if {[llength $banks] != 4} {
    puts "SRAMs share no address net by bank, pairing them in name order"
    set banks {}
    foreach {low high} $srams {
        lappend banks [list $low $high]
    }
}

# Place the SRAM band, pins of each pair facing its channel
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel $::env(SLICE_BANK_CHANNEL)
set pair_width [expr {2 * $sram_width + $channel}]
set gap [expr {(($core_right - $core_left) - 2 * $::env(SLICE_STRIP_WIDTH) - 4 * $pair_width) / 3.0}]
set north_band [expr {max($::env(SLICE_NORTH_BAND), ($core_top - $core_bottom - $sram_height) / 2)}]
set band_bottom [expr {$core_top - $north_band - $sram_height}]
puts "Buffer SRAMs, [format %.2f $gap] um between pairs"
set x [expr {$core_left + $::env(SLICE_STRIP_WIDTH)}]
foreach bank $banks {
    lassign $bank west east
    place_on_grid $west $x $band_bottom MY
    place_on_grid $east [expr {$x + $sram_width + $channel}] $band_bottom R0
    set x [expr {$x + $pair_width + $gap}]
}

# Place the register files along the north edge, the class table fourth from the west
# Each faces its pins toward its own logic: the class table and the tables west of it east, the
# east table west. M6 is the only free horizontal layer over a register file. With the class table
# in the middle (slice-close-14), its nets to the scheduler's logic in the east crossed the third
# descriptor table, whose M6 tracks the global route filled to 11.2 nets per um of about 12.7, and
# the last routing violations lay there. Fourth from the west, the busiest table took 10.8 (slice-close-15b).
set descriptors [instances_of fakeregfile_128x64]
set deficits [instances_of fakeregfile_64x64]
if {[llength $descriptors] != 4 || [llength $deficits] != 1} {
    error "expected 4 fakeregfile_128x64 and 1 fakeregfile_64x64"
}
set class_slot $::env(SLICE_CLASS_SLOT)
set regfiles [linsert $descriptors $class_slot $deficits]
puts "Register files"
set slot_width [expr {($core_right - $core_left) / 5.0}]
set slot 0
foreach regfile $regfiles {
    set master [$regfile getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$core_left + ($slot + 0.5) * $slot_width - $width / 2}]
    set y [expr {$core_top - $::env(SLICE_NORTH_GAP) - $height}]
    place_on_grid $regfile $x $y [expr {$slot <= $class_slot ? "MY" : "R0"}]
    incr slot
}

# Keep cells out of a ring around every macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    }
}

write_db $::env(RESULTS_DIR)/3_macros.odb
