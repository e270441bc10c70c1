# Slice repair and detailed placement

set stage_input 7_global.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
estimate_parasitics -placement

# Let repair size the scan flops
# Synthesis keeps every SDF cell out of its mapping, so the list bars them too. Only the
# rising-edge SDFH twins may replace one another here.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Buffer ports and repair slew, capacitance and fanout
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# Move each pass-through port buffer into the strip gap beside its register
# Left to the legalizer, these buffers drifted to the strips' corners and crowded them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {($::env(DETAIL_PAD_SITES) + 1) * $site_width}]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set moved 0
foreach port [get_ports {pt_in_* pt_out_*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
    }
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
        set ends [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    set register ""
    foreach cell $ends {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            set register [sta::sta_to_db_inst $cell]
        }
    }
    if {$buffer eq "" || $register eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
        error "[get_full_name $port] has no single port buffer and pass-through register"
    }
    set box [$register getBBox]
    if {[$box xMin] < $middle} {
        set x [expr {[$box xMax] + $pad}]
    } else {
        set x [expr {[$box xMin] - $pad - [[$buffer getMaster] getWidth]}]
    }
    $buffer setOrient [$register getOrient]
    $buffer setLocation $x [$box yMin]
    incr moved
}
puts "Moved $moved pass-through port buffers beside their registers"

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/8_detail.odb
