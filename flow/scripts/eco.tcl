# Timing ECO on a routed database

set ::clock_tree_built 1
set stage_input 12_route.odb
set level [string toupper [regsub {^ibuf_} $::env(DESIGN_NAME) {}]]
puts "ECO on the routed $::env(DESIGN_NAME), $::env(RESULTS_DIR)/$stage_input"

# Open the routed database
if {![file readable $::env(RESULTS_DIR)/$stage_input]} {
    error "cannot read $::env(RESULTS_DIR)/$stage_input"
}
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$stage_input holds no placed design"
}
if {![design_is_routed]} {
    error "$stage_input has unrouted nets"
}
set_dont_use $::env(DONT_USE_CELLS)

# Report setup and hold at both corners, and the slew and capacitance misses
proc report_figures {title} {
    puts $title
    foreach corner {slow fast} {
        puts [format "  %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d setup and %d hold endpoints failing" \
            $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] \
            [llength [failing_endpoints $corner max]] [llength [failing_endpoints $corner min]]]
    }
    puts [format "  slew: %d pins over their limit, worst slack %.1f ps; capacitance: %d pins over" \
        [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]
}

# List the endpoints with negative slack at one corner
proc failing_endpoints {corner delay} {
    set pins {}
    foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max -1e-3 \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $pins]
}

# Check that extraction wrote a SPEF, since write_spef only warns when it has nothing (RCX-0134)
proc check_spef {spef} {
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction wrote no parasitics to $spef"
    }
    puts "Wrote [file tail $spef], [file size $spef] bytes"
}

# Extract the routed wires in a session of their own
# Extraction rewrites the database's wires and drops the router's patches, so the ECO reads the
# SPEF into a fresh session. The kit has one set of extraction rules for both corners.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/12_route.spef
    check_spef $::env(RESULTS_DIR)/12_route.spef
    exit
}

# Annotate both corners, then take the budgets from the routed tree
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/12_route.spef
}
read_sdc $::env(SDC_FILE)
report_figures "Before the ECO, extracted"

# Swap threshold voltages first
# The kit's SL, L and R flavors of a cell differ only in their threshold layer, so a swap moves no pin
# and needs no routing. Setup takes faster flavors on the failing paths. A trial that took slower
# flavors for hold on slice-close-14's global route, keeping a swap only where the fast corner's hold
# TNS read better, left the worst miss unchanged and the TNS worse, so hold is not repaired by swaps.
# Unless the level routes again, the swaps run without the global router: with its incremental routes
# loaded, the resizer took the wires off the swapped cells' nets (slice-close-14's first ECO run). The
# resizer estimates the nets at a swapped cell from placement, and the extracted parasitics, which no
# swap changes, are read back after it.
# The router keeps every wire that the database holds and routes only the nets without wires, so an
# ECO that inserts cells routes just the nets that it changed.
set reroute [expr {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE)}]
if {!$reroute} {
    repair_timing -setup -setup_margin 0 -sequence vt_swap -repair_tns 100 \
        -max_iterations $::env(${level}_SETUP_ITERATIONS) -verbose
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/12_route.spef
    }
    report_figures "After the threshold swaps, extracted"
    if {![$block designIsRouted 1]} {
        error "the threshold swaps left unrouted nets"
    }
    write_db $::env(RESULTS_DIR)/13_eco.scratch.odb
    file rename -force $::env(RESULTS_DIR)/13_eco.scratch.odb $::env(RESULTS_DIR)/13_eco.odb
    puts "Wrote 13_eco.odb with threshold swaps only, not routed again"
    exit
}

# Take out the fillers
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
remove_fillers
puts "Removed $fillers fillers"

# Record cells and net pins ahead of repair
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set cells_before [cell_state]
set pins_before [net_pins]

# Route changed nets globally as repair goes
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Load the global routes from the database's guides first. Started without them, the router
# takes its routes from the detailed wires, and the resizer then finds trees that miss a pin (RSZ-0074).
if {![grt::have_routes]} {
    error "$stage_input holds no global routing guides"
}
global_route -start_incremental

# Keep the extracted parasitics on untouched nets, and estimate changed ones from their global
# routes. Without this the resizer falls back to wire load models (EST-0027).
est::set_parasitics_src detailed_routing

# Swap threshold voltages for setup, as above, ahead of the repairs that insert cells
repair_timing -setup -setup_margin 0 -sequence vt_swap -repair_tns 100 \
    -max_iterations $::env(${level}_SETUP_ITERATIONS) -verbose
report_figures "After the threshold swaps"
set cells_before [cell_state]


# Run a repair, leaving as routed each net whose saved routes miss a pin
# The resizer stops (RSZ-0074) on a net whose routes, rebuilt from the saved guides, miss one of its
# pins, although every pin lies under a guide. Guides written from a fresh global route and read
# back broke more nets, and a reconnected sink routed again globally broke the same way. Such a net
# is marked dont_touch, so that the ECO's repairs leave it as routed, and the repair starts again.
# The error names the net only in the log, so each attempt's messages go to a file that is read
# back. Any other error is returned.
set untouchable {}
proc repair_around_routes {step args} {
    global untouchable
    set log $::env(LOG_DIR)/13_eco_$step.log
    while {1} {
        sta::redirect_file_begin $log
        set failed [catch {{*}$args} message]
        sta::redirect_file_end
        set file [open $log]
        set text [read $file]
        close $file
        puts -nonewline $text
        if {!$failed} {
            return ""
        }
        if {$message ne "RSZ-0074" || ![regexp {RSZ-0074[^\n]* and net '([^']+)'} $text -> name]
                || [lsearch -exact $untouchable $name] >= 0 || [llength $untouchable] >= $::env(ECO_REROUTE_LIMIT)} {
            return $message
        }
        set_dont_touch [get_nets $name]
        lappend untouchable $name
        puts "RSZ-0074 on $name: left as routed"
    }
}

# Repair slew and capacitance
set message [repair_around_routes repair_design repair_design -slew_margin 20 -cap_margin 20]
if {$message ne ""} {
    error "repair_design stopped: $message"
}

# Repair setup, then hold with the delay cells freed
# Pin swaps and gate clones are left out, because they are judged on the stale parasitics of the
# nets that they change. Buffer removal is left out too: it took out the driver of a net left as
# routed (net11476 of top-route-19), whose routes then had to be rebuilt (RSZ-0074), and marking
# the driver dont_touch stopped repair_design on the net ahead of it (RSZ-3006).
set message [repair_around_routes repair_setup repair_timing -setup -setup_margin 0 -repair_tns 50 \
    -max_iterations $::env(${level}_SETUP_ITERATIONS) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -verbose]
if {$message ne ""} {
    error "setup repair stopped: $message"
}
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
# Hold repair stops at its buffer limit (RSZ-0060) on a few scan inputs that cannot reach the
# margin. Keep going past that error, and mend what is still negative below.
set message [repair_around_routes repair_hold repair_timing -hold -hold_margin $::env(${level}_HOLD_MARGIN) \
    -setup_margin 0 -max_buffer_percent $::env(${level}_ROUTE_HOLD_BUFFER_PERCENT) -verbose]
if {$message ne ""} {
    puts "Hold repair stopped: $message"
}
puts "Left [llength $untouchable] nets as routed whose saved routes do not reach every pin: $untouchable"

# Mend the hold misses that repair left with a delay cell ahead of each endpoint
# repair_timing can leave a few endpoints negative in every round (RSZ-0064). Only endpoints with
# room for the cell's delay at the slow corner are mended.
set mended 0
set mended_pins [dict create]
set unmended {}
foreach corner {fast slow} {
    foreach name [failing_endpoints $corner min] {
        if {[dict exists $mended_pins $name]} continue
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$mended >= $::env(ECO_MEND_LIMIT) || $setup < $::env(ECO_MEND_SETUP_ROOM)} {
            lappend unmended $name
            continue
        }
        dict set mended_pins $name 1
        # Skip a pin that takes no buffer (RSZ-3017), such as one behind a net left as routed
        if {[catch {insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
                -buffer_name eco_hold -net_name eco_hold_net} message]} {
            puts "No hold cell at $name: $message"
            lappend unmended $name
            continue
        }
        incr mended
    }
}
puts "Mended $mended hold endpoints with $::env(ECO_HOLD_CELL)"
foreach name [lsort -unique $unmended] {
    puts "  left negative: $name"
}
set_dont_use $::env(DONT_USE_CELLS)

# Count new, resized and removed cells
set cells_repaired [cell_state]
set inserted {}
set resized {}
dict for {name state} $cells_repaired {
    if {![dict exists $cells_before $name]} {
        lappend inserted $name
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
        lappend resized $name
    }
}
set removed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_repaired $name]} {
        incr removed
    }
}
puts "Repair inserted [llength $inserted] cells, resized [llength $resized] and removed $removed"

# Legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
set changed [dict create]
foreach name [concat $inserted $resized] {
    dict set changed $name 1
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
set cells_after [cell_state]
set pins_after [net_pins]
set touched [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set moved 0
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    incr moved
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
puts "$moved cells are new, resized or moved, on [dict size $touched] nets"

# Take the old wires off those nets
proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}
# Repair has already taken the wires off the nets that it rebuilt
puts "Destroyed the wires of [destroy_wires [dict keys $touched]] of those nets, the others had none left"
global_route -end_incremental -congestion_iterations $::env(${level}_CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/13_eco_congestion.rpt

# Route the changed nets
# An ECO's detailed_route can stop with DRT-1231 on a pin that has no access point, on a net that
# repair never touched. The router's messages go to a log of their own so that those pins can be
# read back, their nets' wires destroyed, and the route run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/13_eco_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter $::env(${level}_ROUTE_ITERATIONS) -verbose 1]
file delete -force $::env(REPORTS_DIR)/13_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LOG_DIR)/13_eco_route_$attempt.log
    puts "Detailed routing, attempt $attempt, log in $route_log"
    sta::redirect_file_begin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    sta::redirect_file_end
    if {!$failed} break
    if {$message ne "DRT-1231" || $attempt == 3} {
        error "detailed routing stopped: $message"
    }
    set nets {}
    set file [open $route_log]
    foreach line [split [read $file] \n] {
        if {![string match {*ERROR DRT-1231*} $line]} continue
        puts $line
        foreach word [regexp -all -inline {[^\s()]+} $line] {
            if {[set iterm [$block findITerm $word]] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            } elseif {[set inst [$block findInst $word]] ne "NULL"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                        lappend nets [[$iterm getNet] getName]
                    }
                }
            }
        }
    }
    close $file
    if {[llength $nets] == 0} {
        error "DRT-1231 names no pin that this design has"
    }
    puts "DRT-1231: destroying the wires of [destroy_wires [lsort -unique $nets]] more nets"
}

# Count the router's violations from its report, and check the count against its last pass
if {![file readable $::env(REPORTS_DIR)/13_eco_drc.rpt]} {
    error "the router wrote no violation report"
}
set file [open $::env(REPORTS_DIR)/13_eco_drc.rpt]
set violations [dict create]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
        dict incr violations $type
    }
}
close $file
set violation_count [tcl::mathop::+ 0 {*}[dict values $violations]]
set file [open $route_log]
set passes [regexp -all -inline {Number of violations = (\d+)} [read $file]]
close $file
if {[llength $passes] == 0} {
    error "the router's log $route_log gives no count of violations"
}
if {[lindex $passes end] != $violation_count} {
    error "the router's last pass counted [lindex $passes end] violations, its report lists $violation_count"
}
puts "Detailed routing left $violation_count violations"
dict for {type count} $violations {
    puts [format "  %-24s %d" $type $count]
}

# Fill the rows again and connect the supplies
check_antennas -report_file $::env(REPORTS_DIR)/13_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set unrouted [expr {![design_is_routed]}]

# Write the layout before extraction, which drops the router's patches
# It goes under a scratch name and is renamed only once every check has passed.
write_db $::env(RESULTS_DIR)/13_eco.scratch.odb

# Time the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/13_eco.spef
check_spef $::env(RESULTS_DIR)/13_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/13_eco.spef
}
read_sdc $::env(SDC_FILE)
report_figures "After the ECO, extracted"
puts "Cells: [llength $inserted] inserted, [llength $resized] resized, $removed removed, $mended hold endpoints mended"

# Report what routing left
# The database goes on to the final stage either way, so that sign-off's routing, DRC and LVS
# checks judge the level and list what is left.
if {$violation_count > 0} {
    puts "WARNING: detailed routing left $violation_count violations, see 13_eco_drc.rpt"
}
if {$unrouted} {
    puts "WARNING: the ECO left unrouted nets"
}
file rename -force $::env(RESULTS_DIR)/13_eco.scratch.odb $::env(RESULTS_DIR)/13_eco.odb
puts "Wrote 13_eco.odb"
