# Slice detailed routing, first passes

set ::clock_tree_built 1
set stage_input 11_global_route.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Route on the global guides and keep the partly routed database
# The first passes take most of the router's memory and CPU time, so they are a stage of their
# own, and the next stage goes on from their wires.
detailed_route -output_drc $::env(REPORTS_DIR)/12_route_first_drc.rpt \
    -droute_end_iter $::env(SLICE_ROUTE_FIRST_ITERATIONS) -verbose 1

write_db $::env(RESULTS_DIR)/12_route_first.odb
