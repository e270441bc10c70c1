# Crowded bin spreading

# A dictionary's value, or a default where the key is absent
proc dict_value {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

# List the bins of BIN um whose cell density, against their area outside macros, is above LIMIT percent
proc crowded_bins {bin_um limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {int(round($bin_um * $dbu))}]
    set area [dict create]
    set blocked [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
                for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                    set dx [expr {max(0, min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin))}]
                    set dy [expr {max(0, min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin))}]
                    dict set blocked "$x,$y" [expr {[dict_value $blocked "$x,$y" 0.0] + double($dx) * $dy}]
                }
            }
            continue
        }
        if {[$master getType] ne "CORE"} continue
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
        dict set area $key [expr {[dict_value $area $key 0.0] + double([$box getDX]) * [$box getDY]}]
        if {![$inst isFixed]} {
            dict lappend members $key $inst
        }
    }
    set full [expr {double($bin) * $bin}]
    set crowded {}
    set worst 0.0
    dict for {key cell_area} $area {
        set free [expr {$full - [dict_value $blocked $key 0.0]}]
        if {$free < 0.5 * $full || ![dict exists $members $key]} continue
        set density [expr {100.0 * $cell_area / $free}]
        set worst [expr {max($worst, $density)}]
        if {$density > $limit} {
            lappend crowded [list $key $density [dict_value $members $key {}]]
        }
    }
    return [list $worst $crowded]
}

# Check whether a cell may move
# Registers, clock gates and clock buffers stay, since their moves shift the clock, and so do cells
# with less than KEEP ps of setup slack: spreading every cell once moved a chain of ten cells by
# 10 to 16 um each and cost 124 ps of setup.
proc may_spread {inst keep_slack} {
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $keep_slack} {
            return 0
        }
    }
    return 1
}

# Pad the movable cells of crowded bins and legalize, with PAD more sites each round
# The legalizer moves cells whose padding overlaps a neighbour to the nearest free sites, in the
# emptier bins around. The padding stays for later legalizations in the same session.
proc spread_crowded_bins {bin_um limit pad rounds keep_slack} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [crowded_bins $bin_um $limit] worst crowded
        puts [format "Spreading round %d: worst %.0f um bin at %.1f%%, %d bins above %.0f%%" \
            $round $bin_um $worst [llength $crowded] $limit]
        if {![llength $crowded]} {
            return
        }
        estimate_parasitics -placement
        set padded {}
        set held {}
        foreach entry $crowded {
            lassign $entry key density cells
            lassign [split $key ,] x y
            set moving 0
            foreach inst $cells {
                if {[may_spread $inst $keep_slack]} {
                    lappend padded [$inst getName]
                    incr moving
                } else {
                    lappend held $inst
                }
            }
            puts [format "  bin at %.1f, %.1f um: %.1f%%, %d movable cells, %d of them spread" \
                [expr {$x * $bin_um}] [expr {$y * $bin_um}] $density [llength $cells] $moving]
        }
        # Hold the others in place while the legalizer moves the padded cells
        foreach inst $held {
            $inst setPlacementStatus FIRM
        }
        if {[llength $padded]} {
            set sites [expr {$pad * $round}]
            set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    lassign [crowded_bins $bin_um $limit] worst crowded
    puts [format "After spreading: worst %.0f um bin at %.1f%%, %d bins above %.0f%%" \
        $bin_um $worst [llength $crowded] $limit]
}
