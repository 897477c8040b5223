# procedures shared by the stages after placement

# the instance that drives a net, or "" for a net driven from a port
proc driver_of {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

# the input pins on a net
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# worst slack and total negative slack, setup and hold, and the worst
# endpoint of each path group at each corner
proc report_slack {} {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} {
        report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 3
    }
}

# antenna rounds after a detailed route: while nets break the rule, up to
# three rounds of diodes on every net within 30% of the limit, each followed
# by a detailed route. Returns the rounds, the nets still over the limit and
# the router's remaining markers.
proc antenna_rounds {route_arguments antenna_report drc_report} {
    set rounds 0
    while {[check_antennas -report_file $antenna_report] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        check_placement -verbose
        detailed_route {*}$route_arguments
        incr rounds
    }
    set antenna_nets [check_antennas -report_file $antenna_report]
    # the last detailed route leaves its remaining markers in the report
    return [list $rounds $antenna_nets [route_markers $drc_report]]
}

# the markers in a detailed route's violation report
proc route_markers {drc_report} {
    set markers 0
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    return $markers
}

# a database allows a net and an instance of one name, and Verilog does not
# (the clock tree stage names each delay cell and its net alike), so every
# net that shares a name with an instance gets the suffix _net
proc rename_nets_apart {block} {
    set instance_names {}
    foreach inst [$block getInsts] {
        dict set instance_names [$inst getName] 1
    }
    set renamed 0
    foreach net [$block getNets] {
        if {[dict exists $instance_names [$net getName]]} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}

# a clock buffer of the given master at x y (database units), driven from
# the input net, that takes over the given loads (each item a list whose
# first element is the load's pin) on a new clock net of the same name
proc add_clock_buffer {name master input x y items} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
    }
    return $inst
}

# timing with the clock tree built: the cells that repair may not use, the
# SDC with propagated clocks
proc tree_timing {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set ::clock_tree_built 1
    uplevel #0 source flow/nfe.sdc
    set_propagated_clock [all_clocks]
}

# total overflow and overflowed gcells in a congestion report of global_route
proc overflow_of {report} {
    set total 0
    set cells 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
                incr total $overflow
                incr cells
            }
        }
        close $file
    }
    return [list $total $cells]
}
