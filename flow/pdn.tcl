set input $::env(NFE_BUILD)/2_scan.odb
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
# the rails reach TopMetal1 through via stacks, so the Metal5 stripes, which
# run parallel to them, are narrow and centred between two rails. Wider or
# rail-aligned stripes block the stacks and pdngen stops with PDN-0179.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 60.48 -offset 31.63 -spacing 25.46
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# VDD! covers only the lower third of the macro on Metal4, so each net has a
# strap every 20 um. Horizontal signal wires cross the array on Metal5 alone,
# and straps every 10 um took 40% of it there.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# floating supplies
check_supplies $block
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(NFE_BUILD)/reports/pdn_$net.rpt
}

write_db $::env(NFE_BUILD)/2_pdn.odb
