set input $::env(NFE_BUILD)/4_cts.odb
source flow/load.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
source flow/nfe.sdc
set_propagated_clock [all_clocks]

# layers
# Metal1 holds the rails and the cell pins, so signal wires start on Metal2.
# Clock nets stay on Metal3 to Metal5, as the tree was built for them.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
# a crowded Metal2 slows detailed routing most, so it keeps the most spare.
# The channels carry the crossbar buses and every net that crosses the
# array, and with 0.65 and 0.5 held back on Metal2 and Metal3 a trial route of
# the placed cells overflowed 4,419 gcells, against 206 with these.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# antenna diodes at the srams
# a diode stands beside every sram input and beside every gate that an sram
# output drives. The antenna check sees a macro only through its LEF, so
# these nets are protected before routing. Inputs tied by a tie cell already
# have its drain on the net and get none.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {iterm x y} {
    global block diode diode_count
    set inst [odb::dbInst_create $block $diode antenna_sram_$diode_count]
    incr diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
}
proc driver_of {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                continue
            }
            set box [$iterm getBBox]
            add_diode $iterm [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $load $x $y
                }
            }
        }
    }
}
puts "grt: $diode_count antenna diodes at the srams"
global_connect
detailed_placement
check_placement -verbose

# route
# the overflow left after ten rounds lies in gcells that straddle a macro's
# edge, where the macro blocks Metal2 to Metal4 in part of the cell and the
# router sees no track at all. Later rounds took three minutes each and did
# not clear it, so the stage goes on with a small remainder, which detailed
# routing resolves on real tracks, and stops on a larger one.
set reports $::env(NFE_BUILD)/reports
file mkdir $reports
file delete -force $reports/5_grt_congestion.rpt $reports/5_grt_congestion_repair.rpt
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/5_grt_congestion.rpt -verbose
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
lassign [overflow_of $reports/5_grt_congestion.rpt] overflow overflow_cells
puts "grt: overflow $overflow in $overflow_cells gcells"
if {$overflow > 1000} {
    error "grt: overflow $overflow is more than detailed routing can resolve"
}

estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# repair at global-route parasitics
# in incremental mode repair_design had not finished its first pass over
# 79,000 nets after 13 minutes, so the repairs use the routes of the first
# pass, new nets are estimated from placement, and the design is routed
# again afterwards
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/5_grt_congestion_repair.rpt
lassign [overflow_of $reports/5_grt_congestion_repair.rpt] overflow overflow_cells
puts "grt: overflow $overflow in $overflow_cells gcells after repair"
check_placement -verbose

# antennas
# repair_antennas at this stage reroutes the nets that it changes without
# allowing congestion, and on grt 3 it stopped with GRT-0232 after placing
# 382 diodes, so antennas are repaired after detailed routing (route.tcl)
global_connect
check_supplies $block

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 3
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/5_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.rpt

write_db $::env(NFE_BUILD)/5_grt.odb
