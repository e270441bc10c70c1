# Top final database, netlist and parasitics

set ::clock_tree_built 1
set stage_input 13_eco.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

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

# Report the slices' registers against the top's, with the slices' own latency from the settings
# The slow corner's late arrival and the fast corner's early arrival are taken back to the midpoint
# through the SDC's 5% derates, as in the tree stage.
set axi_pins [lmap pin [all_registers -clock axi_clk -clock_pins] {get_full_name $pin}]
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} derate {1.05 0.95} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[lsearch -exact $axi_pins [get_full_name $pin]] >= 0} continue
        set total [expr {$total + [get_property $pin $property] / $derate}]
        incr count
    }
    set registers [expr {$total / $count}]
    set insertion $::env(TOP_SLICE_INSERTION_[string toupper $corner])
    puts [format "Top registers at the %s corner: mean latency %.1f ps" $corner $registers]
    foreach pin [get_pins gen_slice*/core_clk] {
        set latency [expr {[get_property $pin $property] / $derate}]
        puts [format "  %-30s %.1f ps, slice registers %.1f ps, skew to the top %.1f ps" [get_full_name $pin] \
            $latency [expr {$latency + $insertion}] [expr {$latency + $insertion - $registers}]]
    }
}
