# Slice detailed routing and fill

set ::clock_tree_built 1
set stage_input 11_global_route.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Route on the global guides
set route_args [list -output_drc $::env(REPORTS_DIR)/12_route_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# Repair antennas and route again where diodes went in
set antenna_args [lreplace $route_args 5 5 $::env(SLICE_ANTENNA_ROUTE_ITERATIONS)]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$antenna_args
}
check_antennas -report_file $::env(REPORTS_DIR)/12_antennas.rpt

# Fill the rows and connect the fillers
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
if {![design_is_routed]} {
    error "the slice has unrouted nets"
}

write_db $::env(RESULTS_DIR)/12_route.odb
