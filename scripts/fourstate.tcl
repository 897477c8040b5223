#!/usr/bin/env tclsh
# four-state reset check: no control output of nfe is unknown after reset, in either mode

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file join $root build fourstate]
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
    [file join $root tests fourstate fourstate_tb.v]]

set image [file join $work fourstate.vvp]
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o $image {*}$sources 2>@1} message]} {
    puts $message
    puts "FOURSTATE FAIL: iverilog could not build the design"
    exit 1
}

set failed 0
foreach mode {1 0} {
    if {[catch {exec timeout 300 vvp -n $image +mode_nvme=$mode 2>@1} output]} {
        puts $output
        puts "FOURSTATE FAIL: simulation of mode_nvme=$mode did not finish"
        set failed 1
        continue
    }
    puts $output
    if {![regexp -line {^FOURSTATE PASS mode_nvme=} $output]} {
        set failed 1
    }
}

if {$failed} {
    puts "FOURSTATE FAIL"
    exit 1
}
puts "FOURSTATE PASS"
