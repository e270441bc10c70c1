# Slice clock tree

set stage_input 9_stitch.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Take the macros' clock pins off the root
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# They are hung on the register tree afterwards, at a chosen lead.
set root [[$block findBTerm core_clk] getNet]
set macro_pins {}
foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "Took [llength $macro_pins] macro clock pins off the root"

# Build the tree from BUFx12 on the M5 clock estimate
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(SLICE_CLOCK_BUFFER) -root_buf $::env(SLICE_CLOCK_BUFFER)
set_propagated_clock [all_clocks]

# Give a clock gate with few registers a single tree buffer, beside one of its registers
# The tree builder gave each of the threshold bank's 32 gates (ten registers each) a root and two
# leaf buffers. The gate's own drive is too weak for its registers (232 ps of clock slew at the slow
# corner with ICGx1 alone), so the root buffer stays. The bank's registers lie in bit columns, and
# placement had put 11 of its gates in one 4 um square with 67 clock pins, where the last routing
# violations of slice-close-15 and slice-close-17a lay. Each gate now goes beside the register that
# its count picks along its registers sorted by x, with SLICE_CLOCK_GATE_PAD free sites on each side
# of it and its buffer. The gate balancing below delays a branch that comes early.
set small_gates 0
set small_removed 0
set small_cells {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set buffers {}
    set registers {}
    set plain 1
    set frontier [list $gated]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set load_name [$load getName]
                if {[string match clkbuf_* $load_name] || [string match clkload* $load_name]} {
                    lappend buffers $load
                    set output [$load findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]} {
                    lappend registers $iterm
                } else {
                    set plain 0
                }
            }
        }
        set frontier $next
    }
    if {!$plain || [llength $registers] > $::env(SLICE_CLOCK_SMALL_GATE)} continue
    set kept NULL
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set kept [$iterm getInst]
            break
        }
    }
    if {$kept eq "NULL" || [llength $buffers] < 2} continue
    set leaf [[$kept findITerm Y] getNet]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
    }
    set nets {}
    foreach buffer $buffers {
        if {$buffer eq $kept} continue
        set output [$buffer findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
        odb::dbInst_destroy $buffer
        incr small_removed
    }
    foreach net $nets {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            error "tree net [$net getName] under [$inst getName] still has pins"
        }
        odb::dbNet_destroy $net
    }
    set columns [lsort -integer -index 0 [lmap iterm $registers {lrange [$iterm getAvgXY] 1 2}]]
    set spot [lindex $columns [expr {$small_gates % [llength $columns]}]]
    $inst setLocation {*}$spot
    $kept setLocation {*}$spot
    lappend small_cells [$inst getName] [$kept getName]
    incr small_gates
}
puts "$small_gates clock gates with $::env(SLICE_CLOCK_SMALL_GATE) registers or fewer keep one tree buffer, $small_removed tree cells removed"
# One name at a time: get_cells takes a list of names with escaped brackets as one pattern
set small_objects [lmap name $small_cells {get_cells -quiet $name}]
if {[llength [concat {*}$small_objects]] != [llength $small_cells]} {
    error "only [llength [concat {*}$small_objects]] of [llength $small_cells] small gates and buffers found for padding"
}
if {[llength $small_cells]} {
    set_placement_padding -instances $small_objects \
        -left $::env(SLICE_CLOCK_GATE_PAD) -right $::env(SLICE_CLOCK_GATE_PAD)
    detailed_placement
}
estimate_parasitics -placement

# Give the far sinks of each fan-out net a buffer of their own, at their centre
# The tree builder legalizes some fan-out buffers into the bank channels, and one of them drove ten
# leaves in the south band 120 um away (the ingress registers' clock came 216 ps late, at 419 ps of
# slew). A buffer near the far sinks leaves the long wire with one load.
set clock_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
set far_limit [expr {$::env(SLICE_CLOCK_FAR_SINK) * $dbu}]
set far_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || [llength $sinks] < 3 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            lappend far $sink
        }
    }
    if {[llength $far]} {
        lappend far_nets [list $net $far]
    }
}

# Split the far sinks of a net into groups that lie within half the far distance of a group's
# first sink, so that no buffer stands far from the sinks that it drives
proc far_groups {sinks limit} {
    set groups {}
    set left [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $sinks]
    while {[llength $left]} {
        lassign [[lindex $left 0] getAvgXY] found first_x first_y
        set group {}
        set rest {}
        foreach sink $left {
            lassign [$sink getAvgXY] found x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $limit / 2} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

set index 0
foreach entry $far_nets {
    lassign $entry net far_sinks
    foreach far [far_groups $far_sinks $far_limit] {
        set sum_x 0
        set sum_y 0
        foreach sink $far {
            lassign [$sink getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]
        set buffer [odb::dbInst_create $block $clock_master "clock_far_buffer_$index"]
        set far_net [odb::dbNet_create $block "clock_far_$index"]
        $far_net setSigType CLOCK
        foreach sink $far {
            $sink disconnect
            $sink connect $far_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "  %-50s %d of its sinks beyond %s um, buffer at %.1f %.1f" [$net getName] [llength $far] \
            $::env(SLICE_CLOCK_FAR_SINK) [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
}
puts "Added $index buffers for far clock sinks"
global_connect
estimate_parasitics -placement

# Feed late leaves from an earlier net nearby
# The tree builder reached the west pass-through registers through a branch from the north band
# that legalizing had pushed into a bank channel, 110 ps after the other leaves, and their hold
# repair then took over a thousand buffers in the south-west corner. A leaf buffer whose input comes
# more than SLICE_CLOCK_LATE_LEAF ps after the median leaf's is fed from the ungated tree net within
# SLICE_CLOCK_LATE_REACH um whose arrival, with 0.5 ps for each micron, comes nearest the median.
set tree_nets {}
set frontier [list $root]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lassign [$output getAvgXY] found x y
            lappend tree_nets [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
            lappend next [$output getNet]
        }
    }
    set frontier $next
}
set leaves {}
foreach entry $tree_nets {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend leaves [$driver getInst]
                }
            }
            break
        }
    }
}
set leaf_arrivals [lsort -real [lmap leaf $leaves {get_property [get_pins [$leaf getName]/A] arrival_max_rise}]]
set median [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]
# Each earlier net takes at most two moved leaves, so that its own sinks keep their arrival
set moved 0
set taken [dict create]
foreach leaf $leaves {
    set input [$leaf findITerm A]
    set arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
    if {$arrival - $median < $::env(SLICE_CLOCK_LATE_LEAF)} continue
    lassign [$input getAvgXY] found leaf_x leaf_y
    set best ""
    set best_score [expr {$arrival - $median}]
    foreach entry $tree_nets {
        lassign $entry net net_arrival x y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {$distance > $::env(SLICE_CLOCK_LATE_REACH) || $net eq [$input getNet] || $net eq [[$leaf findITerm Y] getNet]} continue
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
        set score [expr {abs($net_arrival + 0.5 * $distance - $median)}]
        if {$score < $best_score - 30} {
            set best_score $score
            set best $net
        }
    }
    if {$best eq ""} continue
    puts [format "Late leaf %s at %.1f ps, median %.1f ps: now fed from %s" [$leaf getName] $arrival $median [$best getName]]
    $input disconnect
    $input connect $best
    dict incr taken [$best getName]
    incr moved
}
puts "Fed $moved late leaves from earlier nets"
estimate_parasitics -placement

# Use the slow corner's late clock arrivals, where the leads and skew cost setup
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# Find the clock gate that feeds a register, or root for a free register
proc feeding_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return root
}

# Use the fast corner's early clock arrivals, where a lead buys hold
proc early_arrival {pin} {
    get_property $pin arrival_min_rise
}

# Group the registers' late (or early) clock arrivals by the gate that feeds them
proc register_groups {{arrival late_arrival}} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match fake* $master]} continue
        set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
        dict lappend groups [feeding_gate $iterm] [$arrival $pin]
    }
    return $groups
}

proc mean {values} {
    expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Delay the gated branches that the tree clocks early
# The tree builder balances gated branches against the free registers coarsely, and clocked some
# up to 100 ps early. A buffer after the gate moves its registers without moving its enable check.
set delay_master [[ord::get_db] findMaster $::env(SLICE_GATE_DELAY_BUFFER)]
set added 0
for {set round 1} {$round <= $::env(SLICE_GATE_DELAY_ROUNDS)} {incr round} {
    set groups [register_groups]
    set free_arrival [mean [dict get $groups root]]
    set early 0
    dict for {gate arrivals} $groups {
        if {$gate eq "root" || $gate in $::env(SLICE_EARLY_GATES) ||
                $free_arrival - [mean $arrivals] < $::env(SLICE_GATE_BALANCE_TOLERANCE)} continue
        set output [[$block findInst $gate] findITerm GCLK]
        set branch [$output getNet]
        set buffer [odb::dbInst_create $block $delay_master "gate_delay_$added"]
        set net [odb::dbNet_create $block "gate_delay_net_$added"]
        $net setSigType CLOCK
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        lassign [$output getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr added
        incr early
    }
    global_connect
    estimate_parasitics -placement
    puts [format "Round %d: free registers at %.1f ps, %d early gated branches delayed" $round $free_arrival $early]
    if {$early == 0} break
}
set groups [register_groups]
set spread {}
dict for {gate arrivals} $groups {
    lappend spread [mean $arrivals]
}
puts [format "Added %d gate delay buffers, branch means from %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# List the nets of the ungated tree, with the late (or early) arrival at each driver and its place
proc ungated_tree_nets {{arrival late_arrival}} {
    global root
    set nets {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lassign [$output getAvgXY] found x y
                lappend nets [list [$output getNet] [$arrival [get_pins [$inst getName]/Y]] $x $y]
                lappend next [$output getNet]
            }
        }
        set frontier $next
    }
    return $nets
}

# Pick the tree net whose arrival, plus a buffer, comes nearest a target at a point
# Each micron from the driver counts as 0.5 ps, so a far net of the right arrival loses to a near one.
proc nearest_net {target x y} {
    global tree_nets dbu
    set best ""
    set best_score 1e9
    foreach candidate $tree_nets {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        set score [expr {abs($arrival + 15.0 - $target) + 0.5 * $distance}]
        if {$score < $best_score} {
            set best_score $score
            set best $net
        }
    }
    return $best
}

# Clock the branches of SLICE_EARLY_GATES early
# The egress bus's inputs may change at the mean clock arrival (their hold budget is 0 ps), and the
# west pass-through registers sit at the die's edge, where the tree reached them at about the mean.
# Their hold repair then took about 750 buffers in the south-west corner, where detailed routing of
# slice-close-3 did not converge. Clocking that branch SLICE_EARLY_GATE_LEAD ps before the registers'
# mean at the fast corner, where hold binds, gives the hold instead; the inputs' setup budget leaves
# over 400 ps for a port buffer and a few microns of wire. Chosen at the slow corner, a lead of 88 ps
# there was 10 ps at the fast corner, since the long wire to the gate scales less than the cells.
# Each named gate's clock input moves to the ungated tree net whose fast arrival, with 0.25 ps for
# each micron to the gate, comes nearest the arrival that gives the lead.
set early_groups [register_groups early_arrival]
set all_early {}
dict for {gate arrivals} $early_groups {
    lappend all_early {*}$arrivals
}
set early_mean [mean $all_early]
set early_nets [ungated_tree_nets early_arrival]
foreach gate $::env(SLICE_EARLY_GATES) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || ![dict exists $early_groups $gate]} {
        error "early clock gate $gate not found, or it clocks no register"
    }
    set clock_pin [$inst findITerm CLK]
    set gate_arrival [early_arrival [get_pins $gate/CLK]]
    set branch [expr {[mean [dict get $early_groups $gate]] - $gate_arrival}]
    set wanted [expr {$early_mean - $::env(SLICE_EARLY_GATE_LEAD) - $branch}]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set best ""
    set best_score 1e9
    foreach entry $early_nets {
        lassign $entry net net_arrival x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set score [expr {abs($net_arrival + 0.25 * $distance - $wanted)}]
        if {$score < $best_score} {
            set best_score $score
            set best $net
        }
    }
    set before [expr {$early_mean - [mean [dict get $early_groups $gate]]}]
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    set early_groups [register_groups early_arrival]
    set late_groups_now [register_groups]
    set after [expr {$early_mean - [mean [dict get $early_groups $gate]]}]
    set late_all {}
    dict for {g a} $late_groups_now {
        lappend late_all {*}$a
    }
    set slow_after [expr {[mean $late_all] - [mean [dict get $late_groups_now $gate]]}]
    puts [format "Early gate %s: clock input now from %s, its registers lead the mean by %.1f ps at the fast corner (were %.1f ps, goal %s ps) and %.1f ps at the slow corner" \
        $gate [$best getName] $after $before $::env(SLICE_EARLY_GATE_LEAD) $slow_after]
    if {$after < $::env(SLICE_EARLY_GATE_LEAD) / 2.0} {
        error "early clock gate $gate leads by only [format %.1f $after] ps at the fast corner"
    }
}

# Clock SLICE_LATE_REGISTERS later by about SLICE_LATE_REGISTER_DELAY ps
# The arbiter's take arrives 650 ps after the mean clock arrival and selects the scheduler's class
# pointers last, while their next state leaves over 90 ps after the edge (slice-close-6). A chain of
# delay buffers after each leaf net gives those registers the time from the next cycle.
set late_master [[ord::get_db] findMaster $::env(SLICE_GATE_DELAY_BUFFER)]
set late_index 0
set late_groups [dict create]
foreach pattern $::env(SLICE_LATE_REGISTERS) {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "no register matches SLICE_LATE_REGISTERS pattern $pattern"
    }
    foreach cell $cells {
        set db_inst [sta::sta_to_db_inst $cell]
        if {![[$db_inst getMaster] isSequential]} continue
        set clock_pin [$db_inst findITerm CLK]
        # A register behind a clock gate would lose its gate if fed from the free tree
        if {[feeding_gate $clock_pin] ne "root"} {
            error "late register [$db_inst getName] is behind a clock gate"
        }
        dict lappend late_groups [[$clock_pin getNet] getName] $clock_pin
    }
}
dict for {net_name pins} $late_groups {
    set source [$block findNet $net_name]
    set start [mean [lmap pin $pins {late_arrival [get_pins [[$pin getInst] getName]/CLK]}]]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set stages 0
    set now $start
    while {$now - $start < $::env(SLICE_LATE_REGISTER_DELAY) - 10 && $stages < 4} {
        set buffer [odb::dbInst_create $block $late_master "late_register_buffer_$late_index"]
        set net [odb::dbNet_create $block "late_register_net_$late_index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        global_connect
        estimate_parasitics -placement
        set source $net
        incr late_index
        incr stages
        set now [mean [lmap pin $pins {late_arrival [get_pins [[$pin getInst] getName]/CLK]}]]
    }
    puts [format "Late registers on %s: %d registers, %d delay buffers, %.1f ps later" $net_name [llength $pins] $stages [expr {$now - $start}]]
}
puts "Added $late_index delay buffers for late registers"
if {$late_index} {
    detailed_placement
    estimate_parasitics -placement
}

# Clock SLICE_EARLY_REGISTERS earlier by about SLICE_EARLY_REGISTER_LEAD ps
# The offer leaves within 198 ps of the mean clock arrival (its budget is 880 ps), and a leaf that
# the tree fed through a far-sink buffer clocked the offer registers 120 ps after the reference in
# the first tree of slice-close-7. Each group of these registers on one leaf net gets a leaf buffer
# of its own, fed from the ungated tree net whose arrival, with 15 ps for the buffer and 0.5 ps for
# each micron, comes nearest the group's mean less the lead.
set early_tree_nets [ungated_tree_nets]
set early_groups_by_net [dict create]
foreach pattern $::env(SLICE_EARLY_REGISTERS) {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "no register matches SLICE_EARLY_REGISTERS pattern $pattern"
    }
    foreach cell $cells {
        set db_inst [sta::sta_to_db_inst $cell]
        if {![[$db_inst getMaster] isSequential]} continue
        set clock_pin [$db_inst findITerm CLK]
        # A register behind a clock gate would lose its gate if fed from the free tree
        if {[feeding_gate $clock_pin] ne "root"} {
            error "early register [$db_inst getName] is behind a clock gate"
        }
        dict lappend early_groups_by_net [[$clock_pin getNet] getName] $clock_pin
    }
}
set early_index 0
dict for {net_name pins} $early_groups_by_net {
    set start [mean [lmap pin $pins {late_arrival [get_pins [[$pin getInst] getName]/CLK]}]]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set tree_nets $early_tree_nets
    set source [nearest_net [expr {$start - $::env(SLICE_EARLY_REGISTER_LEAD)}] $x $y]
    set buffer [odb::dbInst_create $block $clock_master "early_register_buffer_$early_index"]
    set net [odb::dbNet_create $block "early_register_net_$early_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    set now [mean [lmap pin $pins {late_arrival [get_pins [[$pin getInst] getName]/CLK]}]]
    puts [format "Early registers on %s: %d registers, fed from %s, %.1f ps earlier" $net_name [llength $pins] [$source getName] [expr {$start - $now}]]
    incr early_index
}
puts "Added $early_index leaf buffers for early registers"
if {$early_index} {
    detailed_placement
    estimate_parasitics -placement
}
set groups [register_groups]

# Find the mean clock arrival of the registers, beside the macros and clock gates
set all_arrivals {}
dict for {gate arrivals} $groups {
    lappend all_arrivals {*}$arrivals
}
set register_arrival [mean $all_arrivals]
set target [expr {$register_arrival - $::env(SLICE_MACRO_CLOCK_LEAD)}]
puts [format "Registers' mean late clock arrival %.1f ps over %d pins, macro target %.1f ps" $register_arrival \
    [llength $all_arrivals] $target]

# List the nets of the ungated tree with the late arrival at their drivers
# Only buffers are followed from the root, so no macro ends up behind a clock gate.
set tree_nets [ungated_tree_nets]
puts "[llength $tree_nets] nets in the ungated tree"

# Give each macro clock pin a buffer of its own at the pin, fed from the tree
set macro_buffers {}
set index 0
foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $clock_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    [$buffer findITerm A] connect [nearest_net $target $x $y]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $iterm $buffer $x $y]
    incr index
}
global_connect
estimate_parasitics -placement

# Measure each lead and move the buffer's input once by the error
proc macro_lead {iterm} {
    global register_arrival
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    expr {$register_arrival - [late_arrival $pin]}
}
foreach entry $macro_buffers {
    lassign $entry iterm buffer x y
    set error [expr {[macro_lead $iterm] - $::env(SLICE_MACRO_CLOCK_LEAD)}]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [nearest_net [expr {$target + $error}] $x $y]
}
estimate_parasitics -placement

# Report the lead that each macro pin got
foreach entry $macro_buffers {
    lassign $entry iterm buffer
    puts [format "  %-50s %-5s from %-30s leads the registers by %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [[[$buffer findITerm A] getNet] getName] [macro_lead $iterm]]
}

# Read the constraints again with budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
puts "After the tree"
foreach corner {slow fast} {
    puts [format "  %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Repair setup if asked, then hold with the kit's hold buffers freed
if {$::env(SLICE_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations $::env(SLICE_SETUP_ITERATIONS) -verbose
}
detailed_placement
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set before [llength [$block getInsts]]
# The margin cannot be met on a few scan inputs, so repair stops at the buffer limit (RSZ-0060)
# with the misses themselves repaired. Keep going past that error.
if {[catch {repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN) -setup_margin 0 \
        -max_buffer_percent $::env(SLICE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "Hold repair stopped: $message"
}
puts "Hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement

# Spread the bins that the tree and hold buffers crowded
# In slice-close-11 the tree and hold repair took the queue occupancies' clock gate box from 45% to
# 64%, and that box held about half of the router's 654 violations after its sixth pass.
source $::env(IBUF_ROOT)/flow/scripts/spread.tcl
spread_crowded_bins $::env(SLICE_SPREAD_BIN) $::env(SLICE_SPREAD_LIMIT) $::env(SLICE_SPREAD_PAD) $::env(SLICE_SPREAD_ROUNDS) \
    $::env(SLICE_SPREAD_KEEP_SLACK)
optimize_mirroring
check_placement -verbose
global_connect

# Report timing on the legal placement
estimate_parasitics -placement
puts "After repair"
foreach corner {slow fast} {
    puts [format "  %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_clock_skew

write_db $::env(RESULTS_DIR)/10_tree.odb
