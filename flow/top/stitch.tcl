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

# Order a band east along its south half and back west along its north half
# Every chain then starts and ends at the west end, near the scan ports and the first slice.
proc band_order {band} {
    set middle [expr {[llength $band] / 2}]
    set south [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set north [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
    concat $south $north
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

set first_slice [lindex $slices 0]
set last_slice [lindex $slices end]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set order [band_order $band]

    # Take the buffered scan input off the first slice and start the chain on it
    set slice_input [$first_slice findITerm "scan_in\[$chain\]"]
    set previous [$slice_input getNet]
    $slice_input disconnect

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

    # Hand the chain to the slices through a buffer beside the last flop
    set last [lindex $order end]
    set link [odb::dbNet_create $block "scan_chain_${chain}_slices"]
    add_buffer "scan_slice_buffer_$chain" $previous $link [lindex $last 1] [lindex $last 2]
    $slice_input connect $link

    # Drive the scan output from the last slice, in place of the tie it shared with other ports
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
    set slice_output [[$last_slice findITerm "scan_out\[$chain\]"] getNet]
    add_buffer "scan_out_buffer_$chain" $slice_output $out_net {*}[inside [[lindex [$scan_out getBPins] 0] getBBox]]
    puts [format "  chain %d: %d flops, from %s to %s, then the slices" $chain [llength $order] \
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
