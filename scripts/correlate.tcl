proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "correlate: $path is missing or empty"
    }
}

# inputs
set out $::env(NFE_BUILD)
set signoff $::env(CORR_SIGNOFF)
set stage $::env(CORR_STAGE)
if {$stage eq "routed"} {
    set input $::env(CORR_RUN)/6_final.odb
} elseif {$stage eq "grt"} {
    set input $::env(CORR_RUN)/5_grt.odb
} else {
    error "correlate: unknown stage $stage"
}
set spef(slow) $signoff/parasitics/slow_1p08V_125C.spef
set spef(fast) $signoff/parasitics/fast_1p32V_m40C.spef
set facts(slow) $signoff/timing/func/slow_1p08V_125C/sta.tsv
set facts(fast) $signoff/timing/func/fast_1p32V_m40C/sta.tsv
foreach path [list $input $spef(slow) $spef(fast) $facts(slow) $facts(fast)] {
    need_file $path
}
set settings {}
if {[info exists ::env(CORR_SETTINGS)]} {
    set settings $::env(CORR_SETTINGS)
}
foreach path $settings {
    need_file $path
}
file mkdir $out

# sign-off's endpoints
# the worst hundred setup endpoints at the slow corner and hold endpoints at
# the fast corner, as sign-off's timing run listed them
proc worst_ends {path side check count} {
    set file [open $path]
    set rows {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [lindex $fields 2] eq $check} {
            lappend rows [list [lindex $fields 4] [lindex $fields 5]]
        }
    }
    close $file
    set ends {}
    foreach row [lsort -real -index 0 $rows] {
        if {![dict exists $ends [lindex $row 1]]} {
            dict set ends [lindex $row 1] [lindex $row 0]
        }
        if {[dict size $ends] == $count} {
            break
        }
    }
    if {[dict size $ends] < $count} {
        error "correlate: $path lists [dict size $ends] $check endpoints, fewer than $count"
    }
    return $ends
}
set setup_ends [worst_ends $facts(slow) max setup 100]
set hold_ends [worst_ends $facts(fast) min hold 100]

# design in sign-off's functional mode
set ::env(NFE_MODE) func
source flow/load.tcl
source flow/procs.tcl
tree_timing

proc pins_of {ends} {
    set pins {}
    dict for {name slack} $ends {
        set pin [sta::find_pin $name]
        if {$pin in {"" NULL}} {
            set pin [get_ports -quiet $name]
        }
        if {$pin ni {"" NULL}} {
            lappend pins $pin
        }
    }
    return $pins
}
set setup_pins [pins_of $setup_ends]
set hold_pins [pins_of $hold_ends]
puts "correlate: [llength $setup_pins] of 100 setup and [llength $hold_pins] of 100 hold endpoints found"
if {[llength $setup_pins] < 90 || [llength $hold_pins] < 90} {
    error "correlate: too few of sign-off's endpoints are in $input"
}

# one state of parasitics
# the worst slack and total negative slack over both corners, and the worst
# path to each of sign-off's endpoints in JSON, setup at the slow corner and
# hold at the fast one
set summary [open $out/$stage.summary.tsv w]
proc slack_of {side} {
    set worst [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    if {![string is double -strict $worst] || ![string is double -strict $tns]} {
        error "correlate: no $side slack"
    }
    return [list [format %.4f [expr {$worst * 1e9}]] [format %.2f [expr {$tns * 1e9}]]]
}
proc measure {label} {
    global out summary setup_pins hold_pins
    lassign [slack_of max] setup setup_tns
    lassign [slack_of min] hold hold_tns
    puts "correlate: $label setup $setup tns $setup_tns hold $hold tns $hold_tns"
    puts $summary [join [list $label $setup $setup_tns $hold $hold_tns] \t]
    flush $summary
    foreach {side corner pins name} [list max slow $setup_pins setup min fast $hold_pins hold] {
        set path $out/$label.$name.json
        report_checks -path_delay $side -scenes $corner -to $pins -group_path_count 100 -endpoint_path_count 1 \
            -fields {slew cap fanout} -format json -digits 4 > $path
        need_file $path
    }

    # every endpoint's slack, setup at the slow corner and hold at the fast one
    foreach {side corner name} {max slow setup min fast hold} {
        set path $out/$label.$name.ends.tsv
        set file [open $path w]
        foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
            puts $file "[get_full_name [$end pin]]\t[format %.4f [expr {[$end slack] * 1e9}]]"
        }
        close $file
        need_file $path
    }
}

# nets and their kind
proc write_nets {path} {
    global block
    set file [open $path w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set clock 0
        set driver [driver_of $net]
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
                    set pin [sta::find_pin [$driver getName]/[[$iterm getMTerm] getName]]
                    if {$pin ne "NULL" && [sta::is_clock $pin]} {
                        set clock 1
                    }
                }
            }
        } elseif {[llength [$net getBTerms]]} {
            set pin [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
            if {$pin ne "NULL" && [sta::is_clock $pin]} {
                set clock 1
            }
        }
        puts $file [join [list [$net getName] [$net getSigType] $clock [llength [$net getITerms]]] \t]
    }
    close $file
    need_file $path
}

if {$stage eq "routed"} {
    # estimates on the routed netlist
    # the routed database keeps the global-route guides, so the flow's
    # estimate is made on exactly the nets that were extracted
    if {![grt::have_routes]} {
        error "correlate: $input holds no global routes"
    }
    estimate_parasitics -global_routing -spef_file $out/routed_grt.spef
    need_file $out/routed_grt_slow.spef
    measure routed_grt
    estimate_parasitics -placement -spef_file $out/routed_place.spef
    need_file $out/routed_place_slow.spef
    measure routed_place
    foreach path $settings {
        set label routed_place_[file rootname [file tail $path]]
        source $platform/setRC.tcl
        source $path
        estimate_parasitics -placement
        measure $label
    }

    # sign-off's parasitics
    foreach corner {slow fast} {
        read_spef -corner $corner $spef($corner)
    }
    measure routed_signoff
    write_nets $out/routed_nets.tsv
} else {
    # the flow's estimate at global route, with its own settings and then
    # with each set of settings under trial
    if {![grt::have_routes]} {
        error "correlate: $input holds no global routes"
    }
    write_global_route_segments $out/grt_segments.txt
    need_file $out/grt_segments.txt
    estimate_parasitics -global_routing -spef_file $out/grt_default.spef
    need_file $out/grt_default_slow.spef
    measure grt_default
    foreach path $settings {
        set label grt_[file rootname [file tail $path]]
        source $platform/setRC.tcl
        source $path
        estimate_parasitics -global_routing -spef_file $out/$label.spef
        need_file $out/${label}_slow.spef
        measure $label
    }
    write_nets $out/grt_nets.tsv
}
close $summary
need_file $out/$stage.summary.tsv
puts "correlate: done"
