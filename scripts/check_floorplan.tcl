# Slice floorplan and scan checks

# Targets from the plan
set target_utilization 54.0
set utilization_tolerance 4.0
set top_layer M6
set keepout 2.0
set bank_channel 15.0
set chains 8

set failures 0
proc verdict {name passed detail} {
    puts [format "check %-22s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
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

# Check the routing layers in the settings and in the layout
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
foreach key {MAX_ROUTING_LAYER} {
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
verdict routing_layers [expr {[llength $faults] == 0}] "top layer $top_layer[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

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
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance && $planned == $target_utilization}] \
    [format "%.1f%% placed, %.1f%% planned, target %.1f%% within %.1f points" $utilization $planned $target_utilization $utilization_tolerance]

# Check the keep-out around every macro against rows and cells
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($keepout * $dbu)}]
set faults {}
foreach setting_key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {[setting $setting_key] < $keepout} {
        lappend faults "$setting_key is [setting $setting_key]"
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
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps $zone [corners [$inst getBBox]]]} {
            lappend faults "[$inst getName] near [$macro getName]"
        }
    }
}
verdict keepouts [expr {[llength $faults] == 0}] "$keepout um around [llength $macros] macros[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

# Check each pin's edge
set edges {
    in_* bottom
    core_clk top rst_n top test_mode top scan_* top offer_* top take* top ro_* top cfg_* top
    pt_in_* left
    pt_out_* right
}
set die [$block getDieArea]
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr {[$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
    if {$expected eq "" || $side ne $expected} {
        lappend faults "$name on $side, expected [expr {$expected eq "" ? "none" : $expected}]"
    }
    incr placed
}
verdict pin_edges [expr {[llength $faults] == 0}] "$placed pins[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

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
verdict pass_through_heights [expr {[llength $faults] == 0 && $bits == 513}] "$bits bits[expr {[llength $faults] ? ", misaligned: [join [lrange $faults 0 4] {, }]" : ""}]"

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
verdict sram_pairs [expr {[llength $faults] == 0}] "[expr {[llength $srams] / 2}] pairs[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

# Check that the register files sit in the north band
set faults {}
set count 0
foreach macro $macros {
    if {[string match fakeregfile_* [[$macro getMaster] getName]]} {
        incr count
        if {[[$macro getBBox] yMin] < $band_top} {
            lappend faults "[$macro getName] below the SRAM band's top"
        }
    }
}
verdict regfiles_north [expr {[llength $faults] == 0 && $count == 5}] "$count register files[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"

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
verdict scan_ports [expr {[llength $faults] == 0}] "$chains chains[expr {[llength $faults] ? ", missing or wrong: [join $faults {, }]" : ""}]"

# Check that every flop has a scan twin in the library
set faults {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
        if {![regexp {^(DFFHQNx[123]|DFFLQNx[123]|SDF[HL]x[1-4])_ASAP7} $master]} {
            dict incr faults $master
        }
    }
}
verdict scan_twins [expr {[dict size $faults] == 0}] "$flops flops[expr {[dict size $faults] ? ", without a twin: $faults" : ""}]"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "All checks passed"
