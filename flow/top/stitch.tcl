# Top scan chains

set stage_input 8_detail.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster $::env(TOP_SCAN_BUFFER)]

# Find the slices in index order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_slice"} {
        regexp {(\d+)} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
    error "expected 8 slices, found [llength $slices]"
}

# Keep both stages of every synchronizer out of the chains
# Their scan input takes the data input, so they synchronize the same way while the chains shift.
set flops {}
set synchronizers 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *synchronizer.* [$inst getName]]} {
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        $si connect [[$inst findITerm D] getNet]
        puts "  left out of the chains: [$inst getName]"
        incr synchronizers
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into $chain_count chains, $synchronizers synchronizer flops left out"

# Split the flops into bands of equal count, south to north
set flops [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil(double($flop_count) / $chain_count))}]

# Order a band from east to west
# Each chain runs through the slices first, from the scan port to slice 0 and on to slice 7 at the
# east end, and then west through its band of top flops to the scan output at the west edge. The
# last flop of a chain then sits beside its scan port, so the port's path in the functional mode is
# short, where the 900 um link from slice 7 to the port was not.
proc band_order {band} {
    lsort -integer -decreasing -index 1 $band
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

# Find where a pin sits, pulled inside the core
set core [$block getCoreArea]
proc inside {box} {
    global core
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

set last_slice [lindex $slices end]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set order [band_order $band]

    # Start the top's part of the chain on the last slice's scan output
    set previous [[$last_slice findITerm "scan_out\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        error "[$last_slice getName] scan_out\[$chain\] has no net"
    }

    # Link each flop's scan input to the output of the flop before it
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain [$inst getName]"
    }

    # Drive the scan output from the last flop, in place of the tie it shared with other ports
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set iterms [$tie_net getITerms]
    if {[llength [$tie_net getBTerms]] == 0 && [llength $iterms] == 1
            && [string match TIE* [[[$iterms getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterms getInst]
        odb::dbNet_destroy $tie_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    add_buffer "scan_out_buffer_$chain" $previous $out_net {*}[inside [[lindex [$scan_out getBPins] 0] getBBox]]
    set last [lindex $order end]
    puts [format "  chain %d: the slices, then %d flops from %s to %s" $chain [llength $order] \
        [[lindex $order 0 0] getName] [[lindex $last 0] getName]]
}
close $chain_file

# Confirm that no flop still shifts its own output and every scan port is driven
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach slice $slices {
        foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            if {[[$slice findITerm $pin] getNet] eq "NULL"} {
                error "[$slice getName] $pin is unconnected"
            }
        }
    }
}

# Repair the new scan nets, with the long links between slice rows, and legalize the buffers
global_connect
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/9_stitch.odb
