# Slice final database, netlist and parasitics

set ::clock_tree_built 1
set stage_input 13_patch.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Take the rails off the macros, for a database whose grid was built before the grid stage trimmed
# them. The rails there serve no cell and carry no signal, so nothing is routed again. On a database
# from the present grid stage this finds nothing to cut.
source $::env(IBUF_ROOT)/flow/scripts/trim_rails.tcl
trim_rails $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
if {[rails_over_macros] > 0} {
    error "[rails_over_macros] rail shapes still cross the macros"
}
if {[floating_rails] > 0} {
    error "[floating_rails] rail pieces have no via up from them"
}

# Write the layout before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# Extract once and annotate both corners, since the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report timing with budgets from the routed tree
read_sdc $::env(SDC_FILE)
write_sdc $::env(RESULTS_DIR)/6_final.sdc
puts "Routed and extracted"
foreach corner {slow fast} {
    puts [format "  %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_clock_skew
report_design_area
