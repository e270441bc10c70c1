# Netlist, parasitics and constraints read-back

set level $::env(DESIGN_NAME)
set folder $::env(VIEW_FOLDER)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set netlist $folder/$level.v
set constraints $folder/${level}_$mode.sdc
set parasitics [expr {$::env(VIEW_SPEF) eq "1" ? "$folder/${level}_$corner.spef" : ""}]
puts "Reading back $netlist at the $corner corner, with [join [concat $parasitics $constraints] { and }]"

set failures 0
proc verdict {name status detail} {
    if {!$status} {
        incr ::failures
    }
    puts [format "check %-18s %-4s  %s" $name [expr {$status ? "pass" : "FAIL"}] $detail]
}

proc first {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]" : ""}
}

# Lines of a captured report that are warnings or errors
proc complaints {text} {
    lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}
}

# Read the netlist with the views that the level is built from, at one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_verilog $netlist
link_design $level
puts "Linked $level: [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Annotate the parasitics, and list each driver left without them
# A driver whose net has no load gets no wire, so it stays unannotated (clock tree dummy loads,
# unused memory outputs, unused ports). Any other is a miss.
if {$parasitics ne ""} {
    utl::teeStringBegin
    set status [catch {read_spef $parasitics} message]
    set text [utl::teeStringEnd]
    set faults [complaints $text]
    if {$status} {
        lappend faults $message
    }
    verdict spef_read [expr {![llength $faults]}] "[llength $faults] warnings or errors[first $faults]"

    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    set lines [split $text \n]
    set start [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
    set end [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
    if {$start < 0 || $end < $start} {
        error "cannot read report_parasitic_annotation:\n$text"
    }
    regexp {\d+} [lindex $lines $start] unannotated
    regexp {\d+} [lindex $lines $end] partial
    set listed [lrange $lines $start+1 $end-1]
    if {[llength $listed] != $unannotated} {
        error "report_parasitic_annotation counts $unannotated drivers and lists [llength $listed]"
    }
    set loaded {}
    foreach name $listed {
        set name [string trim $name]
        if {[string first / $name] >= 0} {
            set pin [get_pins -quiet $name]
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
        } else {
            set pin [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        if {[llength $pin] != 1} {
            lappend loaded "$name (not found)"
        } elseif {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            lappend loaded $name
        }
    }
    verdict spef_nets [expr {![llength $loaded] && !$partial}] \
        "$unannotated drivers without parasitics, [llength $loaded] of them with a load[first $loaded], $partial partly annotated"
}

# Read the constraints, and find each clock that the mode declares
utl::teeStringBegin
set status [catch {read_sdc $constraints} message]
set text [utl::teeStringEnd]
set faults [complaints $text]
if {$status} {
    lappend faults $message
}
verdict sdc_read [expr {![llength $faults]}] "[llength $faults] warnings or errors[first $faults]"
set missing {}
foreach clock $::env(VIEW_CLOCKS) {
    if {![llength [get_clocks -quiet $clock]]} {
        lappend missing $clock
    }
}
set declared [lmap clock [all_clocks] {get_name $clock}]
verdict sdc_clocks [expr {![llength $missing]}] "clocks [expr {[llength $declared] ? [join $declared {, }] : "none"}], [llength $missing] missing[first $missing]"

# Report the mode's slack at this corner, for the record
if {!$failures} {
    foreach delay {max min} {
        puts [format "  %s %s: worst slack %.1f ps, total negative slack %.1f ps" $mode \
            [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack -$delay] [total_negative_slack -$delay]]
    }
}

if {$failures} {
    puts "$failures read-back checks failed at the $corner corner"
    exit 1
}
puts "The $level netlist, [join [concat [file tail $parasitics] [file tail $constraints]] { and }] read back"
