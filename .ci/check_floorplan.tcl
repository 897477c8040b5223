set floorplan_odb $::env(NFE_BUILD)/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set floorplan_odb $::env(FLOORPLAN_ODB)
}
set placed_odb $::env(NFE_BUILD)/3_gpl.odb
if {[info exists ::env(PLACED_ODB)]} {
    set placed_odb $::env(PLACED_ODB)
}

set problems 0
proc fail {message} {
    global problems
    puts "FAIL: $message"
    incr problems
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]

# the outline was fixed at the RTL freeze from 46% of the netlist then, and
# the die area is a locked goal, so RTL added later raises the utilization.
# A figure outside 46 +- 2 passes only as the open item floorplan_utilization
# of signoff/pending, and only while the outline is the frozen one (below).
set utilization_open 0
set pending_file [open signoff/pending]
foreach line [split [read $pending_file] "\n"] {
    if {[lindex [split $line] 0] eq "floorplan_utilization"} {
        set utilization_open 1
    }
}
close $pending_file
if {abs($utilization - 46.0) > 2.0} {
    if {$utilization_open} {
        puts [format "OPEN: utilization %.1f%% at the floorplan, 46 +- 2 wanted (signoff/pending: floorplan_utilization)" $utilization]
    } else {
        fail [format "utilization %.1f%% at the floorplan, 46 +- 2 wanted" $utilization]
    }
}

set db [odb::dbDatabase_create]
odb::read_db $db $placed_odb
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set core_x0 [microns $block [$core xMin]]
set core_y0 [microns $block [$core yMin]]
set core_x1 [microns $block [$core xMax]]
set core_y1 [microns $block [$core yMax]]
set die [$block getDieArea]

# outline fixed at the RTL freeze
set die_size [format "%.2f x %.2f" [microns $block [$die dx]] [microns $block [$die dy]]]
set core_size [format "%.2f x %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
if {$die_size ne "2813.76 x 1769.04" || $core_size ne "2793.60 x 1746.36"} {
    fail "die $die_size um and core $core_size um, the RTL freeze fixed 2813.76 x 1769.04 and 2793.60 x 1746.36"
}

# aspect
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($aspect - 1.6) > 0.05} {
    fail [format "core aspect %.3f, 1.6 +- 0.05 wanted" $aspect]
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        foreach name {bank0_lo bank0_hi bank1_lo bank1_hi bank2_lo bank2_hi bank3_lo bank3_hi
                      cmd_store_lo cmd_store_hi prp_cache_lo prp_cache_hi cq_stage} {
            if {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
                dict set macros $name $inst
            }
        }
    }
}
if {[dict size $macros] != 13} {
    fail "[dict size $macros] of 13 macros found by name"
}
proc box {block inst} {
    set bbox [$inst getBBox]
    return [list [microns $block [$bbox xMin]] [microns $block [$bbox yMin]] \
        [microns $block [$bbox xMax]] [microns $block [$bbox yMax]]]
}
proc near {value wanted tolerance} {
    return [expr {abs($value - $wanted) <= $tolerance}]
}
set planned {bank0 MX bank1 R0 bank2 MX bank3 R0 cmd_store MX prp_cache R0}
set previous_top ""
set previous_orient ""
set channel_index 0
foreach {row orient} $planned {
    if {![dict exists $macros ${row}_lo] || ![dict exists $macros ${row}_hi]} {
        continue
    }
    set lo [dict get $macros ${row}_lo]
    set hi [dict get $macros ${row}_hi]
    lassign [box $block $lo] lo_x0 lo_y0 lo_x1 lo_y1
    lassign [box $block $hi] hi_x0 hi_y0 hi_x1 hi_y1
    foreach inst [list $lo $hi] {
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], $orient wanted"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$inst getName] is not fixed"
        }
    }
    if {$lo_y0 != $hi_y0} {
        fail "$row halves are not in one row"
    }
    if {![near [expr {$hi_x0 - $lo_x1}] 320.0 1.0]} {
        fail "$row columns are [expr {$hi_x0 - $lo_x1}] um apart, 320 wanted"
    }
    set gap_blocked 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[microns $block [$b xMin]] <= $lo_x1 + 0.01 && [microns $block [$b xMax]] >= $hi_x0 - 0.01 &&
            [microns $block [$b yMin]] <= $lo_y0 && [microns $block [$b yMax]] >= $lo_y1} {
            set gap_blocked 1
        }
    }
    if {!$gap_blocked} {
        fail "$row has cells allowed in the gap between the columns"
    }
    if {![near [expr {$core_x1 - $hi_x1}] 240.0 5.0]} {
        fail "$row leaves [expr {$core_x1 - $hi_x1}] um along the east edge, 240 wanted"
    }
    if {![info exists column_x]} {
        set column_x [list $lo_x0 $hi_x0]
    } elseif {$column_x ne [list $lo_x0 $hi_x0]} {
        fail "$row is not aligned with the columns below"
    }
    if {$previous_top ne ""} {
        set gap [expr {$lo_y0 - $previous_top}]
        set wanted 15.0
        if {$previous_orient eq "MX"} {
            set wanted [lindex {200.0 200.0 230.0} $channel_index]
            incr channel_index
        }
        if {![near $gap $wanted 5.0]} {
            fail "$row lies [format %.2f $gap] um above the row below, $wanted wanted"
        }
    }
    set previous_top $lo_y1
    set previous_orient $orient
}
if {[dict exists $macros cq_stage]} {
    set cq [dict get $macros cq_stage]
    lassign [box $block $cq] x0 y0 x1 y1
    if {[$cq getOrient] ne "R0" || ![near $x0 $core_x0 1.0] || ![near $y1 $core_y1 4.0]} {
        fail "cq_stage is not in the northwest corner with its pins south"
    }
}

# keep-outs
set halo 10.0
foreach row [$block getRows] {
    lassign [list [microns $block [[$row getBBox] xMin]] [microns $block [[$row getBBox] yMin]] \
        [microns $block [[$row getBBox] xMax]] [microns $block [[$row getBBox] yMax]]] rx0 ry0 rx1 ry1
    dict for {name inst} $macros {
        lassign [box $block $inst] x0 y0 x1 y1
        if {$rx0 < $x1 + $halo && $rx1 > $x0 - $halo && $ry0 < $y1 + $halo - 0.01 && $ry1 > $y0 - $halo + 0.01} {
            fail "row [$row getName] lies within $halo um of $name"
            break
        }
    }
}
foreach {lower upper} {bank1 bank2 bank3 cmd_store} {
    if {![dict exists $macros ${lower}_lo] || ![dict exists $macros ${upper}_lo]} {
        continue
    }
    set gap_y0 [lindex [box $block [dict get $macros ${lower}_lo]] 3]
    set gap_y1 [lindex [box $block [dict get $macros ${upper}_lo]] 1]
    set gap_x [lindex [box $block [dict get $macros ${lower}_lo]] 0]
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[microns $block [$b yMin]] <= $gap_y0 + 0.01 && [microns $block [$b yMax]] >= $gap_y1 - 0.01 && [microns $block [$b xMin]] <= $gap_x} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no blockage between the backs of $lower and $upper"
    }
}

# pins
set edges {
    pcie_*      west  Metal3
    be_*        east  Metal3
    sd_*        south Metal2
    ring_*      north Metal2
    scan_*      north Metal2
    clk_core    west  Metal3
    rst_core_n  west  Metal3
    mode_nvme   west  Metal3
    clk_sd      south Metal2
    rst_sd_n    south Metal2
    clk_ring    north Metal2
    rst_ring_n  north Metal2
}
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge layer} $edges {
        if {[string match $pattern $name]} {
            set side $edge
            set wanted_layer $layer
            break
        }
    }
    if {$side eq ""} {
        fail "port $name has no planned edge"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    switch $side {
        west  { set on_edge [expr {[$pin_box xMin] == [$die xMin]}]; set along $y }
        east  { set on_edge [expr {[$pin_box xMax] == [$die xMax]}]; set along $y }
        south { set on_edge [expr {[$pin_box yMin] == [$die yMin]}]; set along $x }
        north { set on_edge [expr {[$pin_box yMax] == [$die yMax]}]; set along $x }
    }
    if {!$on_edge || $layer ne $wanted_layer} {
        fail "port $name is not on the $side edge on $wanted_layer"
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $along]
    }
    if {$name eq "clk_core" && [microns $block $y] > 60.0} {
        fail "clk_core is not at the southwest corner"
    }
}
dict for {bus bits} $buses {
    set positions {}
    foreach item [lsort -integer -index 0 $bits] {
        lappend positions [lindex $item 1]
    }
    if {$positions ne [lsort -integer $positions]} {
        fail "bus $bus is not in bit order along its edge"
    }
}

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# next scan input or scan port, through buffers
proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return {}
}
set chained {}
for {set chain 0} {$chain < 10} {incr chain} {
    set wanted [expr {$chain < 8 ? "clk_core" : ($chain == 8 ? "clk_sd" : "clk_ring")}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing"
        continue
    }
    set next [scan_successor [$port getNet]]
    set length 0
    set last ""
    while {[lindex $next 0] eq "flop"} {
        set flop [lindex $next 1]
        if {[dict exists $chained [$flop getName]]} {
            fail "chain $chain loops at [$flop getName]"
            break
        }
        dict set chained [$flop getName] $chain
        set source [clock_source [$flop findITerm CLK]]
        if {$source ne $wanted} {
            fail "chain $chain holds [$flop getName] on $source, $wanted wanted"
        }
        incr length
        set last $flop
        set next [scan_successor [[$flop findITerm Q] getNet]]
    }
    if {$next ne [list port "scan_out\[$chain\]"]} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
    if {!$length} {
        fail "chain $chain is empty"
    } elseif {[regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops on $wanted"
}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?dfrbpq?_} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        fail "flop [$inst getName] is in no scan chain"
    }
}

# routing layers
set top [[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top eq "NULL" || [$top getRoutingLevel] > [[[$block getTech] findLayer Metal5] getRoutingLevel]} {
    fail "signal routing reaches above Metal5"
}

puts [format "utilization %.1f%%, aspect %.3f, %d macros, %d chained flops" $utilization $aspect [dict size $macros] [dict size $chained]]
if {$problems} {
    puts "check_floorplan: FAIL ($problems problems)"
    exit 1
}
puts "check_floorplan: PASS"
