# Top global routing

set ::clock_tree_built 1
set stage_input 10_tree.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Take the rails off the slices, for a database whose grid was built before the grid stage trimmed
# them. On a database from the present grid stage this finds nothing to cut.
source $::env(IBUF_ROOT)/flow/scripts/trim_rails.tcl
trim_rails $::env(TOP_SLICE_GRID_HALO) $::env(TOP_SLICE_GRID_HALO)
if {[rails_over_macros] > 0} {
    error "[rails_over_macros] rail shapes still cross the slices"
}
if {[floating_rails] > 0} {
    error "[floating_rails] rail pieces have no via up from them"
}

# Route signals on M2 to M7, clocks from M4, and keep M8 and M9 for the supply mesh
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/11_congestion.rpt -verbose

# Time on the routes, with budgets from the routed tree
proc report_corners {title} {
    puts $title
    foreach corner {slow fast} {
        puts [format "  %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_corners "At global routing"

# Retune the balance of the slices against the top's registers on the routes
# On top-route-10b's global routes the top's registers came 52 ps later than on the tree stage's
# estimate at both corners, and the slices' clock pins 8 ps later.
set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)]
set insertion(slow) $::env(TOP_SLICE_INSERTION_SLOW)
set insertion(fast) $::env(TOP_SLICE_INSERTION_FAST)
set lead $::env(TOP_SLICE_LEAD)
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slice_pins [$inst findITerm core_clk]
    }
}
set axi_clock_pins {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend axi_clock_pins $pin
    }
}
set axi_clock_names [lmap pin $axi_clock_pins {get_full_name $pin}]
source $::env(IBUF_ROOT)/flow/top/clock_balance.tcl
report_balance "Balance at global routing"

# Route every net again after a repair
# With overflow left, the incremental router goes on rerouting the nets near each overflowing
# edge, and ran for over 25 minutes after the first repair here, where a whole route takes a
# minute.
proc route_again {report} {
    detailed_placement
    global_route -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/$report -verbose
}

# Retune, then route again in full
# After an incremental route here, repair_design stopped on the parasitics' state (EST-0104).
if {[retune_delay_chain] != 0} {
    route_again 11_congestion_balance.rpt
    estimate_parasitics -global_routing
    report_balance "Balance after retuning"
}

# Repair slew and capacitance, then reroute
repair_design -slew_margin 20 -cap_margin 20
route_again 11_congestion_design.rpt

# Repair setup if asked, then hold, then reroute what moved
estimate_parasitics -global_routing
if {$::env(TOP_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations $::env(TOP_SETUP_ITERATIONS) -verbose
}
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set before [llength [$block getInsts]]
# The margin cannot be met on a few scan inputs, so repair stops at the buffer limit (RSZ-0060)
# with the misses themselves repaired. Keep going past that error.
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0 \
        -max_buffer_percent $::env(TOP_ROUTE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "Hold repair stopped: $message"
}
puts "Hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
set_dont_use $::env(DONT_USE_CELLS)
route_again 11_congestion_timing.rpt

# Check antennas on the guides
# The kit has no antenna rules and no diode cell, and repair_antennas drops the routes when it finds none.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/11_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_corners "After repair"
write_db $::env(RESULTS_DIR)/11_global_route.odb
