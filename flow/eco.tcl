set input $::env(NFE_BUILD)/6_final.odb
source flow/load.tcl
source flow/procs.tcl

# timing and electrical repair on the routed database
# the final database is timed with the sign-off command's own parasitics of
# it (its parasitics check writes one SPEF a corner, with the capacitance
# scaled for that corner), so the repair sees what sign-off sees. Repair
# changes cells and their nets only; the cells that it does not touch keep
# their places, and only the nets whose pins changed or moved lose their
# wires and are routed again.
tree_timing
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $spef_dir/$view.spef
    if {![file exists $spef]} {
        error "eco: $spef is missing"
    }
    read_spef -corner $corner $spef
}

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
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/6_eco_setup_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical_before.rpt

# state before repair
# each cell's master and place, and each signal net's pins, so that the
# changed cells and nets are found afterwards
remove_fillers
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
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before_nets [$net getName] [net_pins $net]
}

# repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin 0.03

# only new and resized cells move in legalization
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend moving $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $moving] new or resized cells"
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# nets to route again
# a net whose pins changed, or which reaches a cell that moved or changed,
# loses its wire
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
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
        incr rerouted
    }
}
puts "eco: [dict size $changed_cells] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

set route_arguments [list -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
lassign [antenna_rounds $route_arguments $reports/6_eco_antennas.rpt $reports/6_eco_drc.rpt] rounds antenna_nets markers
puts "eco: $rounds rounds of antenna repair, $markers drc markers, $antenna_nets nets with antenna violations"

# filler and names, as in the final stage
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
rename_nets_apart $block
global_connect
check_supplies $block
report_design_area

# timing after repair, from the flow's placement of the new wires; sign-off
# extracts them again
estimate_parasitics -global_routing
report_state "after repair, new nets at global-route estimate"

write_db $::env(NFE_BUILD)/7_eco.odb
write_def $::env(NFE_BUILD)/7_eco.def
write_verilog -remove_cells $fillers $::env(NFE_BUILD)/7_eco.v
