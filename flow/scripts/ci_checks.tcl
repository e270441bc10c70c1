# Flow checks before routing

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
    puts [format "check %-24s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Read the constraints and keep what they report
puts "Mode $::env(IBUF_MODE)"
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_report [utl::teeStringEnd]

# Find names that match nothing
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_report]
verdict constraint_names [expr {[llength $unmatched] == 0}] "[llength $unmatched] names match nothing"

# Find unconstrained endpoints and other setup faults
utl::teeStringBegin
set clean [check_setup -verbose]
set setup_report [utl::teeStringEnd]
verdict timing_setup $clean [expr {$clean ? "check_setup is clean" : [lindex [split [string trim $setup_report] \n] 0]}]

# Check macros against the core, the grids and each other
set core [$block getCoreArea]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    lassign [$macro getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "$name off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height || ([$box xMin] - [$core xMin]) % $site_width} {
        lappend faults "$name not flush with rows and sites"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$macro getPlacementStatus], not fixed"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$other getName] > $name && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
verdict macro_placement [expr {[llength $faults] == 0}] "[llength $macros] macros[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"

# Legalize a copy in memory and check every placement
set legal [expr {![catch {detailed_placement} message] && ![catch {check_placement -verbose} message]}]
verdict cell_placement $legal [expr {$legal ? "legal after detailed placement" : $message}]

# Find supply pins without a net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$iterm getName]
        }
    }
}
verdict supply_pins [expr {[llength $floating] == 0}] "[llength $floating] supply pins without a net [lrange $floating 0 4]"

# Trace each supply net from its pins
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid_$net [expr {$connected && $message ne "0"}] [expr {$connected ? "every instance reaches the pins" : $message}]
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "All checks passed"
