# usage: VIEWS_STEP=sdc|corner|lef|check VIEWS_DIR=DIR VIEWS_DATABASE=ODB openroad -exit -no_init scripts/views.tcl
set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set database $::env(VIEWS_DATABASE)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corners {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C extraction slow_1p08V_125C}
    typ {cells typ_1p20V_25C srams typ_1p20V_25C extraction typ_1p20V_25C}
    fast {cells fast_1p32V_m40C srams fast_1p32V_m55C extraction fast_1p32V_m40C}
}
set modes {func shift}
set files {nfe.gds nfe.lef nfe.v}
foreach corner [dict keys $corners] {
    lappend files nfe_$corner.lib nfe_$corner.spef
}
foreach mode $modes {
    lappend files nfe_$mode.sdc
}

proc read_corner {corner args} {
    global platform srams corners
    read_liberty {*}$args $platform/lib/sg13g2_stdcell_[dict get $corners $corner cells].lib
    foreach sram $srams {
        read_liberty {*}$args $platform/lib/${sram}_[dict get $corners $corner srams].lib
    }
}

proc spef_file {corner} {
    global corners
    return $::env(VIEWS_PARASITICS)/[dict get $corners $corner extraction].spef
}

# any warning while constraints are read, such as a name that matches
# nothing, stops the session
proc read_constraints {file} {
    rename ::sta::sta_warn ::sta::sta_warn_logged
    proc ::sta::sta_warn {id message} {
        error "STA-$id $message"
    }
    read_sdc $file
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_logged ::sta::sta_warn
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# mode constraints
# the reference pins of the port delays are picked with all three corners
# and their parasitics loaded, so that one file serves every corner
if {$step eq "sdc"} {
    set mode $::env(VIEWS_MODE)
    if {$mode ni $modes} {
        error "views: unknown mode $mode"
    }
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] {
        read_corner $corner -corner $corner
    }
    read_db $database
    foreach corner [dict keys $corners] {
        read_spef -corner $corner [spef_file $corner]
    }

    set ::clock_tree_built 1
    set ::env(NFE_MODE) $mode
    read_constraints flow/nfe.sdc
    write_sdc -no_timestamp -digits 6 $views/nfe_$mode.sdc
}

# timing view and parasitics of one corner
if {$step eq "corner"} {
    set corner $::env(VIEWS_CORNER)
    if {![dict exists $corners $corner]} {
        error "views: unknown corner $corner"
    }
    read_corner $corner
    read_db $database
    read_spef [spef_file $corner]

    # write_timing_model adds the driving cell of a clock port to every arc
    # of that clock, so the view is written from the func constraints with
    # the clock ports' driving cells taken out
    set clock_ports {}
    set kept {}
    set dropped 0
    set func_sdc [read_text $views/nfe_func.sdc]
    foreach line [split $func_sdc \n] {
        if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
            lappend clock_ports $port
        }
    }
    foreach line [split $func_sdc \n] {
        if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped != [llength $clock_ports] || ![llength $clock_ports]} {
        error "views: $dropped driving cells taken out for the clock ports $clock_ports"
    }
    file mkdir $views/work
    write_text $views/work/view_$corner.sdc [join $kept \n]
    read_constraints $views/work/view_$corner.sdc

    write_timing_model -library_name nfe_$corner -cell_name nfe $views/nfe_$corner.lib

    # supply pins
    # write_timing_model gives the supply ports as plain inputs, which a top
    # would see as unconnected pins, and ends the area without a semicolon.
    # Both are mended in the written text.
    set library [read_text $views/nfe_$corner.lib]
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);\n} $library -> voltage]} {
        error "views: nfe_$corner.lib has no nominal voltage"
    }
    set voltages ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
        set name [$bterm getName]
        set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
        if {[string first $pin $library] < 0} {
            error "views: nfe_$corner.lib has no plain pin $name to make a supply pin"
        }
        set library [string map [list $pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"] $library]
        append voltages "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
    }
    regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $library "\n\\1$voltages" library
    regsub {\n(\s*area\s*:\s*[0-9.]+) *\n} $library "\n\\1;\n" library
    write_text $views/nfe_$corner.lib $library

    # the copy keeps the extraction's time, which would look older than the
    # constraints to make
    file copy -force [spef_file $corner] $views/nfe_$corner.spef
    file mtime $views/nfe_$corner.spef [clock seconds]
}

# abstract
# every layer that the block uses is obstructed over the whole die, which
# leaves TopMetal2 to chip power
if {$step eq "lef"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/nfe.lef
}

if {$step ne "check"} {
    exit 0
}

# check of a views folder
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# presence
set present {}
foreach file $files {
    if {![file exists $views/$file]} {
        fail "$file is missing"
    } elseif {[file size $views/$file] == 0} {
        fail "$file is empty"
    } else {
        puts [format "%-16s %12d bytes" $file [file size $views/$file]]
        lappend present $file
    }
}

# netlist ports
set ports {}
if {"nfe.v" in $present} {
    set netlist [open $views/nfe.v]
    set module ""
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
            set module $name
        }
        if {$module ne "nfe" || ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
            continue
        }
        if {$high eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports $name\[$bit\] $direction
        }
    }
    close $netlist
    if {![dict size $ports]} {
        fail "nfe.v has no module nfe with ports"
    } else {
        puts "nfe.v: [dict size $ports] port bits"
    }
}

# timing views
set clock_to_output {}
foreach corner [dict keys $corners] {
    set file nfe_$corner.lib
    if {$file ni $present} {
        continue
    }
    if {[catch {read_liberty $views/$file} message]} {
        fail "$file does not read: $message"
        continue
    }

    set cell ""
    set pin ""
    set related ""
    set type ""
    set table ""
    set pins {}
    set supply_types {}
    set arcs {}
    set insertion {}
    foreach line [split [read_text $views/$file] \n] {
        set line [string trim $line]
        if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {$cell ne "nfe"} {
            continue
        }
        if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            continue
        }
        if {[regexp {^(bus|pg_pin)\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^pg_type\s*:\s*(\w+)} $line -> supply_type]} {
            lappend supply_types $supply_type
        } elseif {[regexp {^direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
            dict set pins $pin $direction
        } elseif {[regexp {^timing\s*\(} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
        } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^(\w+)\s*\(.*\{$} $line -> table]} {
        } elseif {[regexp {^values\s*\(\s*"([^",]+)} $line -> value] && $table in {cell_rise cell_fall}} {
            # clock to output at the smallest load of the table
            if {$related eq "clk_core" && $type eq "rising_edge"} {
                dict lappend arcs $pin $value
            }
            if {$pin eq "clk_core" && $type in {min_clock_tree_path max_clock_tree_path}} {
                dict lappend insertion $type $value
            }
        }
    }

    if {$cell eq ""} {
        fail "$file has no cell nfe"
        continue
    }
    if {[dict size $ports]} {
        set missing {}
        dict for {port direction} $ports {
            if {![dict exists $pins $port] || [dict get $pins $port] ne $direction} {
                lappend missing $port
            }
        }
        set extra {}
        foreach port [dict keys $pins] {
            if {![dict exists $ports $port]} {
                lappend extra $port
            }
        }
        if {[llength $missing]} {
            fail "$file: ports of the netlist missing or of another direction ([llength $missing]): [lrange $missing 0 4]"
        }
        if {[llength $extra]} {
            fail "$file: ports not in the netlist ([llength $extra]): [lrange $extra 0 4]"
        }
    }
    if {"primary_power" ni $supply_types || "primary_ground" ni $supply_types} {
        fail "$file lacks a power or ground supply pin"
    }
    if {![dict size $arcs]} {
        fail "$file has no clock-to-output arc of clk_core"
        continue
    }
    set worst {}
    dict for {port values} $arcs {
        dict set worst $port [tcl::mathfunc::max {*}$values]
    }
    dict set clock_to_output $corner $worst
    set values [dict values $worst]
    puts [format "%s: clk_core to %d outputs %.3f to %.3f ns at 1 fF" $file [dict size $worst] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {[dict exists $insertion min_clock_tree_path] && [dict exists $insertion max_clock_tree_path]} {
        puts [format "%s: clk_core tree %.3f to %.3f ns" $file [tcl::mathfunc::min {*}[dict get $insertion min_clock_tree_path]] \
            [tcl::mathfunc::max {*}[dict get $insertion max_clock_tree_path]]]
    } else {
        fail "$file has no clock tree paths of clk_core"
    }
}

# a view written with other corners loaded carries the slow corner's clock to
# output, so every output must be slower at slow than at typ, and at typ than
# at fast
if {[dict size $clock_to_output] == [dict size $corners]} {
    set slow [dict get $clock_to_output slow]
    set typ [dict get $clock_to_output typ]
    set fast [dict get $clock_to_output fast]
    set unordered {}
    dict for {port value} $slow {
        if {![dict exists $typ $port] || ![dict exists $fast $port]} {
            lappend unordered "$port (not at every corner)"
        } elseif {!($value > [dict get $typ $port] && [dict get $typ $port] > [dict get $fast $port])} {
            lappend unordered "$port ($value, [dict get $typ $port], [dict get $fast $port])"
        }
    }
    if {[llength $unordered]} {
        fail "clock to output not slower at slow than typ than fast on [llength $unordered] outputs: [lrange $unordered 0 2]"
    }
}

# abstract
if {"nfe.lef" in $present} {
    read_db $database
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_width [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]

    set macro ""
    set size {}
    set pin ""
    set pins {}
    set supplies {}
    set obstructed {}
    set in_obstruction 0
    foreach line [split [read_text $views/nfe.lef] \n] {
        set line [string trim $line]
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^DIRECTION\s+(\w+)} $line -> direction] && $pin ne ""} {
            dict set pins $pin [string tolower $direction]
        } elseif {[regexp {^USE\s+(POWER|GROUND)} $line -> use]} {
            lappend supplies $use
        } elseif {$line eq "OBS"} {
            set in_obstruction 1
        } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer] && $in_obstruction} {
            lappend obstructed $layer
        }
    }
    if {$macro ne "nfe"} {
        fail "nfe.lef has no macro nfe"
    } elseif {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
        fail "nfe.lef gives the size $size, the die is $die_width x $die_height um"
    } else {
        puts "nfe.lef: macro nfe, $die_width x $die_height um, obstructions on [join $obstructed {, }]"
    }
    set missing {}
    dict for {port direction} $ports {
        if {![dict exists $pins $port] || [dict get $pins $port] ne $direction} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        fail "nfe.lef: ports of the netlist missing or of another direction ([llength $missing]): [lrange $missing 0 4]"
    }
    if {"POWER" ni $supplies || "GROUND" ni $supplies} {
        fail "nfe.lef lacks a power or ground pin"
    }
    if {![llength $obstructed] || "TopMetal2" in $obstructed} {
        fail "nfe.lef obstructs [join $obstructed {, }], where TopMetal2 must stay free"
    }
}

# parasitics, constraints and layout
foreach corner [dict keys $corners] {
    set file nfe_$corner.spef
    if {$file ni $present} {
        continue
    }
    set spef [open $views/$file]
    set design ""
    for {set count 0} {$count < 20 && [gets $spef line] >= 0} {incr count} {
        regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
    }
    close $spef
    if {$design ne "nfe"} {
        fail "$file does not name the design nfe"
    }
}

foreach mode $modes {
    set file nfe_$mode.sdc
    if {$file ni $present} {
        continue
    }
    set text [read_text $views/$file]
    set expected [expr {$mode eq "func" ? 0 : 1}]
    set clocks [regexp -all -line {^create_clock } $text]
    if {$clocks != 3} {
        fail "$file creates $clocks clocks, not 3"
    }
    foreach port {scan_en scan_mode} {
        if {![regexp -line "^set_case_analysis $expected \\\[get_ports \\{$port\\}\\\]$" $text]} {
            fail "$file does not hold $port at $expected"
        }
    }
}

if {"nfe.gds" in $present} {
    set gds [open $views/nfe.gds rb]
    set header [read $gds 4]
    close $gds
    if {$header ne "\x00\x06\x00\x02"} {
        fail "nfe.gds does not begin with a GDSII header record"
    }
}

if {$failures} {
    puts "views: FAIL ($failures)"
    exit 1
}
puts "views: PASS"
