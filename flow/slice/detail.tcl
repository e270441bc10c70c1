# Slice repair and detailed placement

set stage_input 7_global.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
estimate_parasitics -placement

# Let repair size the scan flops
# Synthesis keeps every SDF cell out of its mapping, so the list bars them too. Only the
# rising-edge SDFH twins may replace one another here.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Buffer ports and repair slew, capacitance and fanout
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/8_detail.odb
