set input $::env(NFE_BUILD)/1_synth.odb
source flow/load.tcl

# abc buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}
write_verilog $::env(NFE_BUILD)/2_floorplan.v

# core size
# the outline was fixed at the RTL freeze, from 46% utilization of the frozen
# netlist at an aspect of 0.625, and a later RTL change keeps it. Sized from
# the netlist, the 112 flops of the per-macro controls gave build s6 a die of
# 2818.08 x 1772.82 um, over the locked die area.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.48
set row_height 3.78
set core_width 2793.60
set core_height 1746.36

set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells and macros %.0f um2, core %.2f x %.2f um, %.1f%% utilization" $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]

# tracks
# one grid of 0.48 by 0.42 on Metal1 to Metal5 matches the cells' pins, where
# the platform's tracks miss them and slow the router
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

report_design_area
write_db $::env(NFE_BUILD)/2_floorplan.odb
