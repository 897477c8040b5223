set input $::env(NFE_BUILD)/5_grt.odb
source flow/load.tcl
source flow/procs.tcl

set ::clock_tree_built 1
source flow/nfe.sdc
set_propagated_clock [all_clocks]

set reports $::env(NFE_BUILD)/reports
file mkdir $reports

# detailed routing starts only from a global route with at most 5 units of
# overflow: route 2 (813 overflowed gcells) stalled near 930 violations in
# them, and route 7 cleared grt 35's 5 gcells, each one track over, in its
# first route
set congestion $reports/5_grt_overflow.txt
if {![file exists $congestion]} {
    error "route: $congestion is missing"
}
set file [open $congestion]
lassign [read $file] overflow overflow_cells
close $file
if {![string is integer -strict $overflow] || $overflow > 5} {
    error "route: global route left overflow $overflow in $overflow_cells gcells"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set route_arguments [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
# each detailed route of the whole design takes about an hour at eight
# threads (route 1), so the first one is kept before the antenna rounds
write_db $::env(NFE_BUILD)/5_route_first.odb

# antennas
# each round of diodes is followed by a detailed route, which on route 1
# started again from 24,464 violations (30 minutes). Route 1's rounds put in
# 807, 67 and 13 diodes, the later ones on nets that the reroute had pushed
# over the limit, so diodes go on every net within 30% of it
lassign [antenna_rounds $route_arguments $reports/5_route_antennas.rpt $reports/5_route_drc.rpt] rounds antenna_nets markers
puts "route: $rounds rounds of antenna repair"
puts "route: $markers drc markers, $antenna_nets nets with antenna violations"
global_connect
check_supplies $block
report_design_area

write_db $::env(NFE_BUILD)/5_route.odb
