# Abstract and timing view read-back

set level $::env(DESIGN_NAME)
set folder $::env(VIEW_FOLDER)
set corner $::env(VIEW_CORNER)
set scratch $::env(VIEW_CHECK_FOLDER)
file mkdir $scratch
set lef $folder/$level.lef
set liberty $folder/${level}_$corner.lib
puts "Reading back $lef and $liberty beside the platform's views"

set failures 0
proc verdict {name status detail} {
    if {!$status} {
        incr ::failures
    }
    puts [format "check %-18s %-4s  %s" $name [expr {$status ? "pass" : "FAIL"}] $detail]
}

proc first {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]" : ""}
}

# Read the platform's views, then the level's own
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
# The platform adds the other threshold flavours' cell LEFs to ADDITIONAL_LEFS.
foreach file [concat $::env(SC_LEF) [lsearch -all -inline -glob $::env(ADDITIONAL_LEFS) $::env(PLATFORM_DIR)/*]] {
    read_lef $file
}
read_lef $lef
set platform_libraries $::env([expr {$corner eq "slow" ? "WC" : "BC"}]_NLDM_LIB_FILES)
foreach library $platform_libraries {
    read_liberty $library
}
read_liberty $liberty

# Check the macro and its pins against the timing view's ports
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$lef defines no macro $level"
}
verdict macro_class [expr {[$master getType] eq "BLOCK"}] "$level is [$master getType]"
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] [$mterm getIoType]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    }
}
verdict supply_pins [expr {[llength $supplies] >= 2}] "[llength $supplies] supply pins[first $supplies]"

# write_timing_model lists the supply pins as inputs without capacitance, so they count here.
set cell [sta::find_liberty_cell $level]
if {$cell eq "NULL"} {
    error "$liberty defines no cell $level"
}
set library_name [get_name [$cell liberty_library]]
set liberty_pins {}
foreach port [get_lib_pins $library_name/$level/*] {
    if {![$port is_bus]} {
        lappend liberty_pins [get_name $port]
    }
}
set missing {}
foreach pin $liberty_pins {
    if {![dict exists $lef_pins $pin]} {
        lappend missing $pin
    }
}
set extra {}
foreach pin [dict keys $lef_pins] {
    if {$pin ni $liberty_pins} {
        lappend extra $pin
    }
}
verdict pins [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $lef_pins] pins in the abstract, [llength $liberty_pins] in the timing view, [llength $missing] only in the timing view[first $missing], [llength $extra] only in the abstract[first $extra]"

# Write a chip around one instance, with a port for every pin
set buses {}
foreach pin [dict keys $lef_pins] {
    if {$pin in $supplies} {
        continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $pin {}
    }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set direction [string tolower [dict get $lef_pins [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]]
    if {[llength $bits]} {
        set bits [lsort -integer $bits]
        if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
            error "bus $base has gaps in the abstract"
        }
        lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    } else {
        lappend declarations "  $direction $base;"
    }
    lappend connections "    .$base\($base\)"
}
set chip $scratch/${level}_chip.v
set file [open $chip w]
puts $file "module ${level}_chip ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $level block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $chip
link_design ${level}_chip

# Place the instance in the core of a die with 21.6 um on every side, on the site grid
set dbu [[ord::get_db] getDbuPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 21.6
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10.8 10.8 [expr {$width + 2 * $margin - 10.8}] [expr {$height + 2 * $margin - 10.8}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_macro -macro_name block -location [list $margin $margin]
set instance [[ord::get_db_block] findInst block]
set box [$instance getBBox]
set core [[ord::get_db_block] getCoreArea]
set inside [expr {[$instance isPlaced] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
verdict placement $inside [format "block at (%.3f, %.3f), %.3f by %.3f um" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $width $height]

# Time the instance with its clock pins clocked at 1,111 ps and every other port at the clock edge
set clocks {}
foreach port $liberty_pins {
    if {[get_property [get_lib_pins $library_name/$level/$port] is_clock]} {
        lappend clocks $port
        create_clock -name $port -period 1111 [get_ports $port]
    }
}
verdict clock_pins [llength $clocks] "[llength $clocks] clock pins[first $clocks]"
if {[llength $clocks]} {
    set reference [lindex $clocks 0]
    set_input_delay 0 -clock $reference [all_inputs -no_clocks]
    set_output_delay 0 -clock $reference [all_outputs]
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set slack none
        if {[llength $paths]} {
            set slack [format "%.1f ps" [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
        }
        verdict timing_$delay [llength $paths] "[llength $paths] endpoints timed through the block, worst slack $slack"
    }
}

if {$failures} {
    puts "$failures read-back checks failed for the $corner corner"
    exit 1
}
puts "The $level abstract and $corner timing view read back"
