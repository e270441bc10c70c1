# Top repair and detailed placement

set stage_input 7_global.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Leave the egress bus unbuffered between its ports and the end slices
# Its 1,026 bits enter and leave beside the slices' own pins, 8.6 um away, and a buffer for each
# in the end bands overflowed the west edge's vertical layers.
set egress 0
foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]] || [string match pt_out_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        incr egress
    }
}
puts "Egress ports left unbuffered: $egress"

# Buffer ports and repair slew, capacitance and fanout
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# Build test_mode's tree, which both leave alone
source $::env(IBUF_ROOT)/flow/top/test_mode_tree.tcl

# Legalize, then repair setup on the legal placement
# Repair aims 30 ps past zero, because routed wires on M2 to M4 are slower than the placement estimate.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/8_detail.odb
