#!/usr/bin/env tclsh
# reset skew check: the strap and the ring request fields against resets that reach their flops apart

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts icarus_build.tcl]
set image [icarus_build reset_skew reset_skew_tb tests/reset_skew/reset_skew_tb.v "RESET SKEW"]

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
