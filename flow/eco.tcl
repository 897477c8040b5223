# the routed stage that is repaired (6_final, or a repaired one for a
# second pass) and the stage written
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
set input $::env(NFE_BUILD)/$eco_from.odb
source flow/load.tcl
source flow/procs.tcl

# timing and electrical repair on the routed database
# the final database is timed with the sign-off command's own parasitics of
# it (its parasitics check writes one SPEF a corner, with the capacitance
# scaled for that corner), so the repair sees what sign-off sees. Only the
# new and resized cells move, into room cleared of filler next to them, and
# only the nets whose pins changed or moved lose their wires. Every other
# wire stays, so the router's incremental mode leaves those nets alone.
tree_timing
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# sign-off parasitics
# placement estimates are made first and then replaced by the SPEF. The
# resizer then estimates only the nets that it changes, from placement,
# where without a source it falls back on rebuilding trees from the global
# routes and stops with RSZ-0074 on route 1.
proc read_sign_off_spefs {} {
    foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set spef $::env(ECO_SPEF_DIR)/$view.spef
        if {![file exists $spef]} {
            error "eco: $spef is missing"
        }
        read_spef -corner $corner $spef
    }
}
estimate_parasitics -placement
read_sign_off_spefs

set reports $::env(NFE_BUILD)/reports
file mkdir $reports
proc report_state {label} {
    puts "eco: $label"
    report_slack
    # sta::max_fanout_violation_count crashes (CheckFanouts, signal 11), so
    # the violators are counted from the report
    set text [sta::with_output_to_variable output {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }]
    set counts {slew 0 capacitance 0 fanout 0}
    set check ""
    foreach line [split $output "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} {
            continue
        }
        if {$check ne "" && [string match "*(VIOLATED)*" $line]} {
            dict incr counts $check
        }
    }
    puts "eco: pins over the limit: $counts"
}
report_state "before repair, sign-off parasitics"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/${eco_to}_setup_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_to}_electrical_before.rpt

# cells and nets before a change
# each cell's master and place, each signal net's pins and the shape of its
# wire, so that what a change touched is found afterwards
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return "[$wire length] [$wire count]"
}

proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets {}
    foreach net [signal_nets] {
        dict set nets [$net getName] [list [net_pins $net] [wire_shape $net] [$net getId]]
    }
    return [list $cells $nets]
}

# wires of the changed nets
# a net whose pins changed, or which reaches a cell that is new, resized or
# moved, loses its wire. So does a net that the resizer removed and made
# again under its old name when it undid a move, which lost its wire with
# the old net. Returns the names of those nets.
proc remove_changed_wires {before} {
    lassign $before cells nets
    set changed_cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            dict set changed_cells $name 1
        }
    }
    set rerouted {}
    foreach net [signal_nets] {
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] ne [net_pins $net] || [lindex [dict get $nets $name] 2] != [$net getId]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend rerouted $name
        }
    }
    puts "eco: [dict size $changed_cells] cells new, resized or moved, [llength $rerouted] nets lose their wires"
    return $rerouted
}

# the nets that kept their wires must still have them, unchanged, after a
# global or detailed route; the names of those that did not are returned
proc changed_kept_wires {before rerouted} {
    lassign $before cells nets
    set kept [dict remove $nets {*}$rerouted]
    set changed {}
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $kept $name] && [lindex [dict get $kept $name] 1] ne [wire_shape $net]} {
            lappend changed $name
        }
    }
    return $changed
}

# room for new cells
# fillers are indexed by row and by 10 um of x. The filler in a window
# around a point is removed, the window growing up to the given reach (um)
# until the filler in it is three times the width asked for. Returns the
# fillers removed, or -1 where the largest window holds too little; with
# look_only set nothing is removed.
proc index_fillers {} {
    set ::fillers_at {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set box [$inst getBBox]
            dict lappend ::fillers_at "[$box yMin] [expr {[$box xMin] / 10000}]" $inst
        }
    }
}

proc clear_filler {x y width {limit 96} {look_only 0}} {
    set first_row [[lindex [$::block getRows] 0] getBBox]
    set row_height [$first_row dy]
    set row_y [expr {[$first_row yMin] + ($y - [$first_row yMin]) / $row_height * $row_height}]
    foreach {reach rows} {12000 1 24000 1 48000 2 96000 3} {
        if {$reach > $limit * 1000} {
            break
        }
        set left [expr {$x - $reach}]
        set right [expr {$x + $width + $reach}]
        set found {}
        set free 0
        for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
            set bottom [expr {$row_y + $row * $row_height}]
            for {set bin [expr {$left / 10000 - 1}]} {$bin <= $right / 10000} {incr bin} {
                if {![dict exists $::fillers_at "$bottom $bin"]} {
                    continue
                }
                foreach inst [dict get $::fillers_at "$bottom $bin"] {
                    set box [$inst getBBox]
                    if {[$box xMax] > $left && [$box xMin] < $right} {
                        lappend found "$bottom $bin" $inst
                        incr free [$box getDX]
                    }
                }
            }
        }
        if {$free >= 3 * $width} {
            break
        }
    }
    if {$free < 3 * $width && $reach < 96000} {
        return -1
    }
    if {$look_only} {
        return [expr {[llength $found] / 2}]
    }
    foreach {key inst} $found {
        dict set ::fillers_at $key [lsearch -all -inline -not -exact [dict get $::fillers_at $key] $inst]
        odb::dbInst_destroy $inst
    }
    return [expr {[llength $found] / 2}]
}

# the placed logic cells within a reach (dbu) of a point and one row, not
# fillers, macros or cells on a clock net
proc logic_cells_near {x y reach} {
    set row_height [[lindex [$::block getRows] 0] getBBox]
    set row_height [$row_height dy]
    set cells {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] cell_x cell_y
        if {abs($cell_x - $x) > $reach || abs($cell_y - $y) > $row_height} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
                break
            }
        }
        if {!$clocked} {
            lappend cells $inst
        }
    }
    return $cells
}

# set every placed cell other than the given ones LOCKED, or undo that
proc lock_others {movers} {
    set names {}
    foreach inst $movers {
        dict set names [$inst getName] 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# repair
# setup first, then hold at the fast corner with margin, then slew,
# capacitance and fanout at every corner, because the timing repair's
# larger cells and buffers change the loads that the last step sees
set before [snapshot]

# clock arrivals at slow
# The tree stage sets its delay cells against the placement estimate, and
# on the routed database the tree comes out late: eco 6's sinks of clk_core
# ran from 2.550 to 3.128 ns at slow with sign-off's parasitics, over the
# 3.0 ns insertion limit, and 13 of its 27 taps had registers after 2.95 ns.
# Almost every tap starts with one to five delay cells (up to 1.7 ns) that
# hold it back to the latest tap of the placement estimate, so the late
# taps are made earlier there, at their roots, which moves each tap's
# registers together and keeps the timing between them. A delay cell is
# made faster by a master swap in place (dlygate4sd3 to sd2 to sd1 to
# buf_2 to buf_4), so no net is split or joined and the nets keep
# sign-off's parasitics; the resizer's replace_cell left its parasitics
# inconsistent (EST-0104 in the repair after it). Figures at slow, with
# the SDC's derate, as the clock report reads them.
# Two earlier balances started at the delay cell nearest to the latest
# register and held every register below a step to 2.41 ns: on route 4
# and eco 5 they stopped at 3.051 ns, where that floor refused the steps
# at the tap roots because the cells nearer the registers had already
# spread the tap, and both were undone.
set clock_target 2.94
# the earliest register allowed: skew at most 0.56 ns when the latest
# comes out at the target (limit 0.6 ns)
set clock_floor [expr {$clock_target - 0.56}]
set clock_faster {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
    sg13g2_buf_2 sg13g2_buf_4
}
set clock_slower {
    sg13g2_buf_4 sg13g2_buf_2
    sg13g2_buf_2 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
proc clock_sinks {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    return [lsort -real -index 0 $arrivals]
}
# the drivers on a pin's clock path below the trunk, nearest first: the
# buffers, delay cells and clock gates up to the trunk's first buffer
proc clock_path_drivers {pin} {
    set drivers {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match clk_core_trunk_* [$driver getName]]} {
            break
        }
        lappend drivers $driver
        # a buffer's or delay cell's input, or a clock gate's clock
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [[$driver getMaster] isSequential] && [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
            break
        }
        set net [$input getNet]
    }
    return $drivers
}
# the delay cells on a pin's clock path, nearest first
proc clock_delay_cells {pin} {
    set cells {}
    foreach driver [clock_path_drivers $pin] {
        if {[string match clk_core_delay_* [$driver getName]]} {
            lappend cells $driver
        }
    }
    return $cells
}
# the other buffers on a pin's clock path, nearest first
proc clock_buffers {pin} {
    set cells {}
    foreach driver [clock_path_drivers $pin] {
        if {![string match clk_core_delay_* [$driver getName]] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend cells $driver
        }
    }
    return $cells
}
# the clock pins of registers and macros below a cell of the tree, found
# once a cell. Antenna diodes on the clock nets are left out: the earlier
# balances counted them as sinks, and on eco 6 the diode ANTENNA_150 at
# 2.239 ns under channel A's tap refused every step at that tap's root
proc sinks_below {inst} {
    if {[dict exists $::sinks_below_of [$inst getName]]} {
        return [dict get $::sinks_below_of [$inst getName]]
    }
    set pins {}
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net] {
            set output ""
            foreach candidate [[$iterm getInst] getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output [$candidate getNet]
                }
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp)} [$master getName]] && $output ne ""} {
                lappend queue $output
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    dict set ::sinks_below_of [$inst getName] $pins
    return $pins
}
set sinks_below_of {}
proc earliest_of {pins} {
    set earliest 1e9
    foreach pin $pins {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
    return $earliest
}
proc latest_of {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
# one step of a delay cell along a ladder; returns its old master, or ""
proc clock_swap {cell ladder} {
    set master [[$cell getMaster] getName]
    if {![dict exists $ladder $master]} {
        return ""
    }
    $cell swapMaster [[ord::get_db] findMaster [dict get $ladder $master]]
    return $master
}
proc clock_restore {cell master} {
    $cell swapMaster [[ord::get_db] findMaster $master]
}

set sinks [clock_sinks]
puts [format "eco: clk_core at slow %.3f .. %.3f ns, skew %.3f ns, before the clock balance" \
    [lindex $sinks 0 0] [lindex $sinks end 0] [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
set clock_start_latest [lindex $sinks end 0]
set clock_steps 0
set clock_undo {}
set settled {}
# the latest register is made earlier at the delay cell nearest the root
# of its path that moves it without taking a register below the cell under
# the floor. A step that overshoots the target by more than 0.1 ns is
# taken only where no cell nearer the register gives a smaller one.
while {$clock_steps < 300} {
    set sinks [clock_sinks]
    lassign [lindex $sinks end] latest pin
    if {$latest <= $clock_target} {
        break
    }
    set chosen ""
    set fallback ""
    foreach cell [lreverse [clock_delay_cells $pin]] {
        if {[dict exists $settled [$cell getName]]} {
            continue
        }
        set master [clock_swap $cell $clock_faster]
        if {$master eq ""} {
            dict set settled [$cell getName] 1
            continue
        }
        set step_arrival [get_property $pin arrival_max_rise]
        set ok [expr {$step_arrival < $latest - 0.001 && [earliest_of [sinks_below $cell]] >= $clock_floor}]
        if {!$ok} {
            clock_restore $cell $master
            dict set settled [$cell getName] 1
            continue
        }
        if {$step_arrival >= $clock_target - 0.1} {
            set chosen [list $cell $master]
            break
        }
        clock_restore $cell $master
        if {$fallback eq ""} {
            set fallback [list $cell $master]
        }
    }
    if {$chosen eq "" && $fallback ne ""} {
        clock_swap [lindex $fallback 0] $clock_faster
        set chosen $fallback
    }
    # a register with no delay cell left to step is made earlier by sizing
    # a buffer of its path, nearest first, where the latest register below
    # that buffer comes earlier and the earliest stays above the floor: on
    # eco 6, u_be_if.u_cmd.skid_data[83] at 3.019 ns had no delay cell on
    # its path and a buf_8 driving it alone
    if {$chosen eq ""} {
        foreach cell [clock_buffers $pin] {
            if {[dict exists $settled [$cell getName]]} {
                continue
            }
            set master [[$cell getMaster] getName]
            set below [sinks_below $cell]
            set best ""
            set best_latest $latest
            foreach other {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                if {$other eq $master} {
                    continue
                }
                $cell swapMaster [[ord::get_db] findMaster $other]
                set below_latest [latest_of $below]
                if {[get_property $pin arrival_max_rise] < $latest - 0.001 && $below_latest < $best_latest - 0.001
                    && [earliest_of $below] >= $clock_floor} {
                    set best $other
                    set best_latest $below_latest
                }
            }
            clock_restore $cell $master
            dict set settled [$cell getName] 1
            if {$best ne ""} {
                $cell swapMaster [[ord::get_db] findMaster $best]
                set chosen [list $cell $master]
                break
            }
        }
    }
    if {$chosen eq ""} {
        puts "eco: the latest register [get_full_name $pin] ([format %.3f $latest] ns) can be made no earlier"
        break
    }
    lappend clock_undo {*}$chosen
    incr clock_steps
}
set sinks [clock_sinks]
puts [format "eco: clk_core at slow %.3f .. %.3f ns, skew %.3f ns, after %d steps at delay cells and buffers" \
    [lindex $sinks 0 0] [lindex $sinks end 0] [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}] $clock_steps]

# clocks of the SRAMs
# a macro's read takes 5.47 ns from its clock at slow, and eco 6's worst
# path ran from cmd_store_lo's clock at 3.072 ns to cmd_exec.issue_beat,
# clocked at 2.546 ns (-0.217 ns), while the paths into the macro kept
# 0.409 ns. Where a macro's paths out miss and its paths in have room, the
# delay cells that clock macros alone are made faster, and where its paths
# in miss and its paths out have room, slower, by no more than that room
# less 0.1 ns, within the target and the floor.
proc sram_slacks {inst} {
    set name [$inst getName]
    # a search frees the paths of the one before it, so each slack is read
    # before the next search
    set paths [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -group_path_count 1]
    set out [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    set paths [find_timing_paths -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -path_delay max -group_path_count 1]
    set in [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    return [list $out $in]
}
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set sram_steps 0
foreach inst $srams {
    set clock_pin [get_pins [$inst getName]/A_CLK]
    lassign [sram_slacks $inst] out in
    if {$out < 0 && $in > 0.15} {
        set ladder $clock_faster
        set sign 1
        set need [expr {0.05 - $out}]
    } elseif {$in < 0 && $out > 0.15} {
        set ladder $clock_slower
        set sign -1
        set need [expr {0.05 - $in}]
    } else {
        continue
    }
    # the cells that clock macros alone, nearest the root first; every
    # macro below a cell keeps its own room
    set cells {}
    set room 1e9
    foreach cell [lreverse [clock_delay_cells $clock_pin]] {
        set below [sinks_below $cell]
        set macros_only 1
        foreach pin $below {
            if {![string match *A_CLK [get_full_name $pin]]} {
                set macros_only 0
            }
        }
        if {!$macros_only} {
            continue
        }
        foreach pin $below {
            set other [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [sram_slacks $other] other_out other_in
            set room [expr {min($room, ($sign > 0 ? $other_in : $other_out) - 0.1)}]
        }
        lappend cells $cell
    }
    set start [get_property $clock_pin arrival_max_rise]
    set moved 0.0
    foreach cell $cells {
        while {$moved < $need} {
            set master [clock_swap $cell $ladder]
            if {$master eq ""} {
                break
            }
            set below [sinks_below $cell]
            set now [get_property $clock_pin arrival_max_rise]
            set step_moved [expr {$sign * ($start - $now)}]
            if {$step_moved <= $moved + 0.001 || $step_moved > $room
                || [latest_of $below] > $clock_target || [earliest_of $below] < $clock_floor} {
                clock_restore $cell $master
                break
            }
            set moved $step_moved
            lappend clock_undo $cell $master
            incr sram_steps
        }
    }
    lassign [sram_slacks $inst] new_out new_in
    puts [format "eco: %s clock %s by %.3f ns (needs %.3f, room %.3f): out %.3f to %.3f ns, in %.3f to %.3f ns" \
        [$inst getName] [expr {$sign > 0 ? "earlier" : "later"}] $moved $need $room $out $new_out $in $new_in]
}

set sinks [clock_sinks]
puts [format "eco: clk_core at slow %.3f .. %.3f ns, skew %.3f ns, after %d steps for the macros" \
    [lindex $sinks 0 0] [lindex $sinks end 0] [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}] $sram_steps]
puts "eco: latest register [get_full_name [lindex $sinks end 1]], delay cells on its path: [llength [clock_delay_cells [lindex $sinks end 1]]]"
# a balance that spreads the clock over 0.58 ns, or leaves the latest
# register no earlier, is undone: on route 4 one that spread it to
# 0.625 ns left hold at -0.022 ns after the repair, against +0.051 ns
# without it. One that leaves the latest register over the 3.0 ns limit
# but earlier than before is kept and reported.
if {[lindex $sinks end 0] >= $clock_start_latest - 0.001 || [lindex $sinks end 0] - [lindex $sinks 0 0] > 0.58} {
    for {set index [expr {[llength $clock_undo] - 2}]} {$index >= 0} {incr index -2} {
        lassign [lrange $clock_undo $index [expr {$index + 1}]] cell master
        clock_restore $cell $master
    }
    set sinks [clock_sinks]
    puts [format "eco: clock balance undone, clk_core at slow %.3f .. %.3f ns" [lindex $sinks 0 0] [lindex $sinks end 0]]
} elseif {[lindex $sinks end 0] > 3.0} {
    puts [format "eco: clock balance kept with the latest register at %.3f ns, over the 3.0 ns limit" [lindex $sinks end 0]]
}

# a master swapped outside the resizer leaves its nets marked for a new
# estimate, which the repair below refused (EST-0104, inconsistent
# parasitics state), so the estimate and sign-off's parasitics are read
# again as at the start
estimate_parasitics -placement
read_sign_off_spefs
report_state "after the clock balance, sign-off parasitics"

# repair_timing times a fully routed design from its detailed routes and
# falls back on trees from the global routes, which stop it on route 1 with
# RSZ-0074 (grant_r1, _144757_). The wire of the shortest two-pin net is
# removed first, so that the resizer estimates the nets it changes from
# placement. That net is routed again with the changed ones.
set spare ""
foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        if {$spare eq "" || [$wire length] < $spare_length} {
            set spare $net
            set spare_length [$wire length]
        }
    }
}
set spare [$spare getName]
odb::dbWire_destroy [[$block findNet $spare] getWire]

# repeater chains
# repair_design buffers a long wire with sg13g2_buf_2 about every 100 um, and
# eco 11's worst path at sign-off (-0.537 ns, R1's data_select_lo[1] to
# be_if.u_wr.out_data[39]) crossed 17 of them in a row, 3.5 ns for about
# 2 mm, which sizing alone does not recover. With ECO_REPAIR=chains
# every run of three or more single-load buf_1 and buf_2 on a path under the
# margin goes before the global router follows the changes, since it cannot
# join two routed nets, and the timing repair below buffers the joined net
# again. The nets of those cells lose their wires first.
proc repeater_cell {inst} {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
        return 0
    }
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return 0
    }
    return [expr {[llength [loads_of [$out getNet]]] == 1}]
}
proc remove_repeater_chains {margin} {
    set names {}
    set endpoints 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        incr endpoints
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ni $cells} {
                lappend cells $inst
            }
        }
        set run {}
        foreach inst [concat $cells [list ""]] {
            if {$inst ne "" && [repeater_cell $inst]} {
                lappend run [$inst getName]
                continue
            }
            if {[llength $run] >= 3} {
                foreach name $run {
                    if {$name ni $names} {
                        lappend names $name
                    }
                }
            }
            set run {}
        }
    }
    puts "eco: [llength $names] repeaters in chains on the paths of $endpoints endpoints under the $margin ns margin"
    foreach name $names {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # an empty list would make remove_buffers strip every buffer
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "chains"} {
    remove_repeater_chains $::env(SETUP_SLACK_MARGIN)
    report_state "after the repeater chains went, joined nets at placement estimate"
}

# the global router follows every change from here, so that it routes
# again each net whose pins changed or moved to another gcell. Buffer
# removal is left out, because the global router cannot join the routes of
# the two nets that it merges (GRT-0703 on route 1).
global_route -start_incremental

# sizing at sign-off's parasitics
# The resizer sees each net that it changes at its placement estimate: in
# eco 7c's pass its repair took the worst slack from -0.129 to -0.277 ns at
# that estimate, and sign-off then measured -0.164 ns on the repeater chain
# of buf_2 into bank3_lo's address, which the repair had left. A cell
# swapped for a larger one of its family keeps its nets and their SPEF, so
# with ECO_REPAIR=sizing each swap is judged at sign-off's parasitics
# instead (on eco 7c, wire4678 from buf_2 to buf_4 alone takes that path
# from -0.164 to -0.010 ns). For the worst endpoint under the margin
# (ECO_SIZING_MARGIN, 0.05 ns unless given), every cell of its worst path
# but the macros and the clock network is tried at each
# larger drive of its family. Of the swaps that bring that endpoint to the
# margin the one that grows its cell least is kept, or else the one that
# gains it most, provided the worst setup and hold slacks and the setup and
# hold totals get no worse. An endpoint that no swap improves by 5 ps is
# left.
proc family_masters {} {
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE" && [regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> family drive]} {
                dict lappend families $family [list $drive [$master getName]]
            }
        }
    }
    return $families
}

# the worst slack to an endpoint and the cells of that path that sizing may
# change; the path's points are read before any other timing query, which
# leaves a path object invalid
proc path_cells {endpoint} {
    set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1] 0]
    set slack [get_property $path_end slack]
    set pins {}
    foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
    }
    set cells {}
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst in $cells || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {!$clocked} {
            lappend cells $inst
        }
    }
    return [list $slack $cells]
}

proc timing_totals {} {
    return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
}

proc size_paths {margin} {
    index_fillers
    set families [family_masters]
    set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set left {}
    set swaps 0
    while {$swaps < 100} {
        set endpoint ""
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
            set name [get_full_name [get_property $path_end endpoint]]
            if {![dict exists $left $name]} {
                set endpoint $name
                break
            }
        }
        if {$endpoint eq ""} {
            break
        }
        lassign [path_cells $endpoint] slack cells
        set before [timing_totals]
        set need [expr {$margin - $slack}]
        set best_gain 0.005
        set best ""
        set best_area 0
        foreach inst $cells {
            set old [[$inst getMaster] getName]
            if {![regexp {^(sg13g2_.*)_([0-9]+)$} $old -> family drive] || ![dict exists $families $family]} {
                continue
            }
            foreach item [dict get $families $family] {
                lassign $item other_drive other
                if {$other_drive <= $drive || $other in $dont_use} {
                    continue
                }
                # a cell that grows needs the room that the legalization
                # below gives it (within 24 um), or it gets its old size
                # back: eco 7c's wire4671 to buf_8 found none there
                set other_width [[[ord::get_db] findMaster $other] getWidth]
                if {$other_width > [[$inst getMaster] getWidth]} {
                    lassign [$inst getLocation] x y
                    if {[clear_filler $x $y $other_width 24 1] < 0} {
                        continue
                    }
                }
                if {![$inst swapMaster [[ord::get_db] findMaster $other]]} {
                    continue
                }
                set gain [expr {[get_property [get_pins $endpoint] slack_max] - $slack}]
                set ok 1
                foreach now [timing_totals] was $before {
                    if {$now < $was - 1e-13} {
                        set ok 0
                    }
                }
                $inst swapMaster [[ord::get_db] findMaster $old]
                # of the swaps that reach the margin the smallest is kept,
                # since a larger cell needs more room next to it; otherwise
                # the one that gains most
                set area [expr {[[[ord::get_db] findMaster $other] getWidth] - [[[ord::get_db] findMaster $old] getWidth]}]
                if {!$ok || $gain <= 0.005} {
                    continue
                }
                if {$best eq "" || ($gain >= $need && ($best_gain < $need || $area < $best_area)) || ($best_gain < $need && $gain > $best_gain)} {
                    set best_gain $gain
                    set best_area $area
                    set best [list $inst $other $old]
                }
            }
        }
        if {$best eq ""} {
            dict set left $endpoint $slack
            puts [format "eco: sizing leaves %s at %.3f ns" $endpoint $slack]
            continue
        }
        lassign $best inst other old
        $inst swapMaster [[ord::get_db] findMaster $other]
        incr swaps
        puts [format "eco: sizing %s from %s to %s, %s %.3f to %.3f ns" [$inst getName] $old $other $endpoint $slack [expr {$slack + $best_gain}]]
    }
    puts "eco: sizing made $swaps swaps, [dict size $left] endpoints left under the $margin ns margin"
}

set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "resizer"}]
if {$eco_repair eq "sizing"} {
    size_paths [expr {[info exists ::env(ECO_SIZING_MARGIN)] ? $::env(ECO_SIZING_MARGIN) : 0.05}]
    report_state "after sizing, sign-off parasitics"
} elseif {$eco_repair in {resizer chains}} {
    # buffers at the drivers of long nets
    # on route 4 an a22oi_1 drove 0.254 pF at 3.23 ns of slew into bank3_hi's
    # address, a nand2_2 0.298 pF on the paths into cmd_exec.entry_wait_final,
    # and the nand3_1 on the worst path 0.212 pF round the PRP cache row, each
    # to a repair buffer on the far side of a macro row; the repair below sees
    # such a net at its placement estimate once it touches it. With sign-off's
    # parasitics in force, each gets a buffer at its driver first
    # (buffer_long_nets). Each pass names its buffers apart: eco_long_*,
    # eco2_long_* and so on.
    buffer_long_nets [string map {7_ ""} $eco_to]_long 0.6
    report_state "after the driver buffers, their nets at placement estimate"

    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05
    # no repair_design here: the resizer counts an antenna diode as a fanout,
    # and sign-off counts it as capacitance and not as fanout (it passed every
    # fanout of route 4). On route 4 the resizer saw 67 fanout misses where
    # sign-off saw none, and eco 5's repair_design put 91 buffers on 78 nets
    # for them and for 8 capacitance and 3 slew misses at placement estimate.
    # On their routed wires three of those buffers drove 307 to 342 fF, over
    # the 300 fF limit (three of eco 5's four capacitance misses at sign-off),
    # and a second pass on eco 5 left two sg13g2_buf_1 fanout buffers in series
    # on its worst path, 2.2 ns (-1.005 ns at sign-off). Slew and capacitance
    # over the limit are left to the driver buffers above, which read
    # sign-off's parasitics, and to the timing repair, which buffers within the
    # limits.
    report_state "after timing repair, changed nets at placement estimate"

    # the hold buffers load setup paths too, and on route 1 a sg13g2_buf_1 of
    # repair_design driving 0.155 pF on the reset tree took 1.1 ns from setup.
    # Setup is repaired once more by sizing and pin swaps only, which adds no
    # cell.
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence sizeup,swap
} else {
    error "eco: ECO_REPAIR is resizer, chains or sizing, not $eco_repair"
}

# legalization
# the fillers stay where no new or resized cell goes, every unchanged cell
# is locked, and the movers are placed into the cleared room next to them.
# A resized cell gets room within 24 um. Where there is none its old size
# is restored, because on route 1 such cells moved up to 73 um and their
# rerouted nets could not be routed clean in the crowded mouth of channel C.
set before_cells [lindex $before 0]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
index_fillers
set movers {}
set cleared 0
set restored 0
foreach inst $changed {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $before_cells $name]} {
        # three times the width: cleared filler is seldom in one piece, and
        # on route 4 a buf_8 with room for one width was left unplaced
        incr cleared [clear_filler $x $y [expr {3 * [[$inst getMaster] getWidth]}]]
        lappend movers $inst
        continue
    }
    set old_master [lindex [dict get $before_cells $name] 0]
    # a cell that did not grow stays on its sites and needs no room: eco 6's
    # second pass gave six of the clock balance's faster delay cells (sd2 to
    # sd1, of one width) their old size here, for want of room they did not
    # need, and its latest register came out at 3.105 ns against 3.019 ns
    if {[[$inst getMaster] getWidth] <= [[[ord::get_db] findMaster $old_master] getWidth]} {
        continue
    }
    set count [clear_filler $x $y [[$inst getMaster] getWidth] 24]
    if {$count < 0} {
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        incr restored
    } else {
        incr cleared $count
        lappend movers $inst
    }
}
puts "eco: [llength $movers] new or resized cells, $cleared fillers removed for them, $restored resized cells given back their old size"
report_state "after repair, changed nets at placement estimate"
set locked [lock_others $movers]
# where a mover finds no room, the room round every mover is widened once
# and the logic cells within 20 um of it may move aside: in eco 6's second
# pass the hold buffer hold19818 found no room with every other cell
# locked, and the widened room alone put it 315 um from its place
if {[catch {detailed_placement} message]} {
    unlock $locked
    puts "eco: legalization failed ($message); the room round each mover is widened and the logic cells near it may move"
    set movable $movers
    foreach inst $movers {
        lassign [$inst getLocation] x y
        incr cleared [clear_filler $x $y [expr {6 * [[$inst getMaster] getWidth]}]]
        lappend movable {*}[logic_cells_near $x $y 20000]
    }
    set locked [lock_others $movable]
    detailed_placement
}
unlock $locked

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose

# global route of the changed nets
# without -allow_congestion the incremental global route also reroutes every
# net through a gcell that was over capacity before, and those nets lose
# their detailed wires (3,232 in the first repair of route 1). With it, the
# global router routes again the nets whose pins changed or moved and the
# nets that the repair tried and gave back (206 on route 1, all within
# 110 um of a changed cell), and removes their wires. The other changed nets
# lose theirs afterwards and keep their guides.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_to}_congestion.rpt
set rerouted [remove_changed_wires $before]
set tried [changed_kept_wires $before $rerouted]
puts "eco: [llength $tried] more nets rerouted by the global router"
lappend rerouted {*}$tried
if {$spare ni $rerouted} {
    lappend rerouted $spare
}

# detailed route
# the router leaves every net that still has its wire out of its first
# passes, and later passes reroute only nets at a violation
set route_arguments [list -output_drc $reports/${eco_to}_drc.rpt -drc_report_iter_step 5 -verbose 1]
set start [clock seconds]
detailed_route {*}$route_arguments
set markers [route_markers $reports/${eco_to}_drc.rpt]
# the routed database is kept before the antenna rounds, as in the route
# stage
write_db $::env(NFE_BUILD)/${eco_to}_first.odb
puts "eco: detailed route [expr {[clock seconds] - $start}] s, $markers drc markers, [llength [changed_kept_wires $before $rerouted]] unchanged nets rerouted"

# antennas
# diodes go beside the gates of each net over the limit, into room cleared
# of filler, with every other cell locked. The router keeps its pin access
# from the first route and updates it for the diodes, so a round reroutes
# only the nets that got diodes.
set diode sg13g2_antennanp
set diode_width [[[ord::get_db] findMaster $diode] getWidth]
set rounds 0
while {[check_antennas -report_file $reports/${eco_to}_antennas.rpt] && $rounds < 4} {
    set gates {}
    set file [open $reports/${eco_to}_antennas.rpt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s+Pin:\s+(\S+)/\S+ } $line -> name]} {
            dict set gates $name 1
        }
    }
    close $file
    set round_before [snapshot]
    index_fillers
    # room for three diodes a gate: on route 4 (eco 4a) the third round
    # could not place three diodes with room for one (DPL-0036)
    foreach {x y} [gate_locations [dict keys $gates]] {
        clear_filler $x $y [expr {3 * $diode_width}]
    }
    # diodes for 20% below the limit: on eco 6 the rounds went from 14 nets
    # to 7 and 3, as the rerouted nets came out over the limit again
    set locked [lock_others {}]
    set failed [catch {repair_antennas $diode -diode_only -allow_congestion -ratio_margin 20} message]
    unlock $locked
    # where a diode finds no room, the round's diodes are taken out, the
    # room round each gate over the limit is widened to eight diodes, and
    # the round is tried once more without the margin, whose nets got no
    # room of their own (eco 6's third round failed so, DPL-0036)
    if {$failed} {
        set round_cells [lindex $round_before 0]
        foreach inst [$block getInsts] {
            if {![dict exists $round_cells [$inst getName]] && [[$inst getMaster] getName] eq $diode} {
                odb::dbInst_destroy $inst
            }
        }
        puts "eco: antenna round [expr {$rounds + 1}] could not place its diodes ($message); tried again with more room"
        # the room round each gate is cleared once more. Letting the logic
        # cells near a gate move aside here was tried and taken out: the
        # rounds come after the global route, the moved cells' pins lie
        # outside their nets' guides, and the detailed router stopped in
        # GuideProcessor::coverPins (signal 6) in both revision stages on
        # eco 7c; on eco 7c's own rounds it placed no diode either
        foreach {x y} [gate_locations [dict keys $gates]] {
            clear_filler $x $y [expr {8 * $diode_width}]
        }
        set locked [lock_others {}]
        set failed [catch {repair_antennas $diode -diode_only -allow_congestion} message]
        unlock $locked
    }
    # diodes that could not be placed are taken out again with the rest of
    # the round's, and the nets left over the limit are reported below
    if {$failed} {
        set removed 0
        set round_cells [lindex $round_before 0]
        foreach inst [$block getInsts] {
            if {![dict exists $round_cells [$inst getName]] && [[$inst getMaster] getName] eq $diode} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "eco: antenna round [expr {$rounds + 1}] could not place its diodes ($message); its $removed diodes were taken out and the rounds end"
        filler_placement $fillers
        check_placement -verbose
        break
    }
    filler_placement $fillers
    check_placement -verbose

    set round_rerouted [remove_changed_wires $round_before]
    set start [clock seconds]
    detailed_route {*}$route_arguments -no_pin_access
    set markers [route_markers $reports/${eco_to}_drc.rpt]
    puts "eco: antenna round [incr rounds], detailed route [expr {[clock seconds] - $start}] s, $markers drc markers, [llength [changed_kept_wires $round_before $round_rerouted]] unchanged nets rerouted"
}
set antenna_nets [check_antennas -report_file $reports/${eco_to}_antennas.rpt]
puts "eco: $rounds rounds of antenna repair, $markers drc markers, $antenna_nets nets with antenna violations"

# names, as in the final stage
rename_nets_apart $block
global_connect
check_supplies $block
report_design_area

# timing after repair, from the flow's placement of the new wires; sign-off
# extracts them again
estimate_parasitics -global_routing
report_state "after repair, new nets at global-route estimate"

write_db $::env(NFE_BUILD)/$eco_to.odb
write_def $::env(NFE_BUILD)/$eco_to.def
write_verilog -remove_cells $fillers $::env(NFE_BUILD)/$eco_to.v
