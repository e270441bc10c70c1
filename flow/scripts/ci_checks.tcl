# Flow checks before routing

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0
puts "Checking $::env(CHECK_ODB) in mode $::env(IBUF_MODE) with $::env(CHECK_SDC)[expr {[info exists ::env(IBUF_FLOW)] ? ", scan_en and test_mode free" : ""}]"

proc verdict {name passed detail} {
    puts [format "check %-18s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc first {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]" : ""}
}

# Read the constraints and keep what they report
# A name that matches nothing is only a warning to the timer, so the report is searched for it.
set read_failed [catch {tee -variable sdc_report [list read_sdc $::env(CHECK_SDC)]} message]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_report]
if {$read_failed} {
    lappend unmatched "read_sdc stopped: $message"
}
verdict constraint_names [expr {[llength $unmatched] == 0}] "[llength $unmatched] names match nothing[first $unmatched]"

# Find unconstrained endpoints, unclocked registers and loops
tee -variable setup_report {check_setup -verbose}
set setup_faults [regexp -all -inline -line {^Warning: .*$} $setup_report]
verdict timing_setup [expr {[llength $setup_faults] == 0}] "[llength $setup_faults] faults from check_setup[first $setup_faults]"

# Check macros against the core, the rows, the grid and each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height || ([$box xMin] - [$core xMin]) % $site_width} {
        lappend faults "$name off the row and site grid"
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
verdict macro_placement [expr {[llength $macros] == 13 && [llength $faults] == 0}] "[llength $macros] macros[first $faults]"

# Find supply pins without a net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $floating] == 0}] "[llength $floating] supply pins without a net[first $floating]"

# Check that each supply grid is one piece that reaches its pins
# Cells are not on their rows before detailed placement, so only the straps and macros are traced.
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -floorplanning -error_file $::env(CHECK_FOLDER)/grid_$net.rpt} message]}]
    verdict grid_$net $connected [expr {$connected ? "every strap and macro reaches the pins" : $message}]
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "All checks passed"
