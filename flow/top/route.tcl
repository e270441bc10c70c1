# Top detailed routing and fill

set ::clock_tree_built 1
set stage_input 11_global_route.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Check the rails once more, and give back their M1 to M2 vias where an earlier version of the
# trim at global routing removed them. On a database from the present stages this changes nothing.
source $::env(IBUF_ROOT)/flow/scripts/trim_rails.tcl
trim_rails $::env(TOP_SLICE_GRID_HALO) $::env(TOP_SLICE_GRID_HALO)
if {[rails_over_macros] > 0} {
    error "[rails_over_macros] rail shapes still cross the slices"
}
if {[floating_rails] > 0} {
    error "[floating_rails] rail pieces have no via up from them"
}

# Route on the global guides
set route_args [list -output_drc $::env(REPORTS_DIR)/12_route_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# Repair antennas and route again where diodes went in
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/12_antennas.rpt

# Fill the rows and connect the fillers
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
if {![design_is_routed]} {
    error "the top has unrouted nets"
}

write_db $::env(RESULTS_DIR)/12_route.odb
