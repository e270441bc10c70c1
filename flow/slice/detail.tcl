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
# The pass-through registers sit beside their pins, so their nets get no port buffer. With the
# buffers the end strips held about a thousand more cells (slice-close-10s: 30% fewer without).
set pass_nets [get_nets {pt_in_* pt_out_*}]
set_dont_touch $pass_nets
buffer_ports
unset_dont_touch $pass_nets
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
