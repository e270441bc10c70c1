# Top clock balance

# Latency of a clock pin at a corner, midway between early and late
# The SDC derates every delay by 5% either way and the slow corner is always the later one, so the
# latest arrival over both corners is the slow corner's late arrival and the earliest the fast one's early.
proc latency {pin corner} {
    if {$corner eq "slow"} {
        expr {[get_property $pin arrival_max_rise] / 1.05}
    } else {
        expr {[get_property $pin arrival_min_rise] / 0.95}
    }
}

# Mean latency of a clock's registers, clock gates left out
# all_registers gives the core clock the AXI registers too, since axi_clk is generated from it, so
# those are listed once and kept apart. In shift mode that list still names the AXI registers.
proc register_latency {clock corner} {
    global axi_clock_pins axi_clock_names
    worst_slack -max
    set total 0.0
    set count 0
    if {$clock eq "axi_clk"} {
        set pins $axi_clock_pins
    } else {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            if {[lsearch -exact $axi_clock_names [get_full_name $pin]] < 0} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        set total [expr {$total + [latency $pin $corner]}]
        incr count
    }
    expr {$total / $count}
}

# Mean latency of the slices' clock pins
proc slice_latency {corner} {
    global slice_pins
    worst_slack -max
    set total 0.0
    foreach iterm $slice_pins {
        set total [expr {$total + [latency [get_pins [[$iterm getInst] getName]/core_clk] $corner]}]
    }
    expr {$total / [llength $slice_pins]}
}

# Measure the slices' and registers' latencies
proc report_balance {title} {
    global insertion slice_pins
    puts $title
    foreach corner {slow fast} {
        set registers [register_latency core_clk $corner]
        set slices [slice_latency $corner]
        puts [format "  %s: registers %.1f ps, slice pins %.1f ps, slice registers %.1f ps, skew to the top %.1f ps" \
            $corner $registers $slices [expr {$slices + $insertion($corner)}] [expr {$slices + $insertion($corner) - $registers}]]
    }
}

# Mean skew of the slices' registers to the top's, counted from the lead that the slices may take
proc balance_error {} {
    global insertion lead
    set total 0.0
    foreach corner {slow fast} {
        set total [expr {$total + [slice_latency $corner] + $insertion($corner) - [register_latency core_clk $corner]}]
    }
    expr {$total / 2 + $lead}
}

# Make a clock buffer at a point, driving a new net
proc add_clock_buffer {master name input x y} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED

    # Join the group of a placement region that holds the point, or legalizing pushes the buffer out of it
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $buffer
            }
        }
    }
    return $net
}

# Put a chain of delay cells between a net and its loads, leaving out the loads listed in keep
proc add_delay {net count name x y {keep {}}} {
    global delay_master
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $keep $iterm] < 0} {
            lappend loads $iterm
        }
    }
    set output $net
    for {set stage 0} {$stage < $count} {incr stage} {
        set output [add_clock_buffer $delay_master "${name}_$stage" $output $x $y]
    }
    foreach iterm $loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load setDoNotTouch $held
    }
    return $output
}

# Shorten the delay chain at the trunk's end by the balance error
# Used after global routing, where the top's tree grows on its routes and the slices' long branch
# hardly does. Each stage's delay is read from the chain itself.
proc retune_delay_chain {} {
    global block delay_master
    set chain {}
    foreach inst [$block getInsts] {
        if {[regexp {^(core|slice)_clock_delay_[a-z]+_[0-9]+$} [$inst getName]]} {
            lappend chain $inst
        }
    }
    if {[llength $chain] == 0} {
        puts "No delay chain at the trunk's end to retune"
        return 0
    }

    # Order the chain from its input
    set by_input [dict create]
    foreach inst $chain {
        dict set by_input [[[$inst findITerm A] getNet] getName] $inst
    }
    set first {}
    foreach inst $chain {
        set feeds_from_chain 0
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [lsearch -exact $chain [$iterm getInst]] >= 0} {
                set feeds_from_chain 1
            }
        }
        if {!$feeds_from_chain} {
            set first $inst
        }
    }
    set ordered [list $first]
    while {[dict exists $by_input [[[[lindex $ordered end] findITerm Y] getNet] getName]]} {
        lappend ordered [dict get $by_input [[[[lindex $ordered end] findITerm Y] getNet] getName]]
    }
    if {[llength $ordered] != [llength $chain]} {
        error "the delay chain at the trunk's end is not one line of [llength $chain] cells"
    }

    # Read the mean stage delay over both corners
    set total 0.0
    foreach corner {slow fast} {
        set input [latency [get_pins [[lindex $ordered 0] getName]/A] $corner]
        set output [latency [get_pins [[lindex $ordered end] getName]/Y] $corner]
        set total [expr {$total + ($output - $input) / [llength $ordered]}]
    }
    set stage_delay [expr {$total / 2}]
    set error [balance_error]
    set delays_registers [string match core_* [[lindex $ordered 0] getName]]
    set change [expr {int(round($error / $stage_delay))}]
    if {!$delays_registers} {
        set change [expr {-$change}]
    }
    puts [format "Delay chain of %d stages of %.1f ps, balance error %.1f ps: %+d stages" \
        [llength $ordered] $stage_delay $error $change]

    # Remove stages from the start
    # The chain is dont_touch after the tree. The resizer's own commands keep the parasitics in step,
    # where odb edits left repair_design with an inconsistent state (EST-0104). remove_buffers keeps
    # a stage whose loads are dont_touch, as the last stage's tree roots are, so stages go from the start.
    if {$change < 0} {
        set change [expr {max($change, 1 - [llength $ordered])}]
        set names [lmap inst $ordered {$inst getName}]
        unset_dont_touch [get_cells $names]
        foreach name [lrange $names 0 [expr {-$change - 1}]] {
            remove_buffers [get_cells $name]
            if {[$block findInst $name] ne "NULL"} {
                error "remove_buffers left the delay stage $name in place"
            }
        }
        set_dont_touch [get_cells [lrange $names [expr {-$change}] end]]
    }
    if {$change > 0} {
        puts "Stages are not added here: insert_buffer stopped in the legalizer (SIGFPE), so the chain stays as built"
        set change 0
    }
    return $change
}
