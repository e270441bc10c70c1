# Trim the M1 and M2 supply rails where they cross a macro
#
# pdngen lays the rails along the rows as they stand when the grid is built, and the rows are cut
# around the macros only later, at the tap stage. The rails then run straight across every macro,
# where they touch the macro's own M1 and M2 shapes (a slice's rails and wires at the top, an
# SRAM's obstruction in the slice). This cuts each rail shape and each M1 to M2 via array that
# enters a macro's box, grown by a halo, into the pieces outside it. A via array is one shape with
# a cut every 36 nm along the rail, so each piece gets an array of its own with as many cuts as fit.
# It returns the number of rail shapes and of via arrays that it cut.

# The spans of x in [x1, x2] that lie outside every box that the band [y1, y2] meets
proc outside_spans {boxes x1 y1 x2 y2} {
    set spans [list [list $x1 $x2]]
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {!($y1 < $by2 && $y2 > $by1)} continue
        set next {}
        foreach span $spans {
            lassign $span sx1 sx2
            if {$sx2 <= $bx1 || $sx1 >= $bx2} {
                lappend next $span
                continue
            }
            if {$sx1 < $bx1} { lappend next [list $sx1 $bx1] }
            if {$sx2 > $bx2} { lappend next [list $bx2 $sx2] }
        }
        set spans $next
    }
    return $spans
}

# Put an array of a rail via's cuts on the span [x1, x2] of a rail centred at y, keeping the
# array's inset from the span's ends. Arrays of equal length share one via definition.
proc add_rail_vias {swire template x1 x2 y type} {
    global rail_via_made
    set block [ord::get_db_block]
    set params [$template getViaParams]
    set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set inset 16
    set room [expr {$x2 - $x1 - 2 * $inset - 2 * $enclosure + [$params getXCutSpacing]}]
    set columns [expr {$room / $pitch}]
    if {$columns < 1} {
        return 0
    }
    set name "[$template getName]_trim_$columns"
    if {![info exists rail_via_made] || ![dict exists $rail_via_made $name]} {
        set via [$block findVia $name]
        if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $name]
            $params setNumCutCols $columns
            $via setViaParams $params
            if {[$template getViaGenerateRule] ne "NULL"} {
                $via setViaGenerateRule [$template getViaGenerateRule]
            }
        }
        dict set rail_via_made $name $via
    }
    odb::dbSBox_create $swire [dict get $rail_via_made $name] [expr {($x1 + $x2) / 2}] $y $type
    return 1
}

proc trim_rails {halo_x halo_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grow_x [expr {round($halo_x * $dbu)}]
    set grow_y [expr {round($halo_y * $dbu)}]

    # Keep-out boxes: each macro grown by the halo
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
                [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
        }
    }

    set cut 0
    set arrays 0
    set made [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    # A via whose lowest layer is M1 belongs to the rails
                    if {[[[$shape getBlockVia] getBottomLayer] getName] ne "M1"} continue
                } else {
                    if {[[$shape getTechLayer] getName] ni {M1 M2}} continue
                }
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                set hit 0
                foreach box $boxes {
                    lassign $box bx1 by1 bx2 by2
                    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                        set hit 1
                        break
                    }
                }
                if {!$hit} continue
                set type [$shape getWireShapeType]
                set spans [outside_spans $boxes $x1 $y1 $x2 $y2]

                if {[$shape isVia]} {
                    # Give each piece an array of the same cuts, centred on it
                    set via [$shape getBlockVia]
                    lassign [$shape getViaXY] origin_x origin_y
                    odb::dbSBox_destroy $shape
                    foreach span $spans {
                        add_rail_vias $swire $via {*}$span $origin_y $type
                    }
                    incr arrays
                    continue
                }

                # A rail is horizontal: keep the spans of x that lie outside every box it meets
                set layer [$shape getTechLayer]
                odb::dbSBox_destroy $shape
                foreach span $spans {
                    lassign $span sx1 sx2
                    odb::dbSBox_create $swire $layer $sx1 $y1 $sx2 $y2 $type
                }
                incr cut
            }
        }
    }

    # Give every M1 rail piece that has no M1 to M2 via an array of its own, as a database from an
    # earlier version of this procedure, which removed the arrays that it met, needs
    set template ""
    foreach via [$block getVias] {
        if {[$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] eq "M1" && [$via hasParams]} {
            set template $via
            break
        }
    }
    set restored 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set pieces {}
        set buckets [dict create]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    if {[[[$shape getBlockVia] getBottomLayer] getName] ne "M1"} continue
                    dict lappend buckets [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax]]
                } elseif {[[$shape getTechLayer] getName] eq "M1"} {
                    lappend pieces [list $swire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getWireShapeType]]
                }
            }
        }
        foreach piece $pieces {
            lassign $piece swire x1 y1 x2 y2 type
            set y [expr {($y1 + $y2) / 2}]
            set fed 0
            if {[dict exists $buckets $y]} {
                foreach span [dict get $buckets $y] {
                    if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
                        set fed 1
                        break
                    }
                }
            }
            if {$fed} continue
            if {$template eq ""} {
                error "trim_rails: no M1 to M2 via array to copy for the rail of [$net getName] at $x1 $y1"
            }
            incr restored [add_rail_vias $swire $template $x1 $x2 $y $type]
        }
    }
    puts "trim_rails: cut $cut rail shapes and $arrays M1 to M2 via arrays around [llength $boxes] macros, gave $restored rail pieces a new array"
    return [list $cut $arrays $restored]
}

# Count the M1 and M2 supply shapes that still enter a macro's box, for a check after trimming
proc rails_over_macros {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    if {[[[$shape getBlockVia] getBottomLayer] getName] ne "M1"} continue
                } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                    continue
                }
                foreach box $boxes {
                    if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
                            && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                        incr count
                        break
                    }
                }
            }
        }
    }
    return $count
}

# Count the M1 and M2 rail pieces that have no via up from them (M1 to M2, or M2 to a strap),
# which would leave their cells unfed
proc floating_rails {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set rails {}
        set buckets [dict create]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set bottom [[[$shape getBlockVia] getBottomLayer] getName]
                    if {$bottom ni {M1 M2}} continue
                    set key "$bottom [expr {([$shape yMin] + [$shape yMax]) / 2000}]"
                    dict lappend buckets $key [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                } elseif {[set layer [[$shape getTechLayer] getName]] in {M1 M2}} {
                    lappend rails [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach rail $rails {
            lassign $rail layer x1 y1 x2 y2
            set fed 0
            set key [expr {($y1 + $y2) / 2000}]
            foreach near [list [expr {$key - 1}] $key [expr {$key + 1}]] {
                if {![dict exists $buckets "$layer $near"]} continue
                foreach via [dict get $buckets "$layer $near"] {
                    lassign $via vx1 vy1 vx2 vy2
                    if {$vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1} {
                        set fed 1
                        break
                    }
                }
                if {$fed} break
            }
            if {!$fed} {
                incr count
            }
        }
    }
    return $count
}
