# Spine cut count

set block [ord::get_db_block]
if {$block eq "NULL"} {
    read_db $::env(CUTS_ODB)
    set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($::env(CUTS_STEP) * $dbu)}]
set use_limit $::env(CUTS_USE_LIMIT)

# Find the spine between the slice rows
set west 1e12
set east -1e12
set spine_bottom -1e12
set spine_top 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$inst getOrient] eq "MX"} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
if {$spine_top <= $spine_bottom} {
    error "no spine found between the slice rows"
}
set height [expr {double($spine_top - $spine_bottom) / $dbu}]
if {[info exists ::env(CUTS_HEIGHT)]} {
    set height $::env(CUTS_HEIGHT)
}

# Count the horizontal tracks per micron
# M2 counts at half, because the spine's cells reach their pins on it, and the supply straps on M6
# take their share.
set tech [ord::get_db_tech]
set tracks 0.0
foreach {name share} $::env(CUTS_LAYERS) {
    set layer [$tech findLayer $name]
    set pitch [expr {double([$layer getPitchY]) / $dbu}]
    if {$pitch <= 0} {
        set pitch [expr {double([$layer getPitch]) / $dbu}]
    }
    set tracks [expr {$tracks + $share / $pitch}]
    puts [format "Layer %s: pitch %.3f um, %.1f tracks per um at a share of %.2f" $name $pitch [expr {$share / $pitch}] $share]
}
set capacity [expr {$tracks * $height}]
puts [format "Spine %.1f um high, %.1f tracks per um, %.0f tracks" $height $tracks $capacity]

# Find the horizontal extent of each signal net that reaches the spine
# Nets between neighbouring slices, such as the egress bus, cross the channels beside the rows and not
# the spine, so a net counts only when one of its pins lies in the spine or on its edges.
set margin [expr {round(1.0 * $dbu)}]
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set low 1e12
    set high -1e12
    set pins 0
    set in_spine 0
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set low [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
        if {$y >= $spine_bottom - $margin && $y <= $spine_top + $margin} {
            set in_spine 1
        }
        incr pins
    }
    if {$pins > 1 && $in_spine && $high > $low} {
        lappend spans [list $low $high]
    }
}
puts "Signal nets with a horizontal extent: [llength $spans]"
if {[llength $spans] == 0} {
    error "no signal net found"
}

# Count the nets across each cut
set worst 0
set worst_x 0
puts [format "%10s %8s %8s" "x (um)" "nets" "use"]
for {set x [expr {$west + $step}]} {$x < $east} {incr x $step} {
    set count 0
    foreach span $spans {
        if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
            incr count
        }
    }
    puts [format "%10.1f %8d %7.1f%%" [expr {double($x) / $dbu}] $count [expr {100.0 * $count / $capacity}]]
    if {$count > $worst} {
        set worst $count
        set worst_x $x
    }
}

# Judge the worst cut
set use [expr {100.0 * $worst / $capacity}]
set verdict [expr {$use <= 100.0 * $use_limit ? "PASS" : "FAIL"}]
puts [format "check spine_cuts %s: worst cut at x %.1f um, %d nets, %.1f%% of %.0f tracks (limit %.0f%%)" \
    $verdict [expr {double($worst_x) / $dbu}] $worst $use $capacity [expr {100.0 * $use_limit}]]
if {$verdict eq "FAIL"} {
    exit 1
}
