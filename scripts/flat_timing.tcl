# Flat timing of the top with its eight slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set name "${mode}_$corner"
file mkdir $out
puts "Flat timing, mode $mode, corner $corner"

proc fail {check message} {
    puts "check flat_${check}_$::name FAIL  $message"
    exit 1
}

# Check that every input exists before the long reads
set parasitics [expr {![info exists ::env(FLAT_PARASITICS)] || $::env(FLAT_PARASITICS) ne "none"}]
set inputs [list {*}$::env(FLAT_LIBERTY) {*}$::env(FLAT_MACRO_LIBERTY) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]
if {$parasitics} {
    lappend inputs $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF)
}
foreach path $inputs {
    if {![file readable $path]} {
        fail inputs "cannot read $path"
    }
}
if {[llength $::env(FLAT_LIBERTY)] == 0 || [llength $::env(FLAT_MACRO_LIBERTY)] != 3} {
    fail inputs "expected the corner's cell Liberty and three macro views, got [llength $::env(FLAT_LIBERTY)] and [llength $::env(FLAT_MACRO_LIBERTY)]"
}

# Read the corner's cells and the macros' typical views
foreach path [list {*}$::env(FLAT_LIBERTY) {*}$::env(FLAT_MACRO_LIBERTY)] {
    if {[catch {read_liberty $path} message]} {
        fail inputs "read_liberty $path: $message"
    }
}

# Link the slice netlist under each slice instance of the top
# The slice's own Liberty view is never read here, so the instances link to the netlist and not to an abstract.
foreach path [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    puts "Reading $path"
    if {[catch {read_verilog $path} message]} {
        fail inputs "read_verilog $path: $message"
    }
}
if {[catch {link_design ibuf_top} message] || ![string is true -strict $message]} {
    fail inputs "link_design ibuf_top: $message"
}
set slices [get_cells -filter "ref_name == ibuf_slice" *]
set hierarchical [lmap slice $slices {get_property $slice is_hierarchical}]
if {[llength $slices] != 8 || "false" in $hierarchical || 0 in $hierarchical} {
    fail inputs "[llength $slices] slice instances linked, hierarchical: $hierarchical, expected 8 from the slice netlist"
}
puts "Linked [llength [get_cells -hierarchical *]] instances, [llength $slices] slices flat"

# Constrain the mode as sign-off reads it, with the tree built
set ::env(IBUF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
    fail inputs "$::env(FLAT_SDC): $message"
}

# Derate the SRAM and register file macros by 10%, as the slice does, because they have a typical view only
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Release scan_en in shift, because OpenSTA passes no rising edge through a clock gate whose
# test enable is held at 1. The slices' gated registers would be left untimed otherwise.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Read the top's parasitics, then the slice's once for each instance, after the SDC's loads
# Full networks by default: reduced as they were read, the nets that cross into a slice kept no
# parasitics (14,842 of them on the routed top). FLAT_REDUCE=1 reduces each net as it is read,
# for estimated parasitics, whose full networks of eight slices took 38 GB.
set reduce [expr {[info exists ::env(FLAT_REDUCE)] && $::env(FLAT_REDUCE) eq "1" ? "-reduce" : ""}]
if {$parasitics} {
    puts "Reading $::env(FLAT_TOP_SPEF)"
    if {[catch {read_spef {*}$reduce $::env(FLAT_TOP_SPEF)} message]} {
        fail inputs "read_spef $::env(FLAT_TOP_SPEF): $message"
    }
    foreach slice $slices {
        set path [get_full_name $slice]
        puts "Reading $::env(FLAT_SLICE_SPEF) for $path"
        if {[catch {read_spef {*}$reduce -path $path $::env(FLAT_SLICE_SPEF)} message]} {
            fail inputs "read_spef -path $path: $message"
        }
    }
    # Count only drivers with loads: dummy clock loads and unused inputs have no wire to annotate
    with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $report]} {
        fail parasitics "cannot read the annotation report"
    }
    set missing {}
    foreach line [lrange [split $report \n] 1 end] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} continue
        if {[get_pins -quiet $driver] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
        } elseif {[get_ports -quiet $driver] ne ""} {
            set net [get_nets -quiet $driver]
        } else {
            fail parasitics "cannot find the unannotated driver $driver"
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend missing $driver
        }
    }
    set file [open $out/unannotated_$name.rpt w]
    puts $file [join $missing \n]
    close $file
    if {[llength $missing]} {
        fail parasitics "[llength $missing] loaded nets without parasitics, such as [lindex $missing 0], listed in $out/unannotated_$name.rpt"
    }
    puts "Parasitics on every loaded net"
} else {
    puts "No parasitics: wires count as ideal, so the slack is an estimate only"
}

# Fail on any unconstrained endpoint or port, clockless register or loop
# The asynchronous reset pins (FLAT_ASYNC_PORTS) have no input delay: the SDC bounds them with
# set_max_delay alone, and check_setup then lists them and the first synchronizer stages that they
# feed (FLAT_ASYNC_ENDPOINTS, glob patterns of pins). Those lines are left out, by name.
set async_ports {}
if {[info exists ::env(FLAT_ASYNC_PORTS)]} {
    set async_ports $::env(FLAT_ASYNC_PORTS)
}
set async_endpoints {}
if {[info exists ::env(FLAT_ASYNC_ENDPOINTS)]} {
    set async_endpoints $::env(FLAT_ASYNC_ENDPOINTS)
}
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
}

# Find the clock ports that the SDC declares in some mode but leaves out of this one
# Such a port (axi_clk in shift, behind the test clock mux) is left out of the check only if the
# mode's case analysis blocks it: past any buffers and inverters, every arc that it reaches must be
# disabled by a constant.
set file [open $::env(FLAT_SDC)]
set sdc_lines [split [read $file] \n]
close $file
set clock_ports {}
foreach line $sdc_lines {
    if {![regexp {^\s*create_(generated_)?clock\s} $line]} continue
    set targets [regexp -all -inline {\[get_ports\s+([^]\s]+)\]} $line]
    if {[llength $targets] == 0} {
        fail constrained "cannot find the clock's port in the SDC line: [string trim $line]"
    }
    lappend clock_ports [lindex $targets end]
}
if {[llength $clock_ports] == 0} {
    fail constrained "no create_clock or create_generated_clock line in $::env(FLAT_SDC)"
}
set declared {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend declared [get_full_name $source]
    }
}
with_output_to_variable disabled_report {
    report_disabled_edges
}
set disabled {}
foreach line [split $disabled_report \n] {
    if {[regexp {^(\S+) (\S+) (\S+) constant } $line -> instance from to]} {
        lappend disabled "$instance $from $to"
    }
}
set blocked_ports {}
foreach port [lsort -unique $clock_ports] {
    if {$port in $declared} continue
    if {[get_ports -quiet $port] eq "" || [get_nets -quiet $port] eq ""} {
        fail constrained "the SDC declares a clock on $port, which the netlist lacks"
    }

    # Follow the port through buffers and inverters to the arcs that a constant disables
    set nets [list [get_nets $port]]
    set open_arcs {}
    for {set k 0} {$k < [llength $nets] && $k < 1000} {incr k} {
        foreach pin [get_pins -quiet -of_objects [lindex $nets $k] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {[llength $outputs] == 0} {
                lappend open_arcs [get_full_name $pin]
            }
            foreach output $outputs {
                set arc "[get_full_name $cell] [get_property $pin lib_pin_name] [get_property $output lib_pin_name]"
                if {$arc in $disabled} continue
                set library_cell [get_lib_cells -quiet -of_objects $cell]
                if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
                    lappend nets [get_nets -of_objects $output]
                } else {
                    lappend open_arcs $arc
                }
            }
        }
    }
    if {[llength $nets] >= 1000} {
        lappend open_arcs "more than 1000 buffered nets"
    }
    if {[llength $open_arcs] == 0} {
        puts "Clock port $port is not declared in $mode, and the case analysis disables every arc that it reaches"
        lappend blocked_ports $port
    } else {
        puts "Clock port $port is not declared in $mode, yet [llength $open_arcs] arcs that it reaches are open, such as [lindex $open_arcs 0]"
    }
}
set kept {}
set excused {}
foreach line [split $setup_report \n] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning*" $item]} {
        lappend kept $line
        continue
    }
    if {[lsearch -exact $async_ports $item] >= 0 || [lsearch -exact $blocked_ports $item] >= 0} {
        lappend excused $item
        continue
    }
    set matched 0
    foreach pattern $async_endpoints {
        if {[string match $pattern $item]} {
            set matched 1
        }
    }
    if {$matched} {
        lappend excused $item
        continue
    }
    lappend kept $line
}
set problems [lsearch -all -inline -not -glob [lmap line $kept {string trim $line}] "Warning*"]
set problems [lsearch -all -inline -not -exact $problems ""]
if {[llength $excused]} {
    puts "Left out, as asynchronous reset pins, their synchronizers' first stages and blocked clock ports: [join $excused {, }]"
}
set constrained_failed 0
if {[llength $problems]} {
    set file [open $out/check_setup_$name.rpt w]
    puts $file [join $kept \n]
    close $file
    puts [join [lrange $kept 0 20] \n]
    puts "check flat_constrained_$name FAIL  check_setup reports problems, listed in $out/check_setup_$name.rpt"
    set constrained_failed 1
} else {
    puts "check flat_constrained_$name PASS  no unconstrained endpoint, clockless register or loop"
}

# Report the worst paths of each kind, across the path groups by slack, so the first is the worst
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $out/setup_$name.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $out/hold_$name.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

# Summarize slack in ns, the units of sign-off's figures
set failed 0
foreach {kind side} {setup max hold min} {
    set wns [expr {1e9 * [sta::worst_slack_cmd $side]}]
    set tns [expr {1e9 * [sta::total_negative_slack_cmd $side]}]
    puts [format "flat %s %s %s wns %.3f tns %.3f" $mode $corner $kind $wns $tns]
    set passed [expr {$wns >= 0}]
    puts [format "check flat_%s_%s %s  wns %.3f ns, tns %.3f ns vs 0" $kind $name [expr {$passed ? "PASS" : "FAIL"}] $wns $tns]
    if {!$passed} {
        incr failed
    }
}
exit [expr {$failed || $constrained_failed ? 1 : 0}]
