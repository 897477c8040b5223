# the design with the kit's cell and sram models and one testbench, built
# by Icarus into build/NAME; a failed build ends the script with LABEL FAIL

proc icarus_build {name top testbench label} {
    global root
    set work [file join $root build $name]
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
        [file join $root $testbench]]

    set image [file join $work $name.vvp]
    if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s $top -o $image {*}$sources 2>@1} message]} {
        puts $message
        puts "$label FAIL: iverilog could not build the design"
        exit 1
    }
    return $image
}
