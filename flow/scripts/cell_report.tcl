# Cell counts and areas of a stage

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Cells of $::env(REPORT_ODB)"

# Count cells by kind and Vt, taps and macros apart
set counts [dict create cells 0 flops 0 gates 0 buffers 0 inverters 0 taps 0 macros 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    }
    switch -regexp -- $name {
        {^(DFF|SDF)} { dict incr counts flops }
        {^ICG} { dict incr counts gates }
        {^(BUF|HB)} { dict incr counts buffers }
        {^INV} { dict incr counts inverters }
    }
}

# Print counts, Vt shares and areas
set cells [dict get $counts cells]
puts [format "  cells %d: flops %d, clock gates %d, buffers %d, inverters %d; taps %d, macros %d" \
    $cells [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] \
    [dict get $counts inverters] [dict get $counts taps] [dict get $counts macros]]
foreach {vt label} {L LVT R RVT SL SLVT} {
    puts [format "  %-4s %6d  %4.1f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "  cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  core %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
