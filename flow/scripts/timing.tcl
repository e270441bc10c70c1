# Placed timing at both corners

set stage_input $::env(TIMING_INPUT)
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
estimate_parasitics -placement

# Summarize each corner
foreach corner {slow fast} {
    puts "Corner $corner"
    puts [format "  setup WNS %8.1f ps  TNS %10.1f ps" [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
    puts [format "  hold  WNS %8.1f ps  TNS %10.1f ps" [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# List the worst setup paths at the slow corner
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
