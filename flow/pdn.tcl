set input build/nfe/2_scan.odb
source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 stripes are the block's supply pins. TopMetal2 stays free for
# the chip's own straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 60.48 -offset 30.24
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# The srams bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5
# straps 10 um apart cross every one of them, within the lower third of the
# macro where VDD! ends.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin must reach the block pins, so a floating one stops here.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file build/nfe/reports/pdn_$net.rpt
}

write_db build/nfe/2_pdn.odb
