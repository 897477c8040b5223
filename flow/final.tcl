set input $::env(NFE_BUILD)/5_route.odb
source flow/load.tcl

# names
# the clock tree stage named each delay cell and the net that it drives
# alike (clk_core_delay_N), which a database allows and Verilog does not, so
# every net that shares a name with an instance gets the suffix _net
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

# filler
# no decap cells, which break spacing to wires routed before them
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies $block
report_design_area

write_db $::env(NFE_BUILD)/6_final.odb
write_def $::env(NFE_BUILD)/6_final.def
write_verilog -remove_cells $fillers $::env(NFE_BUILD)/6_final.v
