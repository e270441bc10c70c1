# Top clock trees

set stage_input 9_stitch.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set db [ord::get_db]
set clock_master [$db findMaster $::env(TOP_CLOCK_BUFFER)]
set delay_master [$db findMaster $::env(TOP_CLOCK_DELAY_CELL)]
set insertion(slow) $::env(TOP_SLICE_INSERTION_SLOW)
set insertion(fast) $::env(TOP_SLICE_INSERTION_FAST)

# Take the slices' clock pins off the root
# The slices carry their own trees, so their pins are hung on a tree of their own afterwards,
# clocked ahead of the top's registers by the slices' insertion delay.
set root [[$block findBTerm core_clk] getNet]
set slice_pins {}
foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slice_pins $iterm
        $iterm disconnect
    }
}
puts "Took [llength $slice_pins] slice clock pins off the root"

# Build the register trees from BUFx12 on the M5 clock estimate
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(TOP_CLOCK_BUFFER) -root_buf $::env(TOP_CLOCK_BUFFER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_clock_pins {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend axi_clock_pins $pin
    }
}
set axi_clock_names [lmap pin $axi_clock_pins {get_full_name $pin}]

source $::env(IBUF_ROOT)/flow/top/clock_balance.tcl

# Find where a port's pin sits, pulled inside the core
set core [$block getCoreArea]
proc port_point {name} {
    global block core
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

# Group the slice pins in columns, north and south pins together
set columns {}
set middle_y 0
foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x [list $iterm $x $y]
    incr middle_y $y
}
set middle_y [expr {$middle_y / [llength $slice_pins]}]
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
    error "expected the slice clock pins in 4 columns, found [llength $column_xs]"
}

# Run a trunk from the clock port to the middle of the slice columns
# The H-tree below it has equal wires to every slice pin, so the slices are clocked together.
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2}]
lassign [port_point core_clk] port_x port_y
set trunk_step [expr {round($::env(TOP_SLICE_TRUNK_STEP) * $dbu)}]
set trunk_length [expr {abs($centre_x - $port_x) + abs($middle_y - $port_y)}]
set trunk_stages [expr {max(1, int(ceil(double($trunk_length) / $trunk_step)))}]
set net $root
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set fraction [expr {double($stage) / $trunk_stages}]
    set net [add_clock_buffer $clock_master "slice_clock_trunk_$stage" $net \
        [expr {$port_x + $fraction * ($centre_x - $port_x)}] [expr {$port_y + $fraction * ($middle_y - $port_y)}]]
}
set trunk_first [[$block findInst slice_clock_trunk_0] findITerm A]
set centre_net [add_clock_buffer $clock_master slice_clock_centre $net $centre_x $middle_y]

# Place repeaters along a branch of the H-tree at most one trunk step apart
# Unbuffered, the 237 um branches to the column pairs reached 421 ps of slew at the fast corner, and
# the routed wires came out about 90 ps slower than global routing's estimate.
proc add_clock_run {master name input from_x to_x y step} {
    set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / double($step))))}]
    set net $input
    for {set stage 1} {$stage < $stages} {incr stage} {
        set x [expr {$from_x + double($stage) / $stages * ($to_x - $from_x)}]
        set net [add_clock_buffer $master ${name}_$stage $net $x $y]
    }
    return $net
}

# Branch to each pair of columns, then to each column, whose net drives its north and south slice
set pair_inputs {}
foreach side {0 1} {
    set pair [lrange $column_xs [expr {2 * $side}] [expr {2 * $side + 1}]]
    set pair_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set run_net [add_clock_run $clock_master "slice_clock_pair_${side}_repeater" $centre_net $centre_x $pair_x \
        $middle_y $trunk_step]
    set pair_net [add_clock_buffer $clock_master "slice_clock_pair_$side" $run_net $pair_x $middle_y]
    foreach iterm [$centre_net getITerms] {
        if {![$iterm isOutputSignal] && [string match "slice_clock_pair_${side}*" [[$iterm getInst] getName]]} {
            lappend pair_inputs $iterm
        }
    }
    foreach column_x $pair {
        set index [lsearch $column_xs $column_x]
        set run_net [add_clock_run $clock_master "slice_clock_column_${index}_repeater" $pair_net $pair_x $column_x \
            $middle_y $trunk_step]
        set column_net [add_clock_buffer $clock_master "slice_clock_column_$index" $run_net $column_x $middle_y]
        foreach entry [dict get $columns $column_x] {
            [lindex $entry 0] connect $column_net
        }
    }
}

# Hang the register trees on the trunk's end
# The tree builder ran a wire of its own from the port to its root buffers, which stand beside the
# trunk's end. Its repeaters are removed and the root buffers are fed from the trunk, so the top's
# registers and the slices share it, and the timer's reconvergence credit takes the 5% derates off
# the trunk on every path across the slice edge.
set repeaters {}
set register_roots {}
foreach iterm [$root getITerms] {
    if {$iterm eq $trunk_first || [$iterm isOutputSignal]} continue
    set load $iterm
    while {1} {
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set output [[$inst findITerm Y] getNet]
        set next [lmap candidate [$output getITerms] {
            if {[$candidate isOutputSignal]} continue
            set candidate
        }]
        if {[llength $next] != 1} break
        lappend repeaters $inst
        set load [lindex $next 0]
    }
    lappend register_roots $load
}
if {[llength $register_roots] == 0} {
    error "found no register tree on core_clk beside the slice trunk"
}
foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $centre_net
}
set repeater_nets [lmap inst $repeaters {[$inst findITerm Y] getNet}]
foreach inst $repeaters {
    odb::dbInst_destroy $inst
}
foreach net $repeater_nets {
    odb::dbNet_destroy $net
}
puts "Hung [llength $register_roots] register tree roots on the trunk's end, [llength $repeaters] repeaters removed"
global_connect
estimate_parasitics -placement

# Measure the slices' and registers' latencies
report_balance "Before balancing"

# Delay whichever side is early, at the trunk's end
# The chain scales with the corner unlike the long trunk wires, so the error is taken as the mean of
# both corners, which leaves the skew equal and opposite at the two. Each stage's delay is measured
# on a first chain that falls short, and the rest is added once.
# The slices may be set to lead the top's registers (TOP_SLICE_LEAD), and the error counts from there.
set lead $::env(TOP_SLICE_LEAD)
set error [balance_error]
set guess $::env(TOP_CLOCK_DELAY_GUESS)
if {$error > 0} {
    set chain_name core_clock_delay
    set keep $pair_inputs
} else {
    set chain_name slice_clock_delay
    set keep {}
    foreach iterm [$centre_net getITerms] {
        if {$iterm ni $pair_inputs && ![$iterm isOutputSignal]} {
            lappend keep $iterm
        }
    }
}
set first_count [expr {int(floor(abs($error) / $guess))}]
if {$first_count > 0} {
    set chain_end [add_delay $centre_net $first_count ${chain_name}_a $centre_x $middle_y $keep]
    estimate_parasitics -placement
    set remaining [balance_error]
    set stage_delay [expr {(abs($error) - abs($remaining)) / $first_count}]
    set second_count [expr {int(round(abs($remaining) / $stage_delay))}]
    puts [format "Delay chain %s: %d stages of %.1f ps, %d more for the %.1f ps left" \
        $chain_name $first_count $stage_delay $second_count $remaining]
    if {$second_count > 0 && $remaining * $error > 0} {
        add_delay $chain_end $second_count ${chain_name}_b $centre_x $middle_y
        estimate_parasitics -placement
    }
}
report_balance "After balancing"

# Delay the AXI clock so that its registers meet the core registers' mean latency
proc axi_error {} {
    set total 0.0
    foreach corner {slow fast} {
        set total [expr {$total + [register_latency core_clk $corner] - [register_latency axi_clk $corner]}]
    }
    expr {$total / 2}
}
set axi_error [axi_error]
lassign [port_point axi_clk] axi_x axi_y
set axi_root [[$block findBTerm axi_clk] getNet]
set first_count [expr {int(floor($axi_error / $guess))}]
if {$first_count > 0} {
    set chain_end [add_delay $axi_root $first_count axi_clock_delay_a $axi_x $axi_y]
    estimate_parasitics -placement
    set remaining [axi_error]
    set stage_delay [expr {($axi_error - $remaining) / $first_count}]
    set second_count [expr {int(round($remaining / $stage_delay))}]
    puts [format "AXI delay chain: %d stages of %.1f ps, %d more for the %.1f ps left" \
        $first_count $stage_delay $second_count $remaining]
    if {$second_count > 0} {
        add_delay $chain_end $second_count axi_clock_delay_b $axi_x $axi_y
        estimate_parasitics -placement
    }
}
foreach corner {slow fast} {
    puts [format "  %s: core registers %.1f ps, AXI registers %.1f ps" $corner \
        [register_latency core_clk $corner] [register_latency axi_clk $corner]]
}

# Find the test clock muxes behind the AXI registers, past the tree's buffers and clock gates
# Repair may have cloned the mux, so every AXI register is followed back.
proc clock_mux {net} {
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return $driver
        }
    }
}
set muxes {}
foreach pin $axi_clock_pins {
    set mux [clock_mux [[sta::sta_to_db_pin $pin] getNet]]
    if {[lsearch -exact $muxes $mux] < 0} {
        lappend muxes $mux
    }
}

# Find the gates that pass core_clk to the muxes in test mode, and their inputs on the core tree
# Each of a mux's inputs is followed back through the tree's buffers to the gate that drives it.
set test_inputs {}
foreach mux $muxes {
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set gate ""
        while {$net ne "NULL"} {
            set gate ""
            foreach source [$net getITerms] {
                if {[$source isOutputSignal]} {
                    set gate [$source getInst]
                }
            }
            if {$gate eq "" || ![string match BUF* [[$gate getMaster] getName]]} break
            set net [[$gate findITerm A] getNet]
        }
        if {$gate eq ""} continue
        foreach input [$gate getITerms] {
            set net [$input getNet]
            if {![$input isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"
                    && [lsearch -exact $test_inputs $input] < 0} {
                lappend test_inputs $input
            }
        }
    }
    puts "Test clock mux [$mux getName]"
}
if {[llength $test_inputs] == 0} {
    error "no test clock gate found ahead of [llength $muxes] clock muxes"
}

# Mean shift-mode latency of the AXI registers, which then run on core_clk
proc shift_error {} {
    set total 0.0
    foreach corner {slow fast} {
        set total [expr {$total + [register_latency core_clk $corner] - [register_latency axi_clk $corner]}]
    }
    expr {$total / 2}
}

# List the nets of the core clock's ungated tree with the arrival at their drivers
# Only buffers are followed from the root, so the AXI clock's own nets are never picked.
proc core_tree_nets {} {
    global root
    set found {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lassign [$output getAvgXY] ok x y
                lappend found [list [$output getNet] [latency [get_pins [$inst getName]/Y] slow] $x $y]
                lappend next [$output getNet]
            }
        }
        set frontier $next
    }
    return $found
}

# Hang each test clock gate on the core tree net that brings the AXI registers to the core registers
# in shift mode, each micron from the gate counting as 0.5 ps. A second pass takes up the error left.
set_case_analysis 1 [get_ports test_mode]
for {set pass 0} {$pass < 2} {incr pass} {
    set error [shift_error]
    puts [format "Shift mode: AXI registers %.1f ps from the core registers" [expr {-$error}]]
    set candidates [core_tree_nets]
    foreach input $test_inputs {
        set name [[$input getInst] getName]/[[$input getMTerm] getName]
        set target [expr {[latency [get_pins $name] slow] + $error}]
        lassign [$input getAvgXY] ok gate_x gate_y
        set best ""
        set best_score 1e9
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set score [expr {abs($arrival - $target) + 0.5 * (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            if {$score < $best_score} {
                set best_score $score
                set best $net
            }
        }
        $input disconnect
        $input connect $best
        puts "  $name on [$best getName]"
    }
    estimate_parasitics -placement
}
puts [format "Shift mode: AXI registers %.1f ps from the core registers" [expr {-[shift_error]}]]
set_case_analysis 0 [get_ports test_mode]
global_connect

# Feed late leaves from an earlier net nearby
# The tree builder reached the few registers at the spine's west end through a branch that turned
# back from 670 um and four repeaters, 300 ps after the other leaves, and those registers hold the
# synchronized core reset. A leaf buffer whose input comes more than 100 ps after the median leaf's
# is fed from the core tree net within 250 um whose arrival, with 0.5 ps for each micron, comes
# nearest the median, and repeaters left without loads are removed.
proc leaf_buffers {} {
    set leaves {}
    foreach candidate [core_tree_nets] {
        set net [lindex $candidate 0]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]
                    && ![string match ICG* [$master getName]]} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend leaves [$driver getInst]
                    }
                }
                break
            }
        }
    }
    return $leaves
}
set leaves [leaf_buffers]
set leaf_arrivals [lsort -real [lmap leaf $leaves {latency [get_pins [$leaf getName]/A] slow}]]
set median [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]
set candidates [core_tree_nets]
set tree_buffers {}
foreach candidate $candidates {
    foreach iterm [[lindex $candidate 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_buffers [$iterm getInst]
        }
    }
}
set moved 0
foreach leaf $leaves {
    set input [$leaf findITerm A]
    set arrival [latency [get_pins [$leaf getName]/A] slow]
    if {$arrival - $median < 100} continue
    lassign [$input getAvgXY] ok leaf_x leaf_y
    set best ""
    set best_score [expr {$arrival - $median}]
    foreach candidate $candidates {
        lassign $candidate net net_arrival x y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {$distance > 250 || $net eq [$input getNet] || $net eq [[$leaf findITerm Y] getNet]} continue
        set score [expr {abs($net_arrival + 0.5 * $distance - $median)}]
        if {$score < $best_score - 50} {
            set best_score $score
            set best $net
        }
    }
    if {$best eq ""} continue
    puts [format "Late leaf %s at %.1f ps, median %.1f ps: now fed from %s" [$leaf getName] $arrival $median [$best getName]]
    $input disconnect
    $input connect $best
    incr moved
}
set removed 0
set found 1
while {$found} {
    set found 0
    set kept {}
    foreach inst $tree_buffers {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        } else {
            lappend kept $inst
        }
    }
    set tree_buffers $kept
}
puts "Fed $moved late leaves from earlier nets, $removed repeaters removed"
estimate_parasitics -placement

# Read the constraints again with budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_balance "Balance on the legal placement"
report_clock_skew
proc report_corners {title} {
    puts $title
    foreach corner {slow fast} {
        puts [format "  %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
report_corners "After the tree"

# Report the worst slack at each interface that crosses the slice edge
# Setup is taken at the slow corner and hold at the fast one. The slices' inputs are endpoints, and
# paths are traced through their outputs.
set interfaces {
    offer               through {offer_*}
    take                to      {take}
    read-out            through {ro_*}
    "configuration in"  to      {cfg_addr* cfg_wdata* cfg_valid cfg_write}
    "configuration out" through {cfg_ack cfg_rdata* cfg_error}
    "MAC in"            to      {in_class* in_data* in_eop in_length* in_port* in_sop in_valid}
    "MAC ready"         through {in_ready}
    reset               to      {rst_n}
    "pass-through in"   to      {pt_in_*}
    "pass-through out"  through {pt_out_*}
}
proc worst_path {side pins delay corner} {
    set ends [find_timing_paths -$side $pins -path_delay $delay -corner $corner]
    if {[llength $ends] == 0} {
        return "no path"
    }
    set end [lindex $ends 0]
    format "%.1f ps at %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]
}
proc report_interfaces {title} {
    global interfaces
    puts $title
    foreach {name side patterns} $interfaces {
        set pins [get_pins [lmap pattern $patterns {string cat "gen_slice*.slice/" $pattern}]]
        puts "  $name: setup [worst_path $side $pins max slow], hold [worst_path $side $pins min fast]"
    }
}
report_interfaces "Interfaces after the tree"

# Clock the registers that the offers reach late, when TOP_DECISION_DELAY is above zero
# Every register that an offer reaches with negative slack is taken off its leaf, with the others of
# its leaf, behind a chain of buffers of about TOP_DECISION_DELAY ps at the slow corner. The registers
# are found by slack, because synthesis names them after their RTL signals.
set decision_delay $::env(TOP_DECISION_DELAY)
if {$decision_delay > 0} {
    set decision_master [lindex [get_lib_cells */$::env(TOP_CLOCK_DELAY_CELL)] 0]
    set leaves {}
    foreach end [find_timing_paths -through [get_pins gen_slice*.slice/offer_*] -path_delay max -corner slow \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set register [get_cells -of_objects [get_property $end endpoint]]
        set clock_pin [get_pins [get_full_name $register]/CLK]
        dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set stages [expr {max(1, int(round($decision_delay / double($guess))))}]
    set before {}
    dict for {leaf pins} $leaves {
        dict set before $leaf [latency [lindex $pins 0] slow]
    }
    set leaf_index 0
    dict for {leaf pins} $leaves {
        set pins [lsort -unique $pins]
        set net [get_nets $leaf]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name decision_clock_${leaf_index}_$stage
            set buffer [insert_buffer -buffer_cell $decision_master -net $net -load_pins $pins \
                            -buffer_name $name -net_name ${name}_net]
            set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            [sta::sta_to_db_net $net] setSigType CLOCK
            set pins [get_pins -of_objects $net -filter "direction == input"]
        }
        incr leaf_index
    }
    estimate_parasitics -placement
    dict for {leaf pins} $leaves {
        puts [format "Decision leaf %s: %d registers behind %d buffers, %.1f ps later at the slow corner" \
            $leaf [llength [lsort -unique $pins]] $stages [expr {[latency [lindex $pins 0] slow] - [dict get $before $leaf]}]]
    }
    detailed_placement
    estimate_parasitics -placement
    report_interfaces "Interfaces with the decision registers delayed"
}

# Connect the supplies before the clock cells are fixed
# global_connect skips a cell marked do-not-touch, so the decision delay buffers would keep
# floating supply pins.
global_connect

# Keep repair off the clock trees
# Setup repair swapped the register side's delay chain to SLVT and resized tree buffers, which
# brought the top's registers 70 ps ahead of the slices. Every buffer and inverter from the clock
# ports to the registers and slice pins is therefore fixed. Clock gates and the test clock muxes
# stay free, because a fixed cell's data pins stop repair_design from buffering their nets.
proc fix_clock_cells {nets} {
    set count 0
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$iterm isOutputSignal] || [$master isBlock] || [dict exists $seen [$inst getName]]} continue
                if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
                dict set seen [$inst getName] 1
                if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    $inst setDoNotTouch 1
                    incr count
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $count
}
puts "Fixed [fix_clock_cells [list $root [[$block findBTerm axi_clk] getNet]]] clock buffers and inverters against repair"

# Repair setup if asked, then hold with the kit's hold buffers freed
detailed_placement
estimate_parasitics -placement
if {$::env(TOP_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations $::env(TOP_SETUP_ITERATIONS) -verbose
}
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0 \
        -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "Hold repair stopped: $message"
}
puts "Hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $::env(IBUF_ROOT)/flow/scripts/supply_check.tcl
check_supply_pins $block

# Report timing on the legal placement
estimate_parasitics -placement
report_corners "After repair"
report_interfaces "Interfaces after repair"
report_balance "Balance after repair"
foreach iterm $slice_pins {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    puts [format "  %-24s clock pin at %.1f ps slow, %.1f ps fast" [[$iterm getInst] getName] [latency $pin slow] [latency $pin fast]]
}
report_clock_skew
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/10_tree.odb
