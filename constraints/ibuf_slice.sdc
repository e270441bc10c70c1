# Slice constraints

# Pick the mode
set mode func
if {[info exists ::env(IBUF_MODE)]} {
    set mode $::env(IBUF_MODE)
}
if {$mode ni {func shift}} {
    error "IBUF_MODE is $mode, expected func or shift"
}

# Core clock
set period [expr {$mode eq "func" ? 1111 : 10000}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold the test controls at their value in each mode. They are static, so no path starts at them.
# The flow leaves them free (IBUF_FLOW), so that shift paths get hold repair at the functional period.
if {![info exists ::env(IBUF_FLOW)]} {
    set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports {test_mode scan_en}]
}

# Drive and load every port
# Views for the top leave the driver out, because write_timing_model adds it to every arc.
if {![info exists ::env(IBUF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derate for variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM and register file macros more, because they have a typical view only
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc inputs {pattern} {
    get_ports -filter "direction == input" $pattern
}
proc outputs {pattern} {
    get_ports -filter "direction == output" $pattern
}

# Reset, from a register of its own beside the slice
# It passes straight to in_ready, so its budget leaves that feed-through 361 ps.
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Ingress, at the die edge beside the slice's south edge
# The top's MAC budget is 450 ps at the die edge. The port buffer, the wire to the slice and the
# clock derates that the top's port paths do not share with the slice's tree took another
# 130 ps in top-route-7, so the slice keeps its share to what 580 ps leaves.
set_input_delay {*}$outside -max 580 [inputs in_*]
set_input_delay {*}$outside -min 0 [inputs in_*]
set_output_delay {*}$outside -max 500 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Offer, next offer and take, to and from the uplink arbiter
# Each crosses the spine in a cycle of its own (plan, "Offer and take timing"), so the slice's
# shares are kept short: every offer_* output within 198 ps of the clock, and the take's own path
# within 395 ps with its setup, which leaves about 340 ps to the early-clocked offer registers.
set_output_delay {*}$outside -max 880 [outputs offer_*]
set_output_delay {*}$outside -min 0 [outputs offer_*]
set_input_delay {*}$outside -max 650 [get_ports {take take_uplink}]
set_input_delay {*}$outside -min 0 [get_ports {take take_uplink}]

# Read-out, into the uplink multiplexer ahead of its output register
set_output_delay {*}$outside -max 780 [outputs ro_*]
set_output_delay {*}$outside -min 0 [outputs ro_*]

# Configuration bus
set_input_delay {*}$outside -max 400 [inputs cfg_*]
set_input_delay {*}$outside -min 0 [inputs cfg_*]
set_output_delay {*}$outside -max 700 [outputs cfg_*]
set_output_delay {*}$outside -min 0 [outputs cfg_*]

# Egress pass-through, from the west neighbour and to the east one
set_input_delay {*}$outside -max 666 [inputs pt_in_*]
set_input_delay {*}$outside -min 0 [inputs pt_in_*]
set_output_delay {*}$outside -max 500 [outputs pt_out_*]
set_output_delay {*}$outside -min 0 [outputs pt_out_*]

# Test ports
set test_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Scan enable in the flow
# scan_en is 0 in func mode and changes only on the 10 ns shift clock, so nine functional
# cycles (9 x 1.111 ns = 10 ns) give its tree exactly the shift budget. Sign-off holds it
# constant in both modes by case analysis. In shift the clock already has the shift period.
if {[info exists ::env(IBUF_FLOW)] && $mode eq "func"} {
    set_multicycle_path 9 -setup -from [get_ports scan_en]
    set_multicycle_path 8 -hold -from [get_ports scan_en]
}
