set_thread_count $::env(NFE_THREADS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# the srams' Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# counted in picofarads, which stops repair_design (RSZ-0169). The flow reads
# a copy with the intended 64 fF.
file mkdir $::env(NFE_BUILD)/lib
foreach sram $srams {
    foreach view {slow_1p08V_125C fast_1p32V_m55C} {
        set source [open $platform/lib/${sram}_$view.lib]
        set text [read $source]
        close $source
        set copy [open $::env(NFE_BUILD)/lib/${sram}_$view.lib w]
        puts -nonewline $copy [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
        close $copy
    }
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $::env(NFE_BUILD)/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(NFE_BUILD)/lib/${sram}_fast_1p32V_m55C.lib
}

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# any warning while the SDC is read, such as a name that matches nothing,
# stops the stage
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
}
read_sdc flow/nfe.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_logged ::sta::sta_warn

source flow/layer_rc.tcl

proc check_constraints {} {
    set report [sta::with_output_to_variable output { check_setup -verbose }]
    if {[string trim $output] ne ""} {
        puts $output
        error "check_setup found unconstrained or unclocked paths"
    }
}

proc check_supplies {block} {
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr floating
            }
        }
    }
    if {$floating} {
        error "$floating supply pins are unconnected"
    }
}
