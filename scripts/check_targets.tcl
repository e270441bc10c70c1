# Area, channel, Vt and IR targets

# Targets from the plan
# The outline is set from the measured area at 54%, so the routed figure must lie within a point of it.
set target_utilization 54.0
set utilization_band 1.0
set max_channel 12.0
set max_slvt 25.0
set max_drop 3.0
set power_scale 1.25

set checks [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : {utilization channels slvt ir}}]
set failures 0
proc verdict {name passed detail} {
    puts [format "check %-18s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc input {name} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
    return $::env($name)
}

# Each database is opened once, in a database of its own, so both levels can be read in one session
set databases {}
proc block {name} {
    set path [input $name]
    if {![dict exists $::databases $path]} {
        puts "Reading $path"
        set db [odb::dbDatabase_create]
        odb::read_db $db $path
        if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
            error "$path holds no block"
        }
        dict set ::databases $path [[$db getChip] getBlock]
    }
    return [dict get $::databases $path]
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {block master} {
    return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Filler, decap and antenna cells take space the logic leaves free, so they count neither as area nor as cells
proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}
}

# Check slice utilization, cells and macros over the core
proc check_utilization {} {
    global target_utilization utilization_band
    set block [block SLICE_ODB]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        if {[$master isBlock]} {
            set macros [expr {$macros + [area $block $master]}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + [area $block $master]}]
        } else {
            set cells [expr {$cells + [area $block $master]}]
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_width [um $block [$core dx]]
    set core_height [um $block [$core dy]]
    set core_area [expr {$core_width * $core_height}]
    if {$core_area <= 0 || $cells <= 0} {
        error "the slice has no core or no cells"
    }
    set used [expr {$cells + $taps + $macros}]
    set utilization [expr {100.0 * $used / $core_area}]

    # Size the core that gives exactly the target at the present aspect ratio, and the die around it
    set ideal_area [expr {100.0 * $used / $target_utilization}]
    set aspect [expr {$core_width / $core_height}]
    set ideal_width [expr {sqrt($ideal_area * $aspect)}]
    set ideal_height [expr {sqrt($ideal_area / $aspect)}]
    set margin_x [expr {[um $block [$die dx]] - $core_width}]
    set margin_y [expr {[um $block [$die dy]] - $core_height}]
    puts [format "Slice cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f x %.1f = %.1f um2" \
        $cells $taps $macros $core_width $core_height $core_area]
    puts [format "Slice at %.1f%%: core %.1f x %.1f um (%.1f um2), outline %.1f x %.1f um" \
        $target_utilization $ideal_width $ideal_height $ideal_area [expr {$ideal_width + $margin_x}] [expr {$ideal_height + $margin_y}]]
    set low [expr {$target_utilization - $utilization_band}]
    set high [expr {$target_utilization + $utilization_band}]
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f%% vs %.1f%% (%.1f to %.1f), cells and taps %.0f + macros %.0f over core %.0f um2, outline at %.1f%% %.1f x %.1f um" \
            $utilization $target_utilization $low $high [expr {$cells + $taps}] $macros $core_area $target_utilization \
            [expr {$ideal_width + $margin_x}] [expr {$ideal_height + $margin_y}]]
}

proc label {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Find the slices of the top, in index order
proc slices {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ibuf_slice"} {
            if {![regexp {(\d+)} [$inst getName] -> index]} {
                error "slice [label $inst] has no index"
            }
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] != 8} {
        error "[llength $found] slices in the top, expected 8"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Check the channels between neighbours in each row
proc check_channels {} {
    global max_channel
    set block [block TOP_ODB]
    set slices [slices $block]
    set rows {}
    foreach slice $slices {
        dict lappend rows [[$slice getBBox] yMin] $slice
    }
    set widths {}
    set widest ""
    set worst -1.0
    set overlaps 0
    dict for {bottom row} $rows {
        set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
        for {set index 0} {$index + 1 < [llength $row]} {incr index} {
            set west [lindex $row $index]
            set east [lindex $row [expr {$index + 1}]]
            set width [um $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            set name "[label $west] and [label $east]"
            puts [format "Channel %-40s %.3f um" $name $width]
            lappend widths $width
            if {$width <= 0} {
                incr overlaps
            }
            if {$width > $worst} {
                set worst $width
                set widest $name
            }
        }
    }
    if {[dict size $rows] != 2 || [llength $widths] != 6} {
        error "[dict size $rows] rows with [llength $widths] channels, expected 2 rows of four"
    }
    verdict channels [expr {$worst <= $max_channel && $overlaps == 0}] \
        [format "widest %.3f um vs at most %.1f um, between %s%s" $worst $max_channel $widest \
            [expr {$overlaps ? ", $overlaps slices overlap" : ""}]]
}

# Check the SLVT share of the standard cells at one level
proc check_slvt {level variable} {
    global max_slvt
    set block [block $variable]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        error "no standard cells in $::env($variable)"
    }
    set share [expr {100.0 * $slvt / $cells}]
    verdict slvt_$level [expr {$share <= $max_slvt}] [format "%.2f%% vs at most %.1f%%, %d SLVT of %d cells" $share $max_slvt $slvt $cells]
}

# Read the worst drop per rail from a voltage file, inside the given boxes or anywhere
proc worst_drops {path reference boxes} {
    puts "Reading $path"
    set file [open $path]
    set header [split [string trim [gets $file]] ,]
    set columns {}
    foreach name {Instance {X location} {Y location} Voltage} {
        set column [lsearch -exact [lmap field $header {string trim $field}] $name]
        if {$column < 0} {
            close $file
            error "$path has no column '$name' in its header: $header"
        }
        dict set columns $name $column
    }
    set x_column [dict get $columns {X location}]
    set y_column [dict get $columns {Y location}]
    set voltage_column [dict get $columns Voltage]
    set worst [lrepeat [llength $boxes] -1.0]
    set rows 0
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        set x [string trim [lindex $fields $x_column]]
        set y [string trim [lindex $fields $y_column]]
        set voltage [string trim [lindex $fields $voltage_column]]
        if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
            close $file
            error "$path: cannot parse row [expr {$rows + 2}]: $line"
        }
        incr rows
        set drop [expr {abs($voltage - $reference)}]
        set index 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 && $drop > [lindex $worst $index]} {
                lset worst $index $drop
            }
            incr index
        }
    }
    close $file
    if {$rows == 0} {
        error "$path holds no voltages"
    }
    return $worst
}

# Check the static drop at each slice placement, the top's share plus the slice's own
# Sign-off analyses each level at the peak workload's own power. Drop is proportional to
# current, so the sum is scaled to the 1.25 times peak power at which the plan sets the limit.
proc check_ir {} {
    global max_drop power_scale
    set liberty [input SUPPLY_LIBERTY]
    set file [open $liberty]
    set found [regexp {nom_voltage\s*:\s*([0-9.]+)} [read $file] -> supply]
    close $file
    if {!$found} {
        error "no nom_voltage in $liberty"
    }
    set block [block TOP_ODB]
    set slices [slices $block]
    set outlines [lmap slice $slices {
        set box [$slice getBBox]
        list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]
    }]
    set everywhere [list [list -1e9 -1e9 1e9 1e9]]
    puts [format "Supply %.3f V from %s, drops scaled by %.2f" $supply [file tail $liberty] $power_scale]

    set worst_share -1.0
    set worst_place ""
    foreach rail {VDD VSS} reference [list $supply 0.0] {
        set own [lindex [worst_drops [file join [input SLICE_IR] $rail.voltage.csv] $reference $everywhere] 0]
        set drops [worst_drops [file join [input TOP_IR] $rail.voltage.csv] $reference $outlines]
        foreach slice $slices drop $drops {
            if {$drop < 0} {
                error "no $rail voltage inside the outline of [label $slice]"
            }
            set share [expr {100.0 * $power_scale * ($drop + $own) / $supply}]
            puts [format "IR %-20s %s %.3f%%  top %.2f mV + slice %.2f mV" [label $slice] $rail $share [expr {1e3 * $drop}] [expr {1e3 * $own}]]
            if {$share > $worst_share} {
                set worst_share $share
                set worst_place "[label $slice] $rail"
            }
        }
    }
    verdict ir_drop [expr {$worst_share <= $max_drop}] [format "worst %.3f%% vs at most %.1f%% per rail, at %s" $worst_share $max_drop $worst_place]
}

# Run the chosen checks, each failing alone when its input cannot be read
set commands {
    utilization {utilization check_utilization}
    channels {channels check_channels}
    slvt {slvt_slice {check_slvt slice SLICE_ODB} slvt_top {check_slvt top TOP_ODB}}
    ir {ir_drop check_ir}
}
foreach check $checks {
    if {![dict exists $commands $check]} {
        verdict $check 0 "cannot run: no such check, expected one of [dict keys $commands]"
        continue
    }
    foreach {name command} [dict get $commands $check] {
        if {[catch $command message]} {
            verdict $name 0 "cannot run: $message"
        }
    }
}

if {$failures} {
    puts "$failures target checks failed"
    exit 1
}
puts "All target checks passed"
