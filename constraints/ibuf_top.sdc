# Top constraints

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

# AXI clock, divided from the core clock outside with rising edges aligned
# In shift the test clock mux gives the AXI registers the core clock, so axi_clk is not declared.
if {$mode eq "func"} {
    create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
    set_clock_uncertainty -setup 33 [get_clocks axi_clk]
    set_clock_uncertainty -hold 8 [get_clocks axi_clk]

    # Allow the divider outside the block 25 ps of skew either way between the two pins
    # Sign-off takes a generated clock's source latency from its master, so the skew is added to the
    # uncertainty of the paths between the two clocks instead.
    foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
        set_clock_uncertainty -setup [expr {33 + 25}] -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold [expr {8 + 25}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
    set axi_clock axi_clk
} else {
    set axi_clock core_clk
}

# Hold the test controls at their value in each mode. They are static, so no path starts at them.
# The flow leaves scan_en free (IBUF_FLOW), so that shift paths get hold repair at the functional period.
# test_mode stays held, because with it free the test clock mux gives the AXI registers core_clk as well.
if {![info exists ::env(IBUF_FLOW)]} {
    set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports {test_mode scan_en}]
} else {
    set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
}

# Drive and load every port
if {![info exists ::env(IBUF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derate for variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival $axi_clock]

proc inputs {pattern} {
    get_ports -filter "direction == input" $pattern
}
proc outputs {pattern} {
    get_ports -filter "direction == output" $pattern
}

# Resets are asynchronous at the pins and pass through two-register synchronizers.
# Bound each from its pin to the first stage within one core period, and leave out hold, which the synchronizer makes moot.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# MAC ingress
set_input_delay {*}$outside -max 450 [inputs mac_*]
set_input_delay {*}$outside -min 0 [inputs mac_*]
set_output_delay {*}$outside -max 450 [outputs mac_*]
set_output_delay {*}$outside -min 0 [outputs mac_*]

# Uplinks and credits
set_input_delay {*}$outside -max 560 [inputs up_*]
set_input_delay {*}$outside -min 0 [inputs up_*]
set_output_delay {*}$outside -max 560 [outputs up_*]
set_output_delay {*}$outside -min 0 [outputs up_*]

# Egress pass-through buses
set_input_delay {*}$outside -max 610 [inputs pt_in_*]
set_input_delay {*}$outside -min 0 [inputs pt_in_*]
set_output_delay {*}$outside -max 450 [outputs pt_out_*]
set_output_delay {*}$outside -min 0 [outputs pt_out_*]

# AXI4-Lite, on its own clock's period
set_input_delay {*}$axi_outside -max 1100 [inputs s_axi_*]
set_input_delay {*}$axi_outside -min 0 [inputs s_axi_*]
set_output_delay {*}$axi_outside -max 1100 [outputs s_axi_*]
set_output_delay {*}$axi_outside -min 0 [outputs s_axi_*]

# Test ports
set test_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# scan_en is 0 in func mode and changes only on the 10 ns shift clock, so nine core cycles
# (9 x 1.111 ns = 10 ns) or five AXI cycles give its tree the shift budget. Sign-off holds it
# constant in both modes by case analysis. In shift the clock already has the shift period, and
# a register shifts at every edge, so no multicycle is set there.
if {[info exists ::env(IBUF_FLOW)] && $mode eq "func"} {
    set_multicycle_path 9 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
    set_multicycle_path 8 -hold -end -from [get_ports scan_en] -to [get_clocks core_clk]
    set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
    set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]

    # Scan inputs are timed only while scan_en is 1, so their setup gets the shift period too.
    # The links between slices run up to 700 um and need it. Their hold stays at the functional edge.
    set scan_inputs [get_pins -quiet {*/SI gen_slice*/scan_in*}]
    set_multicycle_path 9 -setup -to $scan_inputs
    set_multicycle_path 8 -hold -end -to $scan_inputs
}
