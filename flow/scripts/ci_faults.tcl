# Bad layouts for the flow's own checks

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set fault $::env(CHECK_FAULT)

# Move one SRAM half onto its neighbour, one unit off the site grid
if {$fault eq "macro"} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend srams $inst
        }
    }
    lassign $srams moved fixed
    set box [$fixed getBBox]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 + 1}] [$box yMin]
    $moved setPlacementStatus FIRM
    puts "Moved [$moved getName] onto [$fixed getName]"
}

# Cut the first logic cell off its power net
if {$fault eq "supply"} {
    foreach inst [$block getInsts] {
        set supply [$inst findITerm VDD]
        if {![[$inst getMaster] isBlock] && $supply ne "NULL"} {
            $supply disconnect
            puts "Cut [$inst getName] off VDD"
            break
        }
    }
}

write_db $::env(CHECK_FOLDER)/bad_$fault.odb
