# Supply pin check

# Count the supply pins of placed cells that no net reaches
proc floating_supply_pins {block} {
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

# Stop on any floating supply pin
proc check_supply_pins {block} {
    set count [floating_supply_pins $block]
    if {$count > 0} {
        error "$count supply pins are not connected"
    }
    puts "check supply_pins PASS: every supply pin is connected"
}
