# Top power grid

set stage_input 4_pins.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build spine rails, M7 straps over the whole die, and an M8 and M9 mesh for the bumps
# Supply enters only at the bumps, so the grid has no block pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts to the deck's rule, which pdngen's default array breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts likewise, or the GDS wires fail.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M6 straps to the M7 straps above them
define_pdn_grid -name slices -macro -cells ibuf_slice -voltage_domains CORE -halo {1 1 1 1}
# Space the V6 cuts to the deck's rule here too.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_db $::env(RESULTS_DIR)/5_grid.odb
