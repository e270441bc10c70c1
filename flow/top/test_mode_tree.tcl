# test_mode buffer tree

# buffer_ports and repair_design leave test_mode alone, because its case analysis makes it a
# constant, so the tree is built here from the loads on its net.

# Open a placed top from before the tree when run on its own
set tree_alone [expr {![info exists block]}]
if {$tree_alone} {
    set stage_input $::env(TREE_INPUT)
    source $::env(IBUF_ROOT)/flow/scripts/open.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

set tree_buffer $::env(TOP_TEST_MODE_BUFFER)
set tree_radius $::env(TOP_TEST_MODE_RADIUS)
set tree_step $::env(TOP_TEST_MODE_STEP)
set bterm [$block findBTerm test_mode]
set port_net [$bterm getNet]
puts "test_mode tree: $tree_buffer, clusters of $tree_radius um, a repeater every $tree_step um"

# Collect the loads with their locations in um
set loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend loads [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $loads] == 0} {
    error "test_mode tree: the port's net has no loads"
}
lassign [$bterm getFirstPinLocation] found port_x port_y
if {!$found} {
    error "test_mode tree: the port has no placed pin"
}
set port_x [expr {double($port_x) / $dbu}]
set port_y [expr {double($port_y) / $dbu}]
puts [format "test_mode tree: %d loads, port at (%.1f, %.1f) um" [llength $loads] $port_x $port_y]

# Cluster the loads around seeds taken west to east
set loads [lsort -real -index 1 $loads]
set nodes {}
while {[llength $loads]} {
    lassign [lindex $loads 0] - seed_x seed_y
    set members {}
    set rest {}
    foreach load $loads {
        lassign $load - x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $tree_radius} {
            lappend members $load
        } else {
            lappend rest $load
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $members {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set count [llength $members]
    lappend nodes [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lmap load $members {lindex $load 0}]]
    set loads $rest
}
puts "test_mode tree: [llength $nodes] clusters"

# Join the clusters to the port by a minimum spanning tree, with repeaters on long edges
# Node 0 is the root buffer at the port. A node holds x, y, its own load pins and its children.
set tree [list [list $port_x $port_y {} {}]]
set joined {0}
set waiting {}
foreach node $nodes {
    lappend tree [list {*}$node {}]
    lappend waiting [expr {[llength $tree] - 1}]
}
while {[llength $waiting]} {
    set best {}
    foreach child $waiting {
        lassign [lindex $tree $child] child_x child_y
        foreach parent $joined {
            lassign [lindex $tree $parent] parent_x parent_y
            set length [expr {abs($child_x - $parent_x) + abs($child_y - $parent_y)}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $parent $child]
            }
        }
    }
    lassign $best length parent child
    lassign [lindex $tree $parent] parent_x parent_y
    lassign [lindex $tree $child] child_x child_y
    set repeaters [expr {max(0, int(ceil($length / $tree_step)) - 1)}]
    for {set k 1} {$k <= $repeaters} {incr k} {
        set share [expr {double($k) / ($repeaters + 1)}]
        lappend tree [list [expr {$parent_x + $share * ($child_x - $parent_x)}] [expr {$parent_y + $share * ($child_y - $parent_y)}] {} {}]
        set repeater [expr {[llength $tree] - 1}]
        lset tree $parent 3 [list {*}[lindex $tree $parent 3] $repeater]
        set parent $repeater
    }
    lset tree $parent 3 [list {*}[lindex $tree $parent 3] $child]
    lappend joined $child
    set waiting [lsearch -all -inline -not -exact $waiting $child]
}

# Gather the load pins below each node, leaves first
set order {0}
for {set k 0} {$k < [llength $order]} {incr k} {
    lappend order {*}[lindex $tree [lindex $order $k] 3]
}
set below [lrepeat [llength $tree] {}]
foreach node [lreverse $order] {
    set pins [lindex $tree $node 2]
    foreach child [lindex $tree $node 3] {
        lappend pins {*}[lindex $below $child]
    }
    lset below $node $pins
}

# Insert the buffers from the root down, each taking its subtree's loads off its parent's net
set net_of [lrepeat [llength $tree] {}]
set parent_net [lrepeat [llength $tree] [get_nets [$port_net getName]]]
foreach node $order {
    lassign [lindex $tree $node] x y
    set pins [lmap pin [lindex $below $node] {sta::find_pin $pin}]
    if {"NULL" in $pins} {
        error "test_mode tree: cannot find the load pins of node $node in the timing network"
    }
    set buffer [insert_buffer -buffer_cell $tree_buffer -net [lindex $parent_net $node] -load_pins $pins \
                    -location [list $x $y] -buffer_name test_mode_tree_$node -net_name test_mode_tree_net_$node]
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    foreach child [lindex $tree $node 3] {
        lset parent_net $child $output
    }
    lset net_of $node $output
}
puts "test_mode tree: [llength $tree] buffers, [llength $nodes] at clusters and [expr {[llength $tree] - [llength $nodes] - 1}] repeaters"

# Legalize the new buffers
detailed_placement

# Check that the port drives only the root, and that every load is reached through the tree
set failures {}
set port_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads [[$iterm getInst] getName]
    }
}
if {[llength $port_loads] != 1 || ![string match test_mode_tree_* [lindex $port_loads 0]]} {
    lappend failures "the port drives [llength $port_loads] pins, not the root buffer alone: [lrange $port_loads 0 4]"
}
set direct 0
set reached 0
foreach node $order {
    foreach name [lindex $tree $node 2] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction == output"]
        if {[llength $driver] != 1 || ![string match test_mode_tree_* [get_full_name [get_cells -of_objects $driver]]]} {
            incr direct
        } else {
            incr reached
        }
    }
}
if {$direct} {
    lappend failures "$direct loads are not driven by a tree buffer"
}
puts "test_mode tree: $reached loads driven by tree buffers, $direct by anything else"

# Check slew on every net of the tree, with the parasitics of the placement
estimate_parasitics -placement
set worst_slew 0.0
set report $::env(REPORTS_DIR)/test_mode_tree.rpt
file delete $report
foreach net [list [get_nets [$port_net getName]] {*}$net_of] {
    foreach pin [get_pins -of_objects $net] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    report_check_types -max_slew -net $net -verbose > $report.net
    set file [open $report.net]
    set checks [read $file]
    close $file
    set stream [open $report a]
    puts $stream "Net [get_full_name $net]\n$checks"
    close $stream
    if {![regexp {max slew} $checks]} {
        lappend failures "no slew check on [get_full_name $net]"
    } elseif {[regexp {VIOLATED} $checks]} {
        lappend failures "[get_full_name $net] violates its slew limit"
    }
}
file delete $report.net

# Check capacitance at the tree's buffers among the design's violators
# report_check_types prints no capacitance check for a single net, so the violators are read.
if {[sta::max_capacitance_check_slack] > 1e20} {
    lappend failures "no capacitance limit is set"
}
report_check_types -max_capacitance -violators > $report.capacitance
set file [open $report.capacitance]
set checks [read $file]
close $file
file delete $report.capacitance
set overloaded [regexp -all -inline {Pin test_mode_tree_\S+} $checks]
if {[llength $overloaded]} {
    lappend failures "[llength $overloaded] tree buffers over their capacitance limit, such as [lindex $overloaded 0]"
}
puts [format "test_mode tree: worst slew %.1f ps on the tree's nets, checks in %s" $worst_slew $report]

if {[llength $failures]} {
    foreach failure $failures {
        puts "test_mode tree: $failure"
    }
    puts "check test_mode_tree FAIL  [llength $failures] problems"
    error "test_mode tree: [llength $failures] problems"
}
puts "check test_mode_tree PASS  every load behind the tree, worst slew [format %.1f $worst_slew] ps"

if {$tree_alone} {
    write_db $::env(TREE_OUTPUT)
}
