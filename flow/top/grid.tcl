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

# Build spine rails, M7 straps over the whole die, and an M8 and M9 mesh for the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_MESH_WIDTH) -pitch $::env(TOP_MESH_PITCH) \
    -spacing [expr {$::env(TOP_MESH_PITCH) / 2 - $::env(TOP_MESH_WIDTH)}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_MESH_WIDTH) -pitch $::env(TOP_MESH_PITCH) \
    -spacing [expr {$::env(TOP_MESH_PITCH) / 2 - $::env(TOP_MESH_WIDTH)}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts to the deck's rule, which pdngen's default array breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts likewise, or the GDS wires fail.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M6 straps to the M7 straps above them
define_pdn_grid -name slices -macro -cells ibuf_slice -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Read the bump map
set bumps {}
set file [open $::env(RESULTS_DIR)/bumps.csv]
gets $file
while {[gets $file line] > 0} {
    lappend bumps [split $line ,]
}
close $file

# Put a supply pin on each M9 strap of the bump's net under its pad
# These pins are the only supply terminals, so drop analysis feeds the grid where the bumps really are.
set half [expr {round($::env(TOP_BUMP_SIZE) / 2.0 * $dbu)}]
set m9 [[[ord::get_db] getTech] findLayer M9]
set sources [open $::env(RESULTS_DIR)/bump_sources.toml w]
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
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x2 <= $x - $half || $x1 >= $x + $half || $y1 > $y - $half || $y2 < $y + $half} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
            $bpin setPlacementStatus FIRM
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] feed points under [llength [lsearch -all -index 1 $bumps $net]] bumps"
}
close $sources

write_db $::env(RESULTS_DIR)/5_grid.odb
