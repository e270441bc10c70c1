# Show that the rail checks of the grid stages pass on the top's grid and fail on two faults:
# a rail drawn across a slice, and rails cut back so far from the slices that the short pieces at
# the die's ends lose their vias to the straps.

read_db $::env(RAILS_ODB)
source $::env(IBUF_ROOT)/flow/scripts/trim_rails.tcl
set halo $::env(TOP_SLICE_GRID_HALO)
set block [ord::get_db_block]

# The grid as the stage leaves it
trim_rails $halo $halo
set over [rails_over_macros]
set floating [floating_rails]
puts "good grid: $over rail shapes over the slices, $floating rail pieces without a via"
if {$over != 0 || $floating != 0} {
    puts "FAIL: the checks reject the good grid"
    exit 1
}

# Fault 1: rails cut back 6 um, past the straps at the die's ends
trim_rails 6 6
set floating [floating_rails]
puts "fault 1, rails cut back 6 um: $floating rail pieces without a via"

# Fault 2: an M2 rail of VDD across the first slice
set slice ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set slice $inst
        break
    }
}
set box [$slice getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M2] [expr {[$box xMin] - 1000}] $y \
    [expr {[$box xMax] + 1000}] [expr {$y + 18}] FOLLOWPIN
set over [rails_over_macros]
puts "fault 2, a rail across [$slice getName]: $over rail shapes over the slices"

if {$floating > 0 && $over > 0} {
    puts "the rail checks failed on both faults, as they should"
} else {
    puts "FAIL: a rail check passed a faulty grid"
    exit 1
}
