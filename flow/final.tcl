set input $::env(NFE_BUILD)/5_route.odb
source flow/load.tcl
source flow/procs.tcl

# names
# the clock tree stage named each delay cell and the net that it drives
# alike (clk_core_delay_N), which Verilog does not allow
set renamed [rename_nets_apart $block]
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
