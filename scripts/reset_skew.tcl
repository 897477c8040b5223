#!/usr/bin/env tclsh
# reset skew check: the strap and the ring request fields against resets that reach their flops apart

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file join $root build reset_skew]
set rtl [file join $root rtl]
if {[info exists ::env(NFE_RTL_DIR)]} {
    set rtl $::env(NFE_RTL_DIR)
}
file mkdir $work

set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
set sources [list \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $cells \
    [file join [file dirname $cells] sg13g2_udp.v] \
    {*}[lsort [glob [file join $rtl *.v]]] \
    [file join $root tests reset_skew reset_skew_tb.v]]

set image [file join $work reset_skew.vvp]
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s reset_skew_tb -o $image {*}$sources 2>@1} message]} {
    puts $message
    puts "RESET SKEW FAIL: iverilog could not build the design"
    exit 1
}

if {[catch {exec timeout 600 vvp -n $image 2>@1} output]} {
    puts $output
    puts "RESET SKEW FAIL: simulation did not finish"
    exit 1
}
puts $output
if {![regexp -line {^RESET SKEW PASS$} $output] || [regexp -line {^RESET SKEW FAIL} $output]} {
    puts "RESET SKEW FAIL"
    exit 1
}
