set input $::env(NFE_BUILD)/3_place.odb
source flow/load.tcl
source flow/procs.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock nets are routed on Metal3 to Metal5, and the platform's clock wire
# estimate, 2.6 times the mean resistance of those layers, would make the
# tree builder and the balance below count long wires as slow
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc min_of {values} {
    return [lindex [lsort -real $values] 0]
}

proc max_of {values} {
    return [lindex [lsort -real $values] end]
}

# array and channels
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set array {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend array $inst
    }
}
if {[llength $array] != 12} {
    error "cts: expected twelve 256x64 srams, found [llength $array]"
}
set edges {x0 {} y0 {} x1 {} y1 {}}
foreach inst $array {
    set box [$inst getBBox]
    dict lappend edges x0 [um [$box xMin]]
    dict lappend edges y0 [um [$box yMin]]
    dict lappend edges x1 [um [$box xMax]]
    dict lappend edges y1 [um [$box yMax]]
}
set array_x0 [min_of [dict get $edges x0]]
set array_y0 [min_of [dict get $edges y0]]
set array_x1 [max_of [dict get $edges x1]]
set array_y1 [max_of [dict get $edges y1]]

# a channel lies between a row flipped with pins up and a row with pins down
set column {}
foreach inst $array {
    if {[um [[$inst getBBox] xMin]] == $array_x0} {
        lappend column [list $inst [um [[$inst getBBox] yMin]]]
    }
}
set column [lsort -real -index 1 $column]
set channels {}
for {set row 0} {$row < [llength $column] - 1} {incr row} {
    set lower [lindex $column $row 0]
    set upper [lindex $column [expr {$row + 1}] 0]
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
        lappend channels [expr {([um [[$lower getBBox] yMax]] + [um [[$upper getBBox] yMin]]) / 2}]
    }
}
if {[llength $channels] != 3} {
    error "cts: expected three channels in the array, found [llength $channels]"
}
lassign $channels channel_a channel_b channel_c
puts [format "cts: array %.1f..%.1f x %.1f..%.1f um, channels at y %.1f %.1f %.1f" \
    $array_x0 $array_x1 $array_y0 $array_y1 $channel_a $channel_b $channel_c]

# sinks of clk_core by region
# rows stop 20 um beside a macro and 10 um above and below it
set halo_x 20.0
set halo_y 10.0
set hub_y $channel_b
proc region {x y} {
    global array_x0 array_y0 array_y1 halo_x halo_y hub_y channel_a channel_b channel_c
    set half [expr {$x < $::column_split ? "" : "_hi"}]
    if {$y > $array_y1 + $halo_y} {
        return north$half
    }
    if {$y < $array_y0 - $halo_y} {
        return south
    }
    if {$x < $array_x0 - $halo_x} {
        return [expr {$y < $hub_y ? "west_low" : "west_high"}]
    }
    if {$y < ($channel_a + $channel_b) / 2} {
        return channel_a$half
    }
    if {$y < ($channel_b + $channel_c) / 2} {
        return channel_b$half
    }
    return channel_c$half
}

# clock gates among their flops
# the placer leaves a gate near its enable logic, up to 2 mm from the flops
# it clocks, so each gate is moved to the centre of its loads before the tree
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

# gates split by column and band
# in the array a gate's flops can lie in both columns and in more than one
# channel, and no clock wire crosses a macro row or the gap between the
# columns cheaply. Each part of the array gets its own copy of the gate,
# with the same clock and enables, so that every tree stays in one part.
# The west region is cut into bands of 440 um for the same reason. On
# cts 13 the gate of u_host_dma.gclk_rd clocked registers from y = 49 to
# 1,122 um, and its nearest ones were the clock's earliest sinks.
set row_tops {}
set row_bottoms {}
foreach inst $array {
    lappend row_bottoms [um [[$inst getBBox] yMin]]
    lappend row_tops [um [[$inst getBBox] yMax]]
}
set column_split [expr {($array_x0 + $array_x1) / 2}]
proc zone_of {x y} {
    global array_x0 halo_x column_split row_bottoms core_y0
    if {$x < $array_x0 - $halo_x} {
        return west_[expr {int(($y - $core_y0) / 440.0)}]
    }
    set band 0
    foreach bottom [lsort -unique -real $row_bottoms] {
        if {$y > $bottom} {
            incr band
        }
    }
    return [expr {$x < $column_split ? "lo" : "hi"}]_$band
}
set clones 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set zones {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            dict lappend zones [zone_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]]] $iterm
        }
    }
    foreach zone [lrange [lsort [dict keys $zones]] 1 end] {
        set name [$gate getName]_$zone
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm [dict get $zones $zone] {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setPlacementStatus PLACED
        lappend gates $clone
        incr clones
    }
}
puts "cts: $clones gate copies for the columns and bands of the array"
foreach gate $gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs]} {
        $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
}

# gate enables
# every copy of a gate hangs on the original's enable net, so that net runs
# across several parts of the array from one small driver (cts 9: an
# o21ai_1 driving 0.252 pF with a 3.7 ns slew). repair_design buffers the
# enables, and any other net over the bound, to the 0.75 ns slew that
# placement repairs to.
proc report_enable_slew {when} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *]] {
        if {![string match */GATE [get_full_name $pin]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > 0.75} {
            incr over
        }
    }
    puts [format "cts: gate enables %s, worst slew %.3f ns at %s, %d over 0.75 ns" $when $worst $worst_pin $over]
    return $over
}
set_max_transition 0.75 [current_design]
estimate_parasitics -placement
report_enable_slew "before repair"
# a pass leaves some enables over the bound behind fanout buffers that it
# added itself (13 at up to 2.3 ns on cts 11), and the next pass mends
# them. Cts 11 took two passes, cts 14 three.
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_design
    if {![report_enable_slew "after repair pass $pass"]} {
        break
    }
}

# sinks of clk_core by region and kind
set port [$block findBTerm clk_core]
set clock_net [$port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        error "cts: [[$iterm getInst] getName] drives clk_core"
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$iterm getBBox]
        set kind sram
    } else {
        set box [$inst getBBox]
        set kind [expr {[$master getName] eq "sg13g2_slgcp_1" ? "gated" : "free"}]
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend sinks [region $x $y]_$kind $iterm
}

proc add_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# trunk
# a root buffer at the port drives one leg for each stop: the corner of the
# array, the mouths of channels A, B and C on the array's west side, and a
# spur in each channel at the east column's west edge. A leg runs east along
# the south band, north beside the array's west halo and east along its
# channel, with repeaters at most 800 um apart. The serial trunk of cts 10
# put seven buf_16 in series between the port and spur C, each also loaded
# by the taps at its stop, and spur C's taps started 1.69 ns after the port.
# Every leg starts with a buffer beside the root, so that the root drives
# short wires only.
set port_box [$port getBBox]
set root_x [expr {$core_x0 + 5.0}]
set root_y [expr {max([um [$port_box yMin]], $core_y0 + 2.0)}]
set trunk_x [expr {$array_x0 - $halo_x - 10.0}]
set band_y [expr {($core_y0 + $array_y0 - $halo_y) / 2}]
set hi_column_x0 [max_of [dict get $edges x0]]
set spur_x [expr {$hi_column_x0 + 30.0}]
set stop_positions [list \
    corner [list $trunk_x $band_y] \
    mouth_a [list $trunk_x $channel_a] \
    mouth_b [list $trunk_x $channel_b] \
    mouth_c [list $trunk_x $channel_c] \
    spur_a [list $spur_x $channel_a] \
    spur_b [list $spur_x $channel_b] \
    spur_c [list $spur_x $channel_c]]

# a point at the given length along a leg's path
proc along_leg {path length} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length <= $piece || $piece == 0} {
            set fraction [expr {$piece == 0 ? 0.0 : $length / $piece}]
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set length [expr {$length - $piece}]
    }
    return [lrange $path end-1 end]
}

set root_net [add_buffer clk_core_trunk_root sg13g2_buf_16 $root_x $root_y $clock_net]
set index 1
set stop_nets {}
set leg_offset 0
foreach {stop position} $stop_positions {
    lassign $position stop_x stop_y
    set path [list $root_x $root_y $trunk_x $root_y $trunk_x $stop_y $stop_x $stop_y]
    if {$stop eq "corner"} {
        set path [list $root_x $root_y $trunk_x $root_y $trunk_x $stop_y]
    }
    set leg_length 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set leg_length [expr {$leg_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set net [add_buffer clk_core_trunk_${stop}_0 sg13g2_buf_16 [expr {$root_x + 15.0 + 6.0 * $leg_offset}] $root_y $root_net]
    incr leg_offset
    incr index
    set pieces [expr {int(ceil($leg_length / 800.0))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        lassign [along_leg $path [expr {$leg_length * $piece / $pieces}]] x y
        set net [add_buffer clk_core_trunk_${stop}_$piece sg13g2_buf_16 $x $y $net]
        incr index
    }
    dict set stop_nets $stop $net
    puts [format "cts: leg to %s, %.0f um, %d repeaters" $stop $leg_length [expr {$pieces + 1}]]
}
puts "cts: trunk of $index buffers"

# taps
# every region has its own taps for free flops, clock gates and srams, so
# that each can be delayed to the latest after the trees are built
set tap_stops {
    south corner
    channel_a mouth_a
    channel_a_hi spur_a
    channel_b mouth_b
    channel_b_hi spur_b
    west_low mouth_a
    west_high mouth_b
    channel_c mouth_c
    channel_c_hi spur_c
    north mouth_c
    north_hi spur_c
}
# the north band's taps stand in the band itself, fed from channel C's stops
# up the west side and through the gap between the columns, where the wire
# is free to run. At channel C itself (cts 15) the trees' first buffers stayed
# in the channel and their nets to the north band had to run round the PRP
# cache row: four such clock nets took 63 of grt 13's overflow, routed
# through gcells over the macros where no track is free.
set north_y [expr {$array_y1 + $halo_y + 15.0}]
set gap_x [expr {([min_of [dict get $edges x1]] + $hi_column_x0) / 2}]
set tap_nets {}
foreach key [lsort [dict keys $sinks]] {
    regexp {^(.*)_(free|gated|sram)$} $key -> region kind
    set stop [dict get $tap_stops $region]
    lassign [dict get $stop_positions $stop] x y
    if {$region eq "north"} {
        set x [expr {$trunk_x + 10.0}]
        set y $north_y
    } elseif {$region eq "north_hi"} {
        set x [expr {$gap_x + 10.0}]
        set y $north_y
    }
    set tap [add_buffer clk_core_tap_$key sg13g2_buf_16 [expr {$x - 10.0}] $y [dict get $stop_nets $stop]]
    foreach iterm [dict get $sinks $key] {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    puts "cts: tap $key at $stop drives [llength [dict get $sinks $key]] sinks"
}
foreach {stop net} [concat [list root $root_net] $stop_nets] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8} {
        error "cts: trunk net at $stop drives $loads loads, more than the fanout limit of 8"
    }
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_core_t* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# trees
# every gated net is listed, because a net behind a gate gets a tree only if
# it is named along with the taps
set gated_nets {}
foreach gate $gates {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
set other_roots {}
foreach clock {clk_sd clk_ring} {
    lappend other_roots [[[$block findBTerm $clock] getNet] getName]
}
# the names go in as one string, because braces around a name with brackets
# would be taken as part of it. Obstruction-aware placement moved a tree's
# buffers out of the array and the gap between its columns, which it sees as
# one obstruction, up to 640 um away to the array's north edge, and dummy
# loads stretched the trees the same way, so both are off. Buffers that land
# on a macro are legalized beside it.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $other_roots $gated_nets] " "] \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 400 -apply_ndr none -repair_clock_nets \
    -no_obstruction_aware -dont_use_dummy_load

# far sinks
# the tree builder hangs a sink that no cluster takes on the nearest branch
# of the tree, up to 1.4 mm away, where its clock pin sees a slow slew.
# Sinks of one net beyond 300 um, grouped within 100 um, are served from
# among them: the net's buffer moves there when they are all its loads, a
# copy of it is added where the parent net can take one more load, and
# otherwise a buffer in series drives them. A tap's own sinks, which are
# srams, always get the buffer in series, since the tap's delay is set
# later anyway.

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set far_limit [dbu 300.0]
set group_limit [dbu 100.0]
set far_count 0
set far_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![string match clk_core_trunk_* [$net getName]]} {
        lappend far_nets $net
    }
}
foreach net $far_nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [centre_of [$driver findITerm X]] driver_x driver_y
    set far {}
    foreach iterm [loads_of $net] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [centre_of $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            lappend far [list $iterm $x $y]
        }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] first first_x first_y
        set group {}
        set rest {}
        foreach item $far {
            lassign $item iterm x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit && [llength $group] < 8} {
                lappend group $item
            } else {
                lappend rest $item
            }
        }
        set far $rest
        set xs {}
        set ys {}
        foreach item $group {
            lappend xs [lindex $item 1]
            lappend ys [lindex $item 2]
        }
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set tap [string match clk_core_tap_* [$net getName]]
        if {!$tap && [llength $group] == [llength [loads_of $net]]} {
            $driver setLocation $centre_x $centre_y
            incr far_count
            continue
        }
        set name clk_far_$far_count
        set parent [[$driver findITerm A] getNet]
        if {!$tap && [llength [loads_of $parent]] < 8} {
            add_clock_buffer $name [$driver getMaster] $parent $centre_x $centre_y $group
        } else {
            add_clock_buffer $name [[ord::get_db] findMaster sg13g2_buf_8] $net $centre_x $centre_y $group
        }
        incr far_count
    }
}
puts "cts: $far_count groups of far sinks served"
detailed_placement

# fanout
# the tree builder's first buffer under a tap or a gate drove 16 leaf
# buffers, and the one under clk_ring 32 (route 1: 59 fanout misses at
# sign-off, against the Liberty limit of 8). Such a buffer gets copies on its
# own input net, each taking a share of its loads by position, so no level is
# added. The copies stand beside the buffer: placed at their loads' centre,
# they put a long net on the clock gate that drives most such buffers, whose
# weak output then made the latest sink 0.35 ns later. Where the input net
# has no room for the copies, a level of buffers goes in below it instead.
proc centre_of_items {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set split_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength [loads_of $net]] > 8} {
        lappend split_nets $net
    }
}
set split_count 0
foreach net $split_nets {
    set driver [driver_of $net]
    set items {}
    set xs {}
    set ys {}
    foreach iterm [loads_of $net] {
        lassign [centre_of $iterm] x y
        lappend items [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set count [llength $items]
    set groups [expr {($count + 7) / 8}]
    if {$groups > 8} {
        error "cts: [$net getName] drives $count loads, more than two levels of eight"
    }
    # the loads are cut into groups along the net's longer side
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set size [expr {($count + $groups - 1) / $groups}]
    set parent [[$driver findITerm A] getNet]
    set copies [expr {[llength [loads_of $parent]] + $groups - 1 <= 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $items [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {$copies} {
            if {$group == 0} {
                # the first share stays on the buffer
                continue
            }
            lassign [$driver getLocation] centre_x centre_y
        } else {
            lassign [centre_of_items $part] centre_x centre_y
        }
        set name clk_split_$split_count
        incr split_count
        if {$copies} {
            add_clock_buffer $name [$driver getMaster] $parent $centre_x $centre_y $part
        } else {
            add_clock_buffer $name [$driver getMaster] $net $centre_x $centre_y $part
        }
    }
    puts "cts: [$net getName] split, $count loads in $groups groups, [expr {$copies ? {copies on the input net} : {a level added}}]"
}
puts "cts: $split_count buffers added for the fanout limit"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sinks under each tap
proc tap_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[string match clk_core_tap_* [$net getName]]} {
            return [$net getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}
set tap_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap eq ""} {
        error "cts: [get_full_name $pin] is not below a tap of clk_core"
    }
    dict lappend tap_pins $tap $pin
}

proc latest {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc report_taps {tap_pins} {
    set all {}
    foreach tap [lsort [dict keys $tap_pins]] {
        set arrivals {}
        foreach pin [dict get $tap_pins $tap] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        lappend all [lindex $arrivals 0] [lindex $arrivals end]
        puts [format "cts: %-34s %5d sinks %.3f .. %.3f ns" $tap [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    }
    set all [lsort -real $all]
    puts [format "cts: clk_core sinks %.3f .. %.3f ns, skew %.3f ns" [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}
report_taps $tap_pins

# balance
# the taps' trees differ in depth and span, and a gate's own tree in the
# spread of its register, so delay cells ahead of a tap or a gate bring the
# latest sink below it up to the latest of the whole clock
set delay_count 0
# wires of edited nets
# an edit leaves the nets that it touches without a wire estimate until the
# next estimate_parasitics, so arrivals read in between missed 30 to 90 ps
# a delay cell, and all of the wire that a lifted gate adds to its new net.
# Each edit below estimates its own nets again.
proc refresh_wires {args} {
    foreach net $args {
        est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
    }
}

proc add_delay {iterm master} {
    global block delay_count
    lassign [[$iterm getInst] getLocation] x y
    set name clk_core_delay_$delay_count
    incr delay_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {max(0, $x - 4000 * ($delay_count % 8))}] $y
    $inst setPlacementStatus PLACED
    set input [$iterm getNet]
    $iterm disconnect
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $iterm connect $net
    refresh_wires $input $net
}

proc remove_delay {iterm} {
    set net [$iterm getNet]
    set inst [driver_of $net]
    set input [[$inst findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $input
    refresh_wires $input
}

proc latest_pin {pins} {
    set latest ""
    set arrival -1.0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value > $arrival} {
            set arrival $value
            set latest $pin
        }
    }
    return $latest
}

# a delay ahead of a group shifts every sink below it alike, so the group's
# latest sink stands for all of them
proc balance {iterm pins target} {
    set pin [latest_pin $pins]
    set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    while {[llength $masters] && $target - [get_property $pin arrival_max_rise] > 0.06} {
        add_delay $iterm [lindex $masters 0]
        if {[get_property $pin arrival_max_rise] > $target + 0.03} {
            remove_delay $iterm
            set masters [lrange $masters 1 end]
        }
    }
}

# registers behind each gate
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || [string match clk_core_t* [$driver getName]]} {
            return ""
        }
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set gate_pins {}
dict for {tap pins} $tap_pins {
    foreach pin $pins {
        set gate [gate_of [sta::sta_to_db_pin $pin]]
        if {$gate ne ""} {
            dict lappend gate_pins [$gate getName] $pin
        }
    }
}
# deepest gates
# the latest gate's register sets the target for the whole clock. Such a
# gate is driven from the nearest net above it that can take a load, below
# the tap's own net, and the lift is kept when the gate's register arrives
# earlier and no sink of its tap arrives later. With lifts onto the tap's
# own net (cts 12) the target fell by 0.22 ns, but the balanced sinks still
# ended at up to 3.04 ns, as late as without them, for a cause not traced.
set gate_latest {}
dict for {gate pins} $gate_pins {
    dict set gate_latest $gate [latest $pins]
}
set lifted 0
set settled {}
for {set round 0} {$round < 80} {incr round} {
    set order [lsort -real -decreasing -stride 2 -index 1 $gate_latest]
    lassign $order gate gate_arrival
    if {$gate in $settled} {
        break
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set net [$clock_pin getNet]
    set parent ""
    set above $net
    while {$parent eq ""} {
        set driver [driver_of $above]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match clk_core_* [$driver getName]]} {
            break
        }
        set above [[$driver findITerm A] getNet]
        if {[string match clk_core_* [[driver_of $above] getName]]} {
            break
        }
        if {[llength [loads_of $above]] < 8} {
            set parent $above
        }
    }
    if {$parent eq ""} {
        lappend settled $gate
        continue
    }
    set tap [tap_of $clock_pin]
    set tap_before [latest [dict get $tap_pins $tap]]
    set driver [driver_of $net]
    $clock_pin disconnect
    $clock_pin connect $parent
    refresh_wires $parent $net
    set lifted_arrival [latest [dict get $gate_pins $gate]]
    if {$lifted_arrival > $gate_arrival - 0.03 || [latest [dict get $tap_pins $tap]] > $tap_before + 0.01} {
        $clock_pin disconnect
        $clock_pin connect $net
        refresh_wires $parent $net
        lappend settled $gate
        continue
    }
    dict set gate_latest $gate $lifted_arrival
    incr lifted
    # a leaf buffer left without loads goes
    if {![llength [loads_of $net]]} {
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        refresh_wires $upper
    }
}
puts "cts: $lifted gates lifted towards their tap"

set target 0.0
foreach tap [dict keys $tap_pins] {
    set target [expr {max($target, [latest [dict get $tap_pins $tap]])}]
}
foreach tap [dict keys $tap_pins] {
    balance [[$block findInst $tap] findITerm A] [dict get $tap_pins $tap] $target
}
set tap_delays $delay_count

# gates whose register arrives well before the target
dict for {gate pins} $gate_pins {
    if {$target - [latest $pins] > 0.2} {
        balance [[$block findInst $gate] findITerm CLK] $pins [expr {$target - 0.08}]
    }
}
puts "cts: [expr {$delay_count - $tap_delays}] delay cells ahead of gates, $tap_delays ahead of taps, target [format %.3f $target] ns"
detailed_placement
estimate_parasitics -placement

# legalizing spreads the delay cells, so a tap that now ends late by more
# than a buffer loses the last cell ahead of it
set removed 0
foreach tap [dict keys $tap_pins] {
    set iterm [[$block findInst $tap] findITerm A]
    set pin [latest_pin [dict get $tap_pins $tap]]
    while {[get_property $pin arrival_max_rise] > $target + 0.06 && [string match clk_core_delay_* [[$iterm getNet] getName]]} {
        set before [get_property $pin arrival_max_rise]
        set master [[[driver_of [$iterm getNet]] getMaster] getName]
        remove_delay $iterm
        if {$target - [get_property $pin arrival_max_rise] > $before - $target} {
            add_delay $iterm $master
            break
        }
        incr removed
    }
}
puts "cts: $removed delay cells removed after legalization"
report_taps $tap_pins

# spare leaves for the late changes
# near slot_mgr and prp_walker, at least two free-running leaf nets keep at
# most six sinks, so that new flops can join them within the fanout limit
# of 8. A leaf of seven or eight sinks is split in two by a copy of its
# buffer. The nets are renamed clk_core_eco_<unit>_<n>, and the ECO scripts
# find them with get_nets clk_core_eco_<unit>_*.
proc unit_centre {unit} {
    global block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "cts: no flops in $unit"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set leaves {}
dict for {tap pins} $tap_pins {
    if {![string match *_free $tap]} {
        continue
    }
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [driver_of $net]
        if {![string match clk_core_* [$net getName]] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            dict set leaves [$net getName] $net
        }
    }
}

set spare_count 0
foreach unit {u_slot_mgr u_prp_walker} {
    lassign [unit_centre $unit] centre_x centre_y
    set candidates {}
    dict for {name net} $leaves {
        lassign [[driver_of $net] getLocation] x y
        lappend candidates [list $net [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    }
    set kept {}
    foreach candidate [lsort -real -index 1 $candidates] {
        if {[llength $kept] >= 2} {
            break
        }
        set net [lindex $candidate 0]
        if {[string match clk_core_eco_* [$net getName]]} {
            continue
        }
        set loads [loads_of $net]
        set driver [driver_of $net]
        if {[llength $loads] <= 6} {
            lappend kept $net
            continue
        }
        set parent [[$driver findITerm A] getNet]
        if {[llength [loads_of $parent]] >= 8} {
            continue
        }
        # the east half of the sinks moves to a copy of the buffer
        set sorted {}
        foreach iterm $loads {
            lappend sorted [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
        }
        set moved [lrange [lsort -integer -index 1 $sorted] [expr {[llength $loads] / 2}] end]
        set name clk_core_eco_${unit}_split_$spare_count
        incr spare_count
        set xs {}
        set ys {}
        foreach item $moved {
            lassign [[[lindex $item 0] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set copy [add_clock_buffer $name [$driver getMaster] $parent [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $moved]
        lappend kept $net [[$copy findITerm X] getNet]
    }
    if {[llength $kept] < 2} {
        error "cts: fewer than two spare leaves near $unit"
    }
    set index 0
    foreach net $kept {
        $net rename clk_core_eco_${unit}_$index
        lassign [[driver_of $net] getLocation] x y
        puts [format "cts: spare leaf %s, %d sinks, driver at %.0f %.0f um" [$net getName] [llength [loads_of $net]] [um $x] [um $y]]
        incr index
    }
}
puts "cts: [move_across_rows] cells moved across a macro row"
detailed_placement

# timing with the tree
set ::clock_tree_built 1
source flow/nfe.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin 0.03
puts "cts: [move_across_rows] cells moved across a macro row after repair"
detailed_placement

# srams after repair
# legalizing the hold buffers moves the delay cells ahead of the sram taps,
# and on cts 5 removing whole cells from a late tap left channel A's macros
# 0.4 ns before the flops that drive them. Each sram tap is therefore
# balanced again from scratch: every delay cell ahead of it goes, the chain is
# built anew against the target, finest cell last, and legalized, up to three
# rounds while a tap ends more than 0.06 ns from the target. Hold is repaired
# again at global route.
proc strip_delays {iterm} {
    set removed 0
    while {[string match clk_core_delay_* [[$iterm getNet] getName]]} {
        remove_delay $iterm
        incr removed
    }
    return $removed
}
estimate_parasitics -placement
set sram_taps {}
foreach tap [dict keys $tap_pins] {
    if {[string match *_sram $tap]} {
        lappend sram_taps $tap
    }
}
for {set round 0} {$round < 3} {incr round} {
    set off {}
    foreach tap $sram_taps {
        set sram_arrival [latest [dict get $tap_pins $tap]]
        if {abs($sram_arrival - $target) > 0.06} {
            lappend off $tap
        }
    }
    puts "cts: sram balance round $round, [llength $off] taps off the target"
    if {![llength $off]} {
        break
    }
    foreach tap $off {
        set iterm [[$block findInst $tap] findITerm A]
        strip_delays $iterm
        balance $iterm [dict get $tap_pins $tap] $target
    }
    detailed_placement
    estimate_parasitics -placement
}
# trim
# legalizing moves the delay cells, so a chain built before it misses: after
# three rounds the sram taps of cts 6 ended up to 0.27 ns late, and those of
# a later run up to 0.51 ns early. The chain ahead of each tap is therefore
# trimmed after legalization, one cell a step: a late tap has a cell
# resized one step faster, an early one a cell resized one step slower, or a
# cell added when all are the slowest, each step taking the change that
# leaves the tap nearest the target. A step that would overshoot by more
# than 0.03 ns is not taken. Resizing keeps the cell in place; the cells
# differ in width by half a site at most, so the rounds legalize again, up to
# five while a tap is more than 0.03 ns off.
set faster {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
}
set slower {
    sg13g2_buf_2 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
proc delay_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {[string match clk_core_delay_* [$net getName]]} {
        set inst [driver_of $net]
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}
proc resize_delay {inst master} {
    replace_cell [$inst getName] $master
    refresh_wires [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
}
# one step on the chain ahead of a tap; returns 1 when a step was taken.
# A late tap may end up to floor ns before the target.
proc trim_step {iterm pins target {floor 0.03}} {
    global faster slower
    set arrival [latest $pins]
    set late [expr {$arrival > $target}]
    if {$late} {
        set steps $faster
    } else {
        set steps $slower
    }
    set best ""
    set best_arrival $arrival
    foreach inst [delay_chain $iterm] {
        set master [[$inst getMaster] getName]
        if {![dict exists $steps $master]} {
            continue
        }
        resize_delay $inst [dict get $steps $master]
        set value [latest $pins]
        resize_delay $inst $master
        if {abs($value - $target) < abs($best_arrival - $target) && ($late ? $value >= $target - $floor : $value <= $target + 0.03)} {
            set best $inst
            set best_arrival $value
        }
    }
    if {$best ne ""} {
        resize_delay $best [dict get $steps [[$best getMaster] getName]]
        return 1
    }
    # no resize helps: a late tap loses the cell next to it, an early one
    # gains the fastest cell
    if {$late} {
        set chain [delay_chain $iterm]
        if {![llength $chain]} {
            return 0
        }
        set master [[[lindex $chain 0] getMaster] getName]
        remove_delay $iterm
        if {[latest $pins] < $target - $floor && abs([latest $pins] - $target) >= abs($arrival - $target)} {
            add_delay $iterm $master
            return 0
        }
        return 1
    }
    add_delay $iterm sg13g2_buf_2
    if {[latest $pins] > $target + 0.03 && abs([latest $pins] - $target) >= abs($arrival - $target)} {
        remove_delay $iterm
        return 0
    }
    return 1
}
set trimmed 0
for {set round 0} {$round < 5} {incr round} {
    set off 0
    foreach tap $sram_taps {
        set iterm [[$block findInst $tap] findITerm A]
        set pins [dict get $tap_pins $tap]
        set steps 0
        while {abs([latest $pins] - $target) > 0.03 && $steps < 12 && [trim_step $iterm $pins $target]} {
            incr steps
        }
        incr trimmed $steps
        if {$steps} {
            incr off
        }
    }
    puts "cts: sram trim round $round, $off taps trimmed"
    if {!$off} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $trimmed trim steps at the sram taps"
# the last legalization left taps late again (up to 0.28 ns on cts 7, which
# made the channel B macros the latest sinks at 3.039 ns). Making a cell
# faster or removing one keeps the placement legal, so a last pass takes
# only such steps, with no legalization after it. On cts 8 the arrivals
# read during that pass were up to 0.46 ns earlier than after the next full
# estimate_parasitics (a test on cts 8 found that a net's own estimate after
# an edit misses 15 to 20 ps a cell that the full estimate adds), so the pass
# is repeated after a full estimate until it takes no step.
# every chain ahead of a tap or a gate is trimmed the same way: on cts 10
# legalization and repair left taps and gates up to 0.4 ns after the
# target, which set the insertion delay. A tap is judged by its sinks that
# no delayed gate follows, and the gates after it. A step may end 0.12 ns
# early, because the finest cell (buf_2) is worth about 0.17 ns.
set late_steps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set behind_chains {}
    set gate_groups {}
    dict for {gate pins} $gate_pins {
        set iterm [[$block findInst $gate] findITerm CLK]
        if {[llength [delay_chain $iterm]]} {
            lappend gate_groups $iterm $pins
            foreach pin $pins {
                dict set behind_chains $pin 1
            }
        }
    }
    set tap_groups {}
    foreach tap [lsort [dict keys $tap_pins]] {
        set own {}
        foreach pin [dict get $tap_pins $tap] {
            if {![dict exists $behind_chains $pin]} {
                lappend own $pin
            }
        }
        if {![llength $own]} {
            set own [dict get $tap_pins $tap]
        }
        lappend tap_groups [[$block findInst $tap] findITerm A] $own
    }
    set pass_steps 0
    foreach {iterm pins} [concat $tap_groups $gate_groups] {
        while {[latest $pins] > $target + 0.03 && $pass_steps < 1000 && [trim_step $iterm $pins $target 0.12]} {
            incr pass_steps
        }
    }
    incr late_steps $pass_steps
    estimate_parasitics -placement
    if {!$pass_steps} {
        break
    }
}
puts "cts: $late_steps faster steps at late taps and gates after the last legalization"
foreach tap $sram_taps {
    puts [format "cts: sram tap %-28s %.3f ns, target %.3f ns" $tap [latest [dict get $tap_pins $tap]] $target]
}
detailed_placement
check_placement -verbose
global_connect
check_supplies $block

# reports
estimate_parasitics -placement
set reports $::env(NFE_BUILD)/reports
file mkdir $reports
report_design_area
report_slack
report_enable_slew "at the end of the stage"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_taps $tap_pins

write_db $::env(NFE_BUILD)/4_cts.odb
