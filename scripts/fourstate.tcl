#!/usr/bin/env tclsh
# four-state reset check: no control output of nfe is unknown after reset, in either mode

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts icarus_build.tcl]
set image [icarus_build fourstate fourstate_tb tests/fourstate/fourstate_tb.v "FOURSTATE"]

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
