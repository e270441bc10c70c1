# Top floorplan checks

# Targets from the plan
set max_channel 12.0
set top_layer M7
set supply_layers {M8 M9}
set bump_pitch 50.0

set failures 0
proc verdict {name passed detail} {
    puts [format "check %-22s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc first {faults} {
    expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }][expr {[llength $faults] > 5 ? " and [expr {[llength $faults] - 5}] more" : ""}]" : ""}
}

# Read the flow's settings
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $file
proc setting {key} {
    if {![dict exists $::settings $key]} {
        error "setting $key is missing from $::env(CHECK_SETTINGS)"
    }
    return [dict get $::settings $key]
}
puts "Settings $::env(CHECK_SETTINGS), layout $::env(CHECK_ODB), bumps $::env(CHECK_BUMPS)"

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]

# Find the slices in index order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_slice"} {
        regexp {(\d+)} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]

# Check the rows: slices 0 to 3 mirrored in the north, 4 to 7 upright in the south, west to east
set faults {}
if {[llength $slices] != 8} {
    lappend faults "[llength $slices] slices"
} else {
    foreach {first orientation} {0 MX 4 R0} {
        set row [lrange $slices $first [expr {$first + 3}]]
        foreach slice $row {
            if {[$slice getOrient] ne $orientation} {
                lappend faults "[$slice getName] is [$slice getOrient], expected $orientation"
            }
            if {[$slice getPlacementStatus] ni {FIRM LOCKED}} {
                lappend faults "[$slice getName] is [$slice getPlacementStatus]"
            }
            if {[[$slice getBBox] yMin] != [[[lindex $row 0] getBBox] yMin]} {
                lappend faults "[$slice getName] out of its row"
            }
        }
    }
    if {[[[lindex $slices 0] getBBox] yMin] <= [[[lindex $slices 4] getBBox] yMax]} {
        lappend faults "north row not above the south row"
    }
}
verdict slice_rows [expr {[llength $faults] == 0}] "[llength $slices] slices[first $faults]"

# Measure the channels between neighbours in each row
set faults {}
set widths {}
foreach {first last} {0 3 4 7} {
    for {set index $first} {$index < $last && $index + 1 < [llength $slices]} {incr index} {
        set width [um [expr {[[[lindex $slices [expr {$index + 1}]] getBBox] xMin] - [[[lindex $slices $index] getBBox] xMax]}]]
        lappend widths [format %.3f $width]
        if {$width <= 0 || $width > $max_channel} {
            lappend faults [format "%.3f um between slices %d and %d" $width $index [expr {$index + 1}]]
        }
    }
}
verdict channels [expr {[llength $faults] == 0 && [llength $widths] == 6}] "widths [lsort -unique $widths] um, at most $max_channel[first $faults]"

# Check that each pass-through bit crosses every channel straight, at its pins' height
set faults {}
set bits 0
foreach {first last} {0 3 4 7} {
    for {set index $first} {$index < $last && $index + 1 < [llength $slices]} {incr index} {
        set west [lindex $slices $index]
        set east [lindex $slices [expr {$index + 1}]]
        foreach iterm [$west getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match pt_out_* $name]} continue
            set partner [$east findITerm [string map {pt_out pt_in} $name]]
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [$partner getNet]} {
                lappend faults "[$west getName]/$name not joined to [$east getName]"
            } elseif {[[$iterm getBBox] yMin] != [[$partner getBBox] yMin]} {
                lappend faults "[$west getName]/$name at another height"
            }
            incr bits
        }
    }
}
verdict pass_through [expr {[llength $faults] == 0 && $bits == 6 * 513}] "$bits crossings[first $faults]"

# Check each port's edge, and that each MAC lane lies over its own slice
set edges {
    up_* left core_clk left core_rst_n left test_mode left scan_* left
    s_axi_* right axi_clk right axi_rst_n right
    pt_in_* left pt_out_* right
    mac_* lane
}
set lanes {mac_valid 1 mac_ready 1 mac_sop 1 mac_eop 1 mac_data 256 mac_length 14 mac_port 3 mac_class 3}
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected none
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend faults "$name unplaced"
        continue
    }
    incr placed
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr {[$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
    if {$expected eq "lane"} {
        regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> bus bit
        set index [expr {($bit eq "" ? 0 : $bit) / [dict get $lanes $bus]}]
        set slice [lindex $slices $index]
        set expected [expr {$index < 4 ? "top" : "bottom"}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < [[$slice getBBox] xMin] || $x > [[$slice getBBox] xMax]} {
            lappend faults "$name beyond slice $index"
        }
    }
    if {$side ne $expected} {
        lappend faults "$name on $side, expected $expected"
    }
}
verdict pin_edges [expr {[llength $faults] == 0 && $placed > 0}] "$placed pins[first $faults]"

# Check the routing layers: signals to M7, supply alone above it
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
foreach key {MAX_ROUTING_LAYER} {
    if {[setting $key] ne $top_layer} {
        lappend faults "$key is [setting $key]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                dict set supply_found [[$box getTechLayer] getName] 1
            }
        }
    }
}
if {[lsort [dict keys $supply_found]] ne $supply_layers} {
    lappend faults "supply above $top_layer on [lsort [dict keys $supply_found]], expected $supply_layers"
}
verdict routing_layers [expr {[llength $faults] == 0}] "signals to $top_layer, supply on $supply_layers above it[first $faults]"

# Check the bump map: one array at the pitch, over the whole die, a checkerboard, each bump with supply pins
set bumps {}
set file [open $::env(CHECK_BUMPS)]
gets $file
while {[gets $file line] > 0} {
    lappend bumps [split $line ,]
}
close $file
set faults {}
set xs [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
set ys [lsort -real -unique [lmap bump $bumps {lindex $bump 3}]]
if {[llength $bumps] != [llength $xs] * [llength $ys]} {
    lappend faults "[llength $bumps] bumps on a [llength $xs] by [llength $ys] grid"
}
foreach axis {xs ys} size [list [um [$die dx]] [um [$die dy]]] {
    set values [set $axis]
    for {set i 1} {$i < [llength $values]} {incr i} {
        if {abs([lindex $values $i] - [lindex $values [expr {$i - 1}]] - $bump_pitch) > 0.001} {
            lappend faults "pitch [expr {[lindex $values $i] - [lindex $values [expr {$i - 1}]]}] um"
        }
    }
    if {[lindex $values 0] > $bump_pitch || $size - [lindex $values end] > $bump_pitch} {
        lappend faults "the array leaves more than one pitch of the die bare"
    }
}
set half [expr {[setting TOP_BUMP_SIZE] * $dbu / 2}]
set pins {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend faults "no $net pins"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach bump $bumps {
    lassign $bump name net x y
    set column [lsearch -real $xs $x]
    set row [lsearch -real $ys $y]
    if {$net ne [expr {($row + $column) % 2 ? "VSS" : "VDD"}]} {
        lappend faults "$name is $net"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach pin $pins {
        lassign $pin pin_net x1 y1 x2 y2
        if {$pin_net eq $net && abs(($x1 + $x2) / 2 - $x) <= $half && $y1 <= $y && $y <= $y2} {
            incr found
        }
    }
    if {!$found} {
        lappend faults "$name has no $net pin"
    }
}
verdict bumps [expr {[llength $faults] == 0 && [llength $bumps] > 0}] "[llength $bumps] bumps, [llength $pins] supply pins[first $faults]"

# Keep standard cells out of the channels
set faults {}
foreach {first last} {0 3 4 7} {
    for {set index $first} {$index < $last && $index + 1 < [llength $slices]} {incr index} {
        set west [[lindex $slices $index] getBBox]
        set east [[lindex $slices [expr {$index + 1}]] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
                lappend faults "[$inst getName] in the channel after slice $index"
            }
        }
    }
}
verdict clear_channels [expr {[llength $faults] == 0}] "no cells between slices[first $faults]"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "All checks passed"
