source /opt/signoff/sdc.tcl

# sign-off sets the mode to func or shift. The flow leaves it unset and
# times the functional clocks with scan_en and scan_mode free, so that hold
# repair also sees the shift paths.
set mode flow
foreach name {NFE_MODE SIGNOFF_MODE} {
    if {$mode eq "flow" && [info exists ::env($name)]} {
        set mode $::env($name)
    }
}
if {$mode ni {flow func shift}} {
    error "nfe.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set period(clk_core) 40.0
    set period(clk_sd) 40.0
    set period(clk_ring) 40.0
} else {
    set period(clk_core) 7.5
    set period(clk_sd) 10.0
    set period(clk_ring) 40.0
}
foreach clock {clk_core clk_sd clk_ring} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
if {$mode eq "func"} {
    # functional operation holds scan_en and scan_mode low
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
    # shift holds both high, with the reset bypass on
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports -filter "direction == output" pcie_*]
set_load 0.020 [get_ports -filter "direction == output" be_*]
set_load 0.015 [get_ports -filter "direction == output" sd_*]
set_load 0.010 [get_ports -filter "direction == output" ring_*]
set_load 0.010 [get_ports scan_out*]

# port reference, the ideal clock before the tree
foreach clock {clk_core clk_sd clk_ring} {
    set arrival($clock) [at_mean_arrival $clock]
}

# pcie, west edge
set pcie_in [get_ports -filter "direction == input" pcie_*]
set pcie_out [get_ports -filter "direction == output" pcie_*]
set_input_delay {*}$arrival(clk_core) -max 2.6 $pcie_in
set_input_delay {*}$arrival(clk_core) -min 0.0 $pcie_in
set_output_delay {*}$arrival(clk_core) -max 2.6 $pcie_out
set_output_delay {*}$arrival(clk_core) -min 0.0 $pcie_out

# flash back end, east edge
set be_in [get_ports -filter "direction == input" be_*]
set be_out [get_ports -filter "direction == output" be_*]
set_input_delay {*}$arrival(clk_core) -max 3.4 $be_in
set_input_delay {*}$arrival(clk_core) -min 0.0 $be_in
set_output_delay {*}$arrival(clk_core) -max 3.4 $be_out
set_output_delay {*}$arrival(clk_core) -min 0.0 $be_out

# sd link, south edge
set sd_in [get_ports -filter "direction == input" sd_*]
set sd_out [get_ports -filter "direction == output" sd_*]
set_input_delay {*}$arrival(clk_sd) -max 4.0 $sd_in
set_input_delay {*}$arrival(clk_sd) -min 0.0 $sd_in
set_output_delay {*}$arrival(clk_sd) -max 4.0 $sd_out
set_output_delay {*}$arrival(clk_sd) -min 0.0 $sd_out

# register ring, north edge
set ring_in [get_ports -filter "direction == input" ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$arrival(clk_ring) -max 16.0 $ring_in
set_input_delay {*}$arrival(clk_ring) -min 0.0 $ring_in
set_output_delay {*}$arrival(clk_ring) -max 16.0 $ring_out
set_output_delay {*}$arrival(clk_ring) -min 0.0 $ring_out

# scan, north edge
# every scan port gets 40% of its chain clock's period. That is the 16 ns
# shift budget at 40 ns, and leaves the flow a reachable budget at 7.5 ns.
set scan_budget(clk_core) [expr {0.4 * $period(clk_core)}]
set scan_budget(clk_sd) [expr {0.4 * $period(clk_sd)}]
set scan_budget(clk_ring) [expr {0.4 * $period(clk_ring)}]
set_input_delay {*}$arrival(clk_core) -max $scan_budget(clk_core) [get_ports {scan_en scan_mode}]
set_input_delay {*}$arrival(clk_core) -min 0.0 [get_ports {scan_en scan_mode}]
for {set chain 0} {$chain < 10} {incr chain} {
    if {$chain < 8} {
        set clock clk_core
    } elseif {$chain == 8} {
        set clock clk_sd
    } else {
        set clock clk_ring
    }
    set_input_delay {*}$arrival($clock) -max $scan_budget($clock) [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival($clock) -max $scan_budget($clock) [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
# each takes its own domain's clock only to become a timed start point, at
# the clock's ideal edge. They have no port budget, so they do not count from
# the mean clock arrival: with that reference the bound below also took the
# reference register's clock latency (2.78 ns on route 3) out of the 7.5 ns,
# and the reset trees had 4.3 ns to reach 15,059 reset pins in shift.
set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n mode_nvme}]
set_input_delay -clock clk_sd 0.0 [get_ports rst_sd_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set async_in [get_ports {rst_core_n rst_sd_n rst_ring_n mode_nvme}]
# resets and the mode strap enter two-flop synchronizers (in shift, the reset
# bypass too), so only the wire is bounded, to one core period
set_max_delay -ignore_clock_latency 7.5 -from $async_in
# no hold relation exists with an unclocked strap or reset
set_false_path -hold -from $async_in

# scan control in the flow
if {$mode eq "flow"} {
    # scan_en and scan_mode are constant in both sign-off modes. The flow
    # bounds them to the 24 ns of a shift cycle that the port budget leaves,
    # so that repair does not build their trees for one core period.
    set_max_delay -ignore_clock_latency 24.0 -from [get_ports {scan_en scan_mode}]
    # they switch only between shift and capture, which sign-off does not time
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# clock domain crossings
foreach {launch capture} {clk_core clk_sd clk_sd clk_core clk_core clk_ring clk_ring clk_core} {
    # the clocks are asynchronous and every crossing lands in a synchronizer
    # or in a word held until a synchronized handshake, so the delay is
    # bounded to one core period to keep Gray bits and held words together
    set_max_delay -ignore_clock_latency 7.5 -from [get_clocks $launch] -to [get_clocks $capture]
    # hold between unrelated clocks has no meaning, the bound above stays
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
