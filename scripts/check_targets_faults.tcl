# Faulty databases for the target checks

set folder $::env(FAULT_FOLDER)
file mkdir $folder

proc open_block {path} {
    puts "Reading $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [list $db [[$db getChip] getBlock]]
}

# Add four buffer SRAMs to the slice, which lifts its utilization far above the target
lassign [open_block $::env(SLICE_ODB)] db block
set sram [$db findMaster fakeram_256x128]
for {set index 0} {$index < 4} {incr index} {
    set inst [odb::dbInst_create $block $sram extra_sram_$index]
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
}
odb::write_db $db $folder/crowded_slice.odb
puts "Wrote $folder/crowded_slice.odb with four more SRAMs"

# Swap every second LVT or RVT cell of the slice to its SLVT twin
lassign [open_block $::env(SLICE_ODB)] db block
set swapped 0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    if {[incr count] % 2} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
odb::write_db $db $folder/slvt_slice.odb
puts "Wrote $folder/slvt_slice.odb with $swapped cells swapped to SLVT"

# Move the second slice of the north row 4 um east, widening the channel before it
lassign [open_block $::env(TOP_ODB)] db block
set slice NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_slice" && [regexp {(\d+)} [$inst getName] -> index] && $index == 1} {
        set slice $inst
    }
}
if {$slice eq "NULL"} {
    error "no slice 1 in $::env(TOP_ODB)"
}
set dbu [$block getDbUnitsPerMicron]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 4 * $dbu}] $y
$slice setPlacementStatus FIRM
odb::write_db $db $folder/wide_channel_top.odb
puts "Wrote $folder/wide_channel_top.odb with [string map {\\ {}} [$slice getName]] 4 um east"

# Lower VDD by 30 mV inside the outline of slice 5, in a copy of the top's voltage files
set slice NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_slice" && [regexp {(\d+)} [$inst getName] -> index] && $index == 5} {
        set slice $inst
    }
}
if {$slice eq "NULL"} {
    error "no slice 5 in $::env(TOP_ODB)"
}
set box [$slice getBBox]
lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x1 y1 x2 y2
file mkdir $folder/ir
file copy -force [file join $::env(TOP_IR) VSS.voltage.csv] $folder/ir/VSS.voltage.csv
set input [open [file join $::env(TOP_IR) VDD.voltage.csv]]
set output [open $folder/ir/VDD.voltage.csv w]
set header [gets $input]
puts $output $header
set fields [lmap field [split $header ,] {string trim $field}]
set x_column [lsearch -exact $fields {X location}]
set y_column [lsearch -exact $fields {Y location}]
set voltage_column [lsearch -exact $fields Voltage]
set lowered 0
while {[gets $input line] >= 0} {
    set row [split $line ,]
    set x [string trim [lindex $row $x_column]]
    set y [string trim [lindex $row $y_column]]
    if {[string is double -strict $x] && [string is double -strict $y] && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lset row $voltage_column [format %.6f [expr {[lindex $row $voltage_column] - 0.03}]]
        incr lowered
    }
    puts $output [join $row ,]
}
close $input
close $output
puts "Wrote $folder/ir with VDD 30 mV lower at $lowered points inside [string map {\\ {}} [$slice getName]]"
