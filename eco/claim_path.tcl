set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $platform/${sram}_slow_1p08V_125C.lib
}
read_verilog $::env(CLAIM_NETLIST)
link_design $::env(CLAIM_TOP)

# no wires, so that only the claim's own gates count
set_wire_load_model -name Zero

# the whole block takes the flow's constraints. slot_mgr alone takes those of
# the core clock from them, on its own clock port, which is all that a path
# between its registers sees.
if {$::env(CLAIM_TOP) eq "nfe"} {
    read_sdc flow/nfe.sdc
    set prefix u_slot_mgr.*
} else {
    create_clock -name clk_core -period 7.5 [get_ports clk]
    set_clock_uncertainty -setup 0.25 [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
    set prefix *
}

# the claim starts and ends at the registers of slot_mgr
set claim {}
foreach register [all_registers] {
    if {[string match $prefix [get_full_name $register]]} {
        lappend claim $register
    }
}
if {[llength $claim] == 0} {
    error "claim_path: no register of slot_mgr in $::env(CLAIM_NETLIST)"
}

proc path_line {path_end} {
    set start [[[[$path_end path] start_path] pin] instance]
    set end [$path_end pin]
    return [format "start %s end %s arrival %.3f slack %.3f" [get_full_name $start] [get_full_name [$end instance]] \
        [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end slack] * 1e9}]]
}

set result [open $::env(CLAIM_RESULT) w]
set worst [find_timing_paths -from $claim -to $claim -path_delay max]
puts $result "worst [path_line $worst]"
report_checks -from $claim -to $claim -path_delay max -fields {fanout} -digits 3

# the worst path of another netlist, between the same two registers here
if {[info exists ::env(CLAIM_SAME)]} {
    set source [open $::env(CLAIM_SAME)]
    regexp {start (\S+) end (\S+)} [read $source] -> from to
    close $source
    set same [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max]
    if {[llength $same] == 0} {
        error "claim_path: no path from $from to $to"
    }
    puts $result "same [path_line $same]"
}
close $result
