# Top power grid

set stage_input 4_pins.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance, 0.4 ohm per square at their least width as on M7
# The technology LEF has none for them, and drop analysis stops on a layer without one (PSM-0021).
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147

# Read the bump map
set bumps {}
set file [open $::env(RESULTS_DIR)/bumps.csv]
gets $file
while {[gets $file line] > 0} {
    lappend bumps [split $line ,]
}
close $file

# Centre every bump between a VDD and a VSS strap of the mesh, on M9 across and on M8 along the array
# Both nets then see the same straps under their pads, mirrored. It needs a bump pitch that is a
# whole number of half mesh pitches.
set mesh_width $::env(TOP_MESH_WIDTH)
set mesh_pitch $::env(TOP_MESH_PITCH)
set half_pitch [expr {$mesh_pitch / 2.0}]
set steps [expr {$::env(TOP_BUMP_PITCH) / $half_pitch}]
if {abs($steps - round($steps)) > 1e-6} {
    error "the bump pitch $::env(TOP_BUMP_PITCH) um is not a whole number of half mesh pitches ($half_pitch um)"
}
set core [$block getCoreArea]
set bump_x [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 2}]]
set bump_y [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 3}]]
proc mesh_offset {bump origin pitch width} {
    set offset [expr {fmod($bump + $pitch / 4.0 - $origin, $pitch / 2.0)}]
    while {$offset < $width / 2.0} {
        set offset [expr {$offset + $pitch / 2.0}]
    }
    return [expr {round($offset * 1000) / 1000.0}]
}
set m9_offset [mesh_offset $bump_x [expr {double([$core xMin]) / $dbu}] $mesh_pitch $mesh_width]
set m8_offset [mesh_offset $bump_y [expr {double([$core yMin]) / $dbu}] $mesh_pitch $mesh_width]
puts "Mesh straps $mesh_width um at $mesh_pitch um, M8 offset $m8_offset um, M9 offset $m9_offset um"

# Build spine rails, M7 straps over the whole die, and the M8 and M9 mesh for the bumps
set m7_width $::env(TOP_M7_WIDTH)
set m7_pitch $::env(TOP_M7_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
    -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing [expr {$half_pitch - $mesh_width}] \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing [expr {$half_pitch - $mesh_width}] \
    -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts to the deck's rule, which pdngen's default array breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts likewise, or the GDS wires fail.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M6 straps to the M7 straps above them
set halo $::env(TOP_SLICE_GRID_HALO)
define_pdn_grid -name slices -macro -cells ibuf_slice -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Cut the rails back from the slices, which pdngen runs across them since the rows are cut later
# They stop at the slices' grid halo, where the M5 straps stop, so that every piece, the short ones
# at the die's east and west ends too, keeps a via to a strap of its net.
source $::env(IBUF_ROOT)/flow/scripts/trim_rails.tcl
trim_rails $::env(TOP_SLICE_GRID_HALO) $::env(TOP_SLICE_GRID_HALO)
if {[rails_over_macros] > 0} {
    error "[rails_over_macros] rail shapes still cross the slices"
}
if {[floating_rails] > 0} {
    error "[floating_rails] rail pieces have no via up from them"
}

# Put a supply pin on each M9 strap of the bump's net that lies under its pad
# These pins are the only supply terminals, so drop analysis feeds the grid where the bumps really are.
# The pad holds each strap under it at its own voltage over the pad's whole height, so the feed
# points for sign-off stand on each such strap at the pad's centre and half a strap inside its edges.
set half [expr {round($::env(TOP_BUMP_SIZE) / 2.0 * $dbu)}]
set m9 [[[ord::get_db] getTech] findLayer M9]
set sources [open $::env(RESULTS_DIR)/bump_sources.toml w]
puts $sources "# Feed points under the bumps, generated by flow/top/grid.tcl from the bump map"
puts $sources "\[power\]"
set counts {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set straps {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points {}
    foreach bump $bumps {
        lassign $bump name bump_net x y
        if {$bump_net ne $net} continue
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set covered 0
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x1 < $x - $half || $x2 > $x + $half || $y1 > $y - $half || $y2 < $y + $half} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
            $bpin setPlacementStatus FIRM
            set inset [expr {$half - ($x2 - $x1) / 2}]
            foreach point_y [list [expr {$y - $inset}] $y [expr {$y + $inset}]] {
                lappend points [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {double($point_y) / $dbu}]]
            }
            incr covered
        }
        dict lappend counts $covered $name
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] feed points under [llength [lsearch -all -index 1 $bumps $net]] bumps"
}
close $sources

# Check that every pad of either net covers the same number of straps
if {[dict size $counts] != 1 || [dict keys $counts] == 0} {
    dict for {covered names} $counts {
        puts "[llength $names] bumps cover $covered straps of their net, such as [lindex $names 0]"
    }
    error "the bumps do not all cover the same number of straps of their net"
}
puts "Every bump covers [dict keys $counts] straps of its net"

write_db $::env(RESULTS_DIR)/5_grid.odb
