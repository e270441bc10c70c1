# Scan flop swap

set stage_input 2_floorplan.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing, so the scan flops would have no enable"
}

# Swap each DFFHQN for the SDFH of the same drive and Vt, keeping its name and nets
# SDFH has only QN, as DFFHQN does, so the data path keeps its polarity.
# Until the chains are stitched, each flop shifts its own QN, which keeps the scan input local.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_loop"]
        dict set nets QN $output
    }
    $inst rename "${name}_swapped"
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    odb::dbInst_destroy $inst
    dict incr twins [$twin getName]
    incr swapped
}
puts "Swapped $swapped flops: $twins"

# Confirm that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "$plain flops have no scan twin"
}
puts "Scan chains are not stitched yet: each scan flop shifts its own output, scan_out is tied low"

write_db $::env(RESULTS_DIR)/2_scan.odb
