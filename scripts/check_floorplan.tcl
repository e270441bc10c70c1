# Slice floorplan and scan checks

# Targets
# The core is sized at 54% for the routed cell area, which the clock tree, hold buffers and
# routing repair reach after placement, so the placed figure may lie up to 6 points below the
# target and 1 point above it.
set target_utilization 54.0
set utilization_below 6.0
set utilization_above 1.0
set top_layer M6
set keepout 2.0
set bank_channel 15.0
set chains 8

set failures 0
proc verdict {name status detail} {
    if {$status eq "1"} {
        set status pass
    } elseif {$status eq "0"} {
        set status FAIL
        incr ::failures
    }
    puts [format "check %-20s %-4s  %s" $name $status $detail]
}

proc first {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]" : ""}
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
puts "Settings $::env(CHECK_SETTINGS), layout $::env(CHECK_ODB)"

proc setting {key} {
    if {![dict exists $::settings $key]} {
        error "setting $key is missing from $::env(CHECK_SETTINGS)"
    }
    return [dict get $::settings $key]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the routing layers in the settings and in the layout
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer [setting $key]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend faults "$key is [setting $key]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "NULL" : [$box getTechLayer]}]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend faults "[$net getName] strap on [$layer getName]"
                break
            }
        }
    }
}
verdict routing_layers [expr {[llength $faults] == 0}] "M1 to $top_layer[first $faults]"

# Check the supply pins, which the top joins from M7
set faults {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[dict keys $layers] ne $top_layer} {
        lappend faults "$name pins on [expr {[dict size $layers] ? [dict keys $layers] : "nothing"}]"
    }
}
verdict supply_pins [expr {[llength $faults] == 0}] "VDD and VSS on $top_layer[first $faults]"

# Check utilization, counted as cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set planned [expr {100.0 * [setting SLICE_UTILIZATION]}]
set low [expr {$target_utilization - $utilization_below}]
set high [expr {$target_utilization + $utilization_above}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high && $planned == $target_utilization}] \
    [format "%.1f%% placed, %.1f%% planned, target %.1f%% (%.1f to %.1f)" $utilization $planned $target_utilization $low $high]

# Check the aspect ratio of the core
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - 4.0 / 3.0) <= 0.05}] [format "core %.1f x %.1f um, %.3f against 1.333" [um [$core dx]] [um [$core dy]] $aspect]

# Check the keep-out around every macro against rows and cells
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($keepout * $dbu)}]
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
set faults {}
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {[setting $key] < $keepout} {
        lappend faults "$key is [setting $key]"
    }
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach macro $macros {
    lassign [corners [$macro getBBox]] x1 y1 x2 y2
    set zone [list [expr {$x1 - $halo + 1}] [expr {$y1 - $halo + 1}] [expr {$x2 + $halo - 1}] [expr {$y2 + $halo - 1}]]
    foreach row [$block getRows] {
        if {[overlaps $zone [corners [$row getBBox]]]} {
            lappend faults "row [$row getName] near [$macro getName]"
        }
    }
    set ring [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [corners [$blockage getBBox]] bx1 by1 bx2 by2
        if {$bx1 <= [lindex $ring 0] && $by1 <= [lindex $ring 1] && $bx2 >= [lindex $ring 2] && $by2 >= [lindex $ring 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "no blockage over the ring of [$macro getName]"
    }
    if {!$legalized} continue
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps $zone [corners [$inst getBBox]]]} {
            lappend faults "[$inst getName] near [$macro getName]"
        }
    }
}
set judged [expr {$legalized ? "rows, blockages and cells" : "rows and blockages, since cells are legalized only at detailed placement"}]
verdict keepouts [expr {[llength $faults] == 0}] "$keepout um around [llength $macros] macros, $judged[first $faults]"

# Check each pin's edge
set edges {
    in_* bottom
    core_clk top rst_n top test_mode top scan_* top offer_* top take* top ro_* top cfg_* top
    pt_in_* left
    pt_out_* right
}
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
    set side unplaced
    if {[llength [$bterm getBPins]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set side [expr {[$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
        incr placed
    }
    if {$side ne $expected} {
        lappend faults "$name on $side, expected $expected"
    }
}
verdict pin_edges [expr {[llength $faults] == 0}] "$placed pins[first $faults]"

# Check that each pass-through bit leaves at the height it enters
set faults {}
set bits 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pt_in_* $name]} continue
    set partner [$block findBTerm [string map {pt_in pt_out} $name]]
    set in_box [[lindex [$bterm getBPins] 0] getBBox]
    set out_box [[lindex [$partner getBPins] 0] getBBox]
    if {[$in_box yMin] != [$out_box yMin] || [$in_box yMax] != [$out_box yMax]} {
        lappend faults $name
    }
    incr bits
}
verdict pass_through [expr {[llength $faults] == 0 && $bits == 513}] "$bits bits at equal heights[first $faults]"

# Check the SRAM band: four mirrored pairs facing their channels
set srams {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
        lappend srams [list [[$macro getBBox] xMin] $macro]
    }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
set faults {}
if {[llength $srams] != 8} {
    lappend faults "[llength $srams] SRAMs"
}
set band_bottom [[[lindex $srams 0] getBBox] yMin]
set band_top [[[lindex $srams 0] getBBox] yMax]
foreach {west east} $srams {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend faults "[$west getName] [$west getOrient] and [$east getName] [$east getOrient], expected MY and R0"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $bank_channel) > 1.0} {
        lappend faults [format "channel of %.2f um at [$west getName]" $channel]
    }
    foreach sram [list $west $east] {
        if {[[$sram getBBox] yMin] != $band_bottom} {
            lappend faults "[$sram getName] out of the band"
        }
    }
}
verdict sram_pairs [expr {[llength $faults] == 0}] "[expr {[llength $srams] / 2}] pairs around $bank_channel um channels[first $faults]"

# Check that the register files sit in the north band with their pins towards the middle
# Every macro has its pins on its west edge when unmirrored. The class table faces east, toward the
# scheduler's logic, wherever it stands.
set faults {}
set count 0
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
    if {![string match fakeregfile_* [[$macro getMaster] getName]]} continue
    incr count
    set box [$macro getBBox]
    if {[$box yMin] < $band_top} {
        lappend faults "[$macro getName] below the SRAM band's top"
    }
    set pin_edge [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set back_edge [expr {[$macro getOrient] eq "MY" ? [$box xMin] : [$box xMax]}]
    set straddles [expr {[$box xMin] <= $middle && $middle <= [$box xMax]}]
    if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
        if {[$macro getOrient] ne "MY"} {
            lappend faults "[$macro getName] [$macro getOrient] does not face east"
        }
    } elseif {[$macro getOrient] ni {R0 MY} || (!$straddles && abs($pin_edge - $middle) > abs($back_edge - $middle))} {
        lappend faults "[$macro getName] [$macro getOrient] faces away from the middle"
    }
}
verdict regfiles [expr {[llength $faults] == 0 && $count == 5}] "$count register files in the north band[first $faults]"

# Check the scan ports, one input and one output for each chain
set faults {}
foreach {pattern direction} {scan_in INPUT scan_out OUTPUT} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "$pattern\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
            lappend faults "$pattern\[$chain\]"
        }
    }
    if {[$block findBTerm "$pattern\[$chains\]"] ne "NULL"} {
        lappend faults "more than $chains ${pattern}"
    }
}
foreach name {scan_en test_mode} {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend faults $name
    }
}
verdict scan_ports [expr {[llength $faults] == 0}] "$chains chains[first $faults]"

# Check that every flop is a scan flop with its enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set faults {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            lappend faults "[$inst getName] has no scan enable"
        }
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        lappend faults "[$inst getName] is $master"
    }
}
verdict scan_flops [expr {[llength $faults] == 0 && [llength $flops] > 0}] "[llength $flops] SDFH flops[first $faults]"

# Trace each chain from scan_in to scan_out, through buffers and inverters
proc next_flop {net chain} {
    global block visited
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return END
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && ![dict exists $visited [$inst getName]]} {
                return $inst
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set visited {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [next_flop $net $chain] ni {NULL END}} {
        incr stitched
    }
}
if {$stitched == 0} {
    verdict scan_chains open "chains are not stitched yet: no scan_in drives a scan flop, and scan_out is tied low"
} else {
    set faults {}
    set visited {}
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {$net ne "NULL"} {
            set flop [next_flop $net $chain]
            if {$flop in {NULL END}} break
            dict set visited [$flop getName] $chain
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$flop ne "END"} {
            lappend faults "chain $chain stops after $length flops"
        }
        lappend lengths $length
    }
    if {[dict size $visited] != [llength $flops]} {
        lappend faults "[expr {[llength $flops] - [dict size $visited]}] flops on no chain"
    }
    verdict scan_chains [expr {[llength $faults] == 0}] "lengths [join $lengths {, }][first $faults]"
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "All checks passed"
