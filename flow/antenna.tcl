# the last antenna violations on the routed database: the long wire that
# breaks the rule is lifted two layers, as a jumper
#
# The rule is checked layer by layer on the island of wire that reaches a
# gate through that layer and the ones below it: on eco 7c four nets break
# it on Metal3, each with a Metal3 run of 130 to 290 um over rows that hold
# no cells (the channels and the halos of the macros). The repair stage's
# rounds (repair_antennas) put their diodes beside each gate, and there the
# rows hold only one- and two-site fillers, so no round placed one; on
# net3145 the six diodes of earlier rounds joined the net through Metal4,
# above the island, and did not count for it. Where the island is, there is
# no row for a diode. Here the global-route guides of each such run are
# moved two layers up (Metal3 to Metal5, of the same direction), with the
# layer between at both ends, and the net is routed again inside them: the
# run then reaches the gate only on the upper layer, which is drawn after
# the rest of the net has joined the driver, whose diffusion protects the
# gate. Only those nets lose their wires; every other wire and cell stays.
set ant_from [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : "7_eco2"}]
set ant_to [expr {[info exists ::env(ANTENNA_TO)] ? $::env(ANTENNA_TO) : "7_antenna"}]
set input $::env(NFE_BUILD)/$ant_from.odb
source flow/load.tcl
source flow/procs.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_thread_count $::env(NFE_THREADS)

set reports $::env(NFE_BUILD)/reports
file mkdir $reports
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the violations in a report of check_antennas, as a list of
# {net instance pin layer}; a line that this parser does not know stops the
# stage, so that a changed report format is not read as no violation
proc antenna_violations {report} {
    set violations {}
    set net ""
    set pin ""
    set layer ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        set text [string trim $line]
        if {$text eq ""} {
            continue
        } elseif {[regexp {^Net:\s+(\S+)$} $text -> net]} {
        } elseif {[regexp {^Pin:\s+(\S+)/(\S+)\s+\(\S+\)$} $text -> inst pin]} {
        } elseif {[regexp {^Layer:\s+(\S+)$} $text -> layer]} {
        } elseif {[regexp {^(Partial|Cumulative) (area|side area) ratio:\s+[0-9.]+$} $text]} {
        } elseif {[regexp {^Required ratio:\s+[0-9.]+ \((Gate area|Cumulative area|Side area|Cumulative side area)\)( \(VIOLATED\))?$} $text -> kind violated]} {
            if {$violated ne ""} {
                set item [list $net $inst $pin $layer]
                if {$item ni $violations} {
                    lappend violations $item
                }
            }
        } else {
            close $file
            error "antenna: line not understood in $report: $text"
        }
    }
    close $file
    return $violations
}

# every shape of a net's wire as {level xmin ymin xmax ymax group}, level
# being the routing level of a metal; the metal boxes of one via share a
# group and the via's top level is kept with them as {top level}
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    set group 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            incr group
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                if {$via eq "NULL"} {
                    error "antenna: a via of [$net getName] has no technology via"
                }
                lassign [$shape getViaXY] via_x via_y
                set top [[$via getTopLayer] getRoutingLevel]
                foreach box [$via getBoxes] {
                    set level [[$box getTechLayer] getRoutingLevel]
                    if {$level > 0} {
                        lappend boxes [list $level [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
                            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}] [list via $group $top]]
                    }
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [list segment $group 0]]
            }
        }
    }
    return $boxes
}

proc find_root {name} {
    upvar parent parent
    while {$parent($name) ne $name} {
        set parent($name) $parent($parent($name))
        set name $parent($name)
    }
    return $name
}

# the island of a gate on a layer: the boxes on that layer joined to the gate
# through metals up to that layer and the vias between them
proc island {net iterm layer_name} {
    set level [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
    set kept {}
    foreach box [wire_boxes $net] {
        lassign $box box_level
        lassign [lindex $box 5] kind group top
        if {$box_level <= $level} {
            # a via that goes above the layer joins nothing here
            if {$kind eq "via" && $top > $level} {
                lset box 5 [list segment "lone$group-[llength $kept]" 0]
            }
            lappend kept $box
        }
    }
    # the gate's pin, on the first metal
    set pin [$iterm getBBox]
    lappend kept [list 1 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] {pin gate 0}]
    set count [llength $kept]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    # the metal boxes of one via are joined; so are boxes of one level that
    # touch or overlap
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $kept $i 5] kind group
        if {$kind eq "via"} {
            if {[dict exists $groups $group]} {
                set parent([find_root $i]) [find_root [dict get $groups $group]]
            } else {
                dict set groups $group $i
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $kept $i] level_i x0 y0 x1 y1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $kept $j] level_j u0 v0 u1 v1
            if {$level_i == $level_j && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                set parent([find_root $i]) [find_root $j]
            }
        }
    }
    set gate [find_root [expr {$count - 1}]]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        if {[find_root $i] eq $gate && [lindex $kept $i 0] == $level} {
            lappend result [lrange [lindex $kept $i] 1 4]
        }
    }
    return $result
}

# the guides of a net on a layer that overlap a box
proc guides_over {net layer box} {
    lassign $box x0 y0 x1 y1
    set found {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} {
            continue
        }
        set g [$guide getBox]
        if {[$g xMin] <= $x1 && $x0 <= [$g xMax] && [$g yMin] <= $y1 && $y0 <= [$g yMax]} {
            lappend found $guide
        }
    }
    return $found
}

# a guide on a layer moved two layers up, as a jumper: the gcells where the
# run meets the rest of the net (its ends, and any gcell where a guide of
# the net on a neighbouring layer touches it) keep the layer and gain vias
# to the layer two up, which takes the whole run. Returns the length lifted
# in dbu, or 0 for a guide of three gcells or less, which stays.
proc lift_guide {net guide} {
    set tech [[ord::get_db] getTech]
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set middle [$tech findRoutingLayer [expr {$level + 1}]]
    set upper [$tech findRoutingLayer [expr {$level + 2}]]
    if {$middle eq "NULL" || $upper eq "NULL"} {
        error "antenna: no layer two above [$layer getName] to lift [$net getName] to"
    }
    # signals stop at Metal5, so a Metal4 island has nowhere to go
    if {$level + 2 > [[$tech findLayer Metal5] getRoutingLevel]} {
        return 0
    }
    if {[$upper getDirection] ne [$layer getDirection]} {
        error "antenna: [$upper getName] does not run as [$layer getName] does"
    }
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set gcell [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    if {$length <= 3 * $gcell} {
        return 0
    }
    # the gcells along the run, by their offset from its start
    set anchors [list 0 [expr {$length - $gcell}]]
    foreach other [$net getGuides] {
        if {$other eq $guide} {
            continue
        }
        set other_level [[$other getLayer] getRoutingLevel]
        set via_level [[$other getViaLayer] getRoutingLevel]
        if {abs($other_level - $level) != 1 && $via_level != $level} {
            continue
        }
        set g [$other getBox]
        if {[$g xMax] <= $x0 || [$g xMin] >= $x1 || [$g yMax] <= $y0 || [$g yMin] >= $y1} {
            continue
        }
        set from [expr {$horizontal ? max([$g xMin], $x0) - $x0 : max([$g yMin], $y0) - $y0}]
        set to [expr {$horizontal ? min([$g xMax], $x1) - $x0 : min([$g yMax], $y1) - $y0}]
        for {set offset [expr {$from / $gcell * $gcell}]} {$offset < $to} {incr offset $gcell} {
            if {$offset ni $anchors} {
                lappend anchors $offset
            }
        }
    }
    odb::dbGuide_destroy $guide
    foreach offset $anchors {
        if {$horizontal} {
            set end [list [expr {$x0 + $offset}] $y0 [expr {$x0 + $offset + $gcell}] $y1]
        } else {
            set end [list $x0 [expr {$y0 + $offset}] $x1 [expr {$y0 + $offset + $gcell}]]
        }
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$end] 0
        odb::dbGuide_create $net $layer $middle [odb::new_Rect {*}$end] 0
        odb::dbGuide_create $net $middle $upper [odb::new_Rect {*}$end] 0
    }
    odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
    return [expr {$length - [llength $anchors] * $gcell}]
}

set route_arguments [list -output_drc $reports/${ant_to}_drc.rpt -drc_report_iter_step 5 -verbose 1]
set markers 0
set count [check_antennas -report_file $reports/${ant_to}_antennas_0.rpt]
puts "antenna: $ant_from has $count nets over the antenna limit"
set rounds 0
while {$count > 0 && $rounds < 3} {
    incr rounds
    set violations [antenna_violations $reports/${ant_to}_antennas_[expr {$rounds - 1}].rpt]
    if {[llength $violations] == 0} {
        error "antenna: check_antennas counts $count nets and its report names none"
    }
    set changed {}
    foreach item $violations {
        lassign $item net_name inst_name pin_name layer_name
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "antenna: $net_name or $inst_name of the report is not in the database"
        }
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set boxes [island $net [$inst findITerm $pin_name] $layer_name]
        if {[llength $boxes] == 0} {
            error "antenna: no $layer_name wire found on the island of $inst_name/$pin_name ($net_name)"
        }
        set island_length 0
        set guides {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            incr island_length [expr {max($x1 - $x0, $y1 - $y0)}]
            foreach guide [guides_over $net $layer $box] {
                if {$guide ni $guides} {
                    lappend guides $guide
                }
            }
        }
        set lifted 0
        foreach guide $guides {
            incr lifted [lift_guide $net $guide]
        }
        puts "antenna: round $rounds, $net_name at $inst_name/$pin_name: $layer_name island [format %.1f [expr {$island_length / 1000.0}]] um in [llength $boxes] boxes, [llength $guides] guides, [format %.1f [expr {$lifted / 1000.0}]] um of guide lifted two layers"
        if {$lifted > 0 && $net ni $changed} {
            lappend changed $net
        }
    }
    if {[llength $changed] == 0} {
        puts "antenna: round $rounds lifted no guide"
        break
    }
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set start [clock seconds]
    # the first route of the session finds the pins' access; later rounds
    # keep it
    if {$rounds == 1} {
        detailed_route {*}$route_arguments
    } else {
        detailed_route {*}$route_arguments -no_pin_access
    }
    set markers [route_markers $reports/${ant_to}_drc.rpt]
    set count [check_antennas -report_file $reports/${ant_to}_antennas_$rounds.rpt]
    puts "antenna: round $rounds, [llength $changed] nets routed again in [expr {[clock seconds] - $start}] s, $markers drc markers, $count nets over the antenna limit"
}
check_antennas -report_file $reports/${ant_to}_antennas.rpt
puts "antenna: $rounds rounds, $markers drc markers, $count nets with antenna violations"

# names, as in the final stage
rename_nets_apart $block
global_connect
check_supplies $block
report_design_area

write_db $::env(NFE_BUILD)/$ant_to.odb
write_def $::env(NFE_BUILD)/$ant_to.def
write_verilog -remove_cells $fillers $::env(NFE_BUILD)/$ant_to.v
