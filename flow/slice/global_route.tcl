# Slice global routing

set ::clock_tree_built 1
set stage_input 10_tree.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Route on M2 to M6, clocks from M4
source $::env(FASTROUTE_TCL)
# Take the platform's adjustment off M4 to M6, the layers that cross the macros
# Over the SRAMs and register files M5 is the only vertical layer and M6 the only horizontal one,
# and M4 carries the channels' and the south band's horizontal routes. M5 is 14% used.
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M6 0
# Keep more of M2 and M3 for the cells' pins
# slice-close-11's router spent its later passes in a few crowded bins, where most violations were
# shorts and spacing on M2 to M4. On its tree, adjustments of 0.45 and 0.4 took the global routes'
# M2 demand from 247,000 to 189,000 and M3 from 284,000 to 242,000, over M4 to M6, with no
# overflow and the same wire length.
set_global_routing_layer_adjustment M2 $::env(SLICE_GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3 $::env(SLICE_GRT_M3_ADJUSTMENT)

# Route, and stop on any overflow, so that detailed routing starts from a clean global route
pin_access
global_route -congestion_iterations $::env(SLICE_CONGESTION_ITERATIONS) \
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

# Repair slew and capacitance, then reroute what moved
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/11_congestion_design.rpt

# Repair setup if asked, then hold, then reroute what moved
estimate_parasitics -global_routing
if {$::env(SLICE_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations $::env(SLICE_SETUP_ITERATIONS) -verbose
}
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set before [llength [$block getInsts]]
# The margin cannot be met on a few scan inputs, so repair stops at the buffer limit (RSZ-0060)
# with the misses themselves repaired. Keep going past that error.
if {[catch {repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN) -setup_margin 0 \
        -max_buffer_percent $::env(SLICE_ROUTE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "Hold repair stopped: $message"
}
puts "Hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
# Spread the bins that repair crowded again, as after the tree
source $::env(IBUF_ROOT)/flow/scripts/spread.tcl
spread_crowded_bins $::env(SLICE_SPREAD_BIN) $::env(SLICE_SPREAD_LIMIT) $::env(SLICE_SPREAD_PAD) $::env(SLICE_SPREAD_ROUNDS) \
    $::env(SLICE_SPREAD_KEEP_SLACK)

# Route again in full, since an incremental route has no overflow iterations
# After slice-close-10's hold repair the incremental route left four edges over by one track.
global_route -congestion_iterations $::env(SLICE_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/11_congestion_timing.rpt -verbose

# Check antennas on the guides
# The kit has no antenna rules and no diode cell, and repair_antennas drops the routes when it finds none.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/11_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_corners "After repair"
write_db $::env(RESULTS_DIR)/11_global_route.odb
