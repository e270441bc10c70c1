# Slice scan chains

set stage_input 8_detail.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster $::env(SLICE_SCAN_BUFFER)]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into $chain_count chains"

# Split the flops into upright stripes of equal count, west to east
set flops [lsort -integer -index 1 $flops]
set stripe_size [expr {int(ceil(double($flop_count) / $chain_count))}]
set band [expr {round($::env(SLICE_SCAN_BAND) * $dbu)}]

# Order a stripe down its west half and back up its east half, snaking across each band
# Chains start and end at the north edge, where the scan ports are.
proc stripe_order {stripe band} {
    set middle [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$middle - 1}]]
    set east [lrange $stripe $middle end]
    set order {}
    foreach half [list $west $east] direction {down up} {
        set bands {}
        foreach flop $half {
            dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$turn % 2} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            incr turn
        }
    }
    return $order
}

# Make a buffer and place it at a point for the legalizer to settle
proc add_buffer {name input output x y} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove a net that nothing reads any more, with a buffer left driving it
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        odb::dbNet_destroy $net
    } elseif {[llength $iterms] == 1 && [[$iterms getMTerm] getIoType] eq "OUTPUT"
              && [string match BUF* [[[$iterms getInst] getMaster] getName]]} {
        set buffer [$iterms getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        drop_if_unread $input
    }
}

# Find where a port's pin sits, pulled inside the core
set core [$block getCoreArea]
proc pin_point {bterm} {
    global core
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $stripe_size}] [expr {($chain + 1) * $stripe_size - 1}]]
    set order [stripe_order $stripe $band]

    # Keep a synchronizer's first stage off the end of the chain
    if {[string match *first_stage* [[lindex $order end 0] getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    # Buffer the scan input at its pin
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set head [odb::dbNet_create $block "scan_chain_${chain}_head"]
    add_buffer "scan_in_buffer_$chain" [$scan_in getNet] $head {*}[pin_point $scan_in]

    # Link each flop's scan input to the output of the flop before it
    set previous $head
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        drop_if_unread $old
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain [$inst getName]"
    }

    # Drop the tie on the scan output and drive it from the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], expected a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    add_buffer "scan_out_buffer_$chain" $previous $out_net {*}[pin_point $scan_out]
    puts [format "  chain %d: %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $chain_file

# Confirm that no flop still shifts its own output
set loops 0
foreach flop $flops {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr loops
    }
}
if {$loops} {
    error "$loops scan flops still feed their own scan input"
}

# Repair the new scan nets and legalize the buffers
global_connect
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/9_stitch.odb
