# usage: CLOCK_DATABASE=ODB CLOCK_CORNER=slow|typ|fast openroad -exit -no_init scripts/clock_report.tcl
set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set insertion_limit 3.0
set skew_limit 0.6
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

set problems 0
proc fail {message} {
    global problems
    puts "FAIL: $message"
    incr problems
}

# any error below ends the report as a failure
proc measure {} {
    global database corner insertion_limit skew_limit

    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set views {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    }
    if {![dict exists $views $corner]} {
        error "unknown corner $corner"
    }
    lassign [dict get $views $corner] cells sram_view
    read_liberty $platform/lib/$cells.lib
    foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        read_liberty $platform/lib/${sram}_$sram_view.lib
    }
    read_db $database
    set block [ord::get_db_block]

    set ::clock_tree_built 1
    read_sdc flow/nfe.sdc
    set_propagated_clock [all_clocks]
    source flow/layer_rc.tcl

    # parasitics
    # a routed database is timed with sign-off's own SPEF of it for this
    # corner (its parasitics check: extraction with sign-off's via
    # resistances and the corner's capacitance scale), a placed one with the
    # flow's placement estimate. Extraction in this session
    # (extract_parasitics) annotates nothing for the timer: on route 3 every
    # one of its 84,163 drivers stayed unannotated, and the report read the
    # clock without wires (earliest pin 1.581 ns at slow, against 2.505 ns
    # with sign-off's SPEF).
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        if {![info exists ::env(CLOCK_SPEF)] || ![file isfile $::env(CLOCK_SPEF)] || [file size $::env(CLOCK_SPEF)] == 0} {
            error "a routed database needs sign-off's SPEF of it for $corner (CLOCK_SPEF)"
        }
        read_spef $::env(CLOCK_SPEF)
        set parasitics "sign-off's SPEF [file tail $::env(CLOCK_SPEF)]"
    } else {
        set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    # every net of the clock network must carry parasitics: the drivers of
    # its nets, from the port through buffers, delay cells and clock gates,
    # are looked up among the timer's unannotated drivers
    set drivers {}
    set seen {}
    set queue [list [[$block findBTerm clk_core] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                dict set drivers $name [$net getName]
                continue
            }
            if {![regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {[dict size $drivers] < 100} {
        error "only [dict size $drivers] drivers found in the clock network of clk_core"
    }
    set text [sta::with_output_to_variable output { report_parasitic_annotation -report_unannotated }]
    set unannotated 0
    foreach line [split $output "\n"] {
        set pin [string trim $line]
        if {[dict exists $drivers $pin]} {
            fail "clock net [dict get $drivers $pin] (driver $pin) has no parasitics"
            incr unannotated
        }
    }
    puts "clock report: [dict size $drivers] clock network drivers, $unannotated without parasitics"

    # every register must be clocked
    set clocked {}
    foreach clock {clk_core clk_sd clk_ring} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set clocked [get_full_name $pin] $clock
        }
    }
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $clocked [get_full_name $pin]]} {
            fail "[get_full_name $pin] has no clock"
            incr unclocked
        }
    }

    # sinks of clk_core
    set srams 0
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            incr srams
        }
    }
    set arrivals {}
    set sram_pins 0
    set slowest_slew 0.0
    set slowest_slew_pin ""
    set slow_slews 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "[get_full_name $pin] has no arrival"
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr sram_pins
        }
        set slew [get_property $pin slew_max]
        if {$slew > $slowest_slew} {
            set slowest_slew $slew
            set slowest_slew_pin [get_full_name $pin]
        }
        if {$slew > 0.15} {
            incr slow_slews
        }
    }
    if {$sram_pins != $srams} {
        fail "$sram_pins of $srams sram clock pins are on clk_core"
    }
    if {[llength $arrivals] < 1000} {
        fail "only [llength $arrivals] clock pins on clk_core"
        return
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set sram_arrivals {}
    foreach item $arrivals {
        if {[string match *A_CLK [lindex $item 1]]} {
            lappend sram_arrivals [lindex $item 0]
        }
    }
    set sram_arrivals [lsort -real $sram_arrivals]

    puts "clock report: clk_core at $corner, $parasitics, [file tail $database]"
    puts [format "  %-28s %d (%d srams)" "clock pins" [llength $arrivals] $sram_pins]
    puts [format "  %-28s %.3f ns  %s" "earliest" $earliest $earliest_pin]
    puts [format "  %-28s %.3f ns  %s" "insertion delay (latest)" $latest $latest_pin]
    puts [format "  %-28s %.3f ns" "skew" $skew]
    puts [format "  %-28s %.3f .. %.3f ns" "sram clock pins" [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
    puts [format "  %-28s %.3f ns  %s" "slowest clock pin slew" $slowest_slew $slowest_slew_pin]
    puts [format "  %-28s %d" "clock pins over 150 ps slew" $slow_slews]
    puts "  arrivals are late ones, with the SDC's 5% derate"
    puts "FIGURE clock_insertion_$corner [format %.3f $latest]"
    puts "FIGURE clock_skew_$corner [format %.3f $skew]"

    if {$latest > $insertion_limit} {
        fail [format "insertion delay %.3f ns at %s over %.3f ns" $latest $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "skew %.3f ns at %s over %.3f ns" $skew $corner $skew_limit]
    }
}

if {[catch measure message]} {
    fail "could not measure: $message"
}
if {$problems} {
    puts "clock report: FAIL ($problems)"
    exit 1
}
puts "clock report: PASS"
exit 0
