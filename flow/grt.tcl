set input $::env(NFE_BUILD)/4_cts.odb
source flow/load.tcl
source flow/procs.tcl

tree_timing

# rebuffer chains
# setup repair strings single-load buf_1 and buf_2 cells one after another on
# a side path (grt 5: twelve in a row, 1.4 ns, on the worst path into a clock
# gate's enable). Every such cell whose driver or only load is another one
# goes before routing, here and again after this stage's own setup repair.
proc chain_cell {inst} {
    if {$inst eq "" || ![string match rebuffer* [$inst getName]]} {
        return 0
    }
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
        return 0
    }
    return [expr {[llength [loads_of [[$inst findITerm X] getNet]]] == 1}]
}
proc remove_rebuffer_chains {} {
    global block
    set chain_names {}
    foreach inst [$block getInsts] {
        if {![chain_cell $inst]} {
            continue
        }
        set next [[lindex [loads_of [[$inst findITerm X] getNet]] 0] getInst]
        set previous [driver_of [[$inst findITerm A] getNet]]
        if {[chain_cell $next] || [chain_cell $previous]} {
            lappend chain_names [$inst getName]
        }
    }
    puts "grt: [llength $chain_names] buffers in rebuffer chains"
    # an empty list would make remove_buffers strip every buffer
    if {[llength $chain_names]} {
        remove_buffers {*}$chain_names
    }
}
remove_rebuffer_chains

# reset trees
# repair builds the reset trees of sg13g2_buf_4, and they stay so. With the
# reset ports bounded from their clock's ideal edge, route 3's buf_4 trees
# reach every reset pin in shift with 1.155 ns of recovery slack at slow
# (sign-off). Grt 20 to 29 made up to 2,139 of them buf_8 for the bound as
# it was timed before, and that crowded channel A (1 overflow unit in grt 27).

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
# the first route only guides repair, and goes on with up to 1,000
# overflowed gcells. The route after repair gets 30 rounds, and detailed
# routing starts only if it leaves no overflow (route.tcl).
set reports $::env(NFE_BUILD)/reports
file mkdir $reports
lassign [global_route_overflow $reports/5_grt_congestion.rpt -congestion_iterations 10 -verbose] overflow overflow_cells
puts "grt: overflow $overflow in $overflow_cells gcells"
if {$overflow > 1000} {
    error "grt: overflow $overflow is more than detailed routing can resolve"
}

# repair at global-route parasitics
# the first route's parasitics are written out and read back over
# placement estimates, so that the nets that repair leaves alone keep their
# routed RC and only the nets that it changes are estimated from placement.
# Incremental rerouting during repair did not finish a pass (grt 7: over an
# hour), and repair at placement estimates alone (grt 8) reached -0.766 ns
# but read -3.146 ns at global-route parasitics, since a net whose pins lie
# on both sides of an sram row must run round its end (Metal1 to Metal4 are
# blocked over the macros), up to five times its placed length.
# a SPEF names a net's nodes as net:index, which the reader takes for a pin
# where an instance has the net's name (the tree's own buffers and nets), so
# nets are renamed apart first
set renamed [rename_nets_apart $block]
puts "grt: $renamed nets renamed apart from instances"
set first_spef $::env(NFE_BUILD)/5_grt_first.spef
estimate_parasitics -global_routing -spef_file $first_spef
puts "grt: before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $first_spef]_$corner.spef
}
puts "grt: first route's parasitics read back"
report_worst_slack -max -digits 3

# buffers at the drivers of long nets, with the first route's parasitics in
# force (buffer_long_nets): grt 30 read -1.094 ns on a nand3_1 driving
# 0.226 pF at 3.05 ns of slew round a macro row, which the repair below
# leaves as it is, since it sees a net that it touches at its placement
# estimate. The buffers are kept from removal and resizing through the
# setup repair.
set long_buffers [buffer_long_nets grt_long 0.6]
foreach inst $long_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
report_worst_slack -max -digits 3

# sign-off scales the slow corner's capacitance by 1.12 over the kit's
# nominal extraction, and route 1 missed 226 slew and 55 capacitance limits
# that repair here had met, so repair keeps 20% in hand. Timing repair then
# removes buffers and clones gates, which left fanouts of up to 21, so the
# design is repaired again after it. A hold margin of 0.03 ns left 20
# endpoints at the fast corner at sign-off.
repair_design -slew_margin 20 -cap_margin 20
# endpoints of route 1 spread by about 0.36 ns between the global-route
# estimate and sign-off, and at a margin of 0.3 ns only 34 that passed the
# estimate failed sign-off, against 135 at none (runs/correlation.rst)
repair_timing -setup -setup_margin 0.3
# grt 11's repair left 33 rebuffer cells in series on its worst path, 4.3 ns
# at the route's parasitics, so the chains go and setup is repaired again by
# sizing and pin swaps alone, which adds no buffer
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.3 -sequence sizeup,swap
# hold repair inserts ahead of a buffer's loads, and stopped with RSZ-3009
# at a driver whose only load was a buffer kept from change
foreach inst $long_buffers {
    unset_dont_touch [get_cells [$inst getName]]
}
repair_timing -hold -hold_margin 0.06
repair_design -slew_margin 20 -cap_margin 20
puts "grt: [move_across_rows] cells moved across a macro row"
detailed_placement
lassign [global_route_overflow $reports/5_grt_congestion_repair.rpt -congestion_iterations 30 -verbose] overflow overflow_cells
puts "grt: overflow $overflow in $overflow_cells gcells after repair"
set file [open $reports/5_grt_overflow.txt w]
puts $file "$overflow $overflow_cells"
close $file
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
report_slack
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/5_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.rpt

write_db $::env(NFE_BUILD)/5_grt.odb
