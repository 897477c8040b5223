set input $::env(NFE_BUILD)/2_pdn.odb
source flow/load.tcl

# channel density
# the channels between facing macro rows carry the crossbar buses and the
# nets that go round a row, and repair, the clock tree and the sram diodes
# later add about 40,000 um2 of buffers to each (grt 6: channels at 37 to 44%
# after global placement, 58 to 78% after global route). Grt 6 overflowed
# in 717 gcells, most of them in and above channel C east, where unit logic
# that serves no macro had been packed. A partial blockage scales the
# density that global placement allows in a channel: channels A and B keep
# 80% of it, so that the crossbar stays at its banks, and channel C 60%.
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach lower_inst $macros {
    set lower [$lower_inst getBBox]
    foreach upper_inst $macros {
        set upper [$upper_inst getBBox]
        set gap [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]
        if {[$lower xMin] != [$upper xMin] || [$lower xMax] != [$upper xMax] || $gap < 100 || $gap > 250} {
            continue
        }
        set density [expr {[string match u_stage_xbar.* [$lower_inst getName]] ? 80 : 60}]
        set x0 [expr {[$lower xMin] / double($dbu)}]
        set x1 [expr {[$upper xMax] / double($dbu)}]
        set y0 [expr {[$lower yMax] / double($dbu)}]
        set y1 [expr {[$upper yMin] / double($dbu)}]

        # mouths of the hi column's bank channels
        # every net between such a channel and the gap or the east strip
        # turns at its ends, and grt 41 overflowed horizontally only in the
        # first gcell column at either end (59 units in 33 gcells, 1 to 4
        # tracks each). Cells there keep a quarter of the density, so that
        # their pins leave those tracks to the wires.
        if {$density == 80 && [string match *_hi.u_macro [$lower_inst getName]]} {
            set mouth 40.0
            foreach region [list [list $x0 $y0 [expr {$x0 + $mouth}] $y1] [list [expr {$x1 - $mouth}] $y0 $x1 $y1]] {
                create_blockage -region $region -max_density 25
                puts "gpl: channel mouth $region, partial blockage of 25%"
            }
            set x0 [expr {$x0 + $mouth}]
            set x1 [expr {$x1 - $mouth}]
        }
        set region [list $x0 $y0 $x1 $y1]
        create_blockage -region $region -max_density $density
        puts "gpl: channel $region, partial blockage of $density%"
    }
}

# north band beside the cq staging macro
# the macro overhangs the array's west end by 120 um, which narrows the north
# band to 134 um there, and four gcells of grt 19 beside its east end stayed
# one horizontal track over after a hundred congestion passes. Cells there
# keep half the density.
set array_top 0
set cq ""
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set cq $inst
    } else {
        set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
    }
}
if {$cq eq ""} {
    error "gpl: no cq staging macro"
}
set cq_box [$cq getBBox]
set array_x0 [tcl::mathfunc::min {*}[lmap inst $macros {expr {$inst eq $cq ? 1e12 : [[$inst getBBox] xMin]}}]]
set region [list [expr {$array_x0 / double($dbu) - 20.0}] [expr {$array_top / double($dbu) + 10.0}] \
    [expr {[$cq_box xMax] / double($dbu) + 40.0}] [expr {[$cq_box yMin] / double($dbu) - 10.0}]]
create_blockage -region $region -max_density 50
puts "gpl: north band beside the cq macro $region, partial blockage of 50%"

# timing-driven placement is off, because the unstitched scan paths and the
# unbuffered reset and enable trees make its early timing meaningless
global_placement -density 0.55 -pad_left 1 -pad_right 1

# the detailed placer takes any blockage that is not soft as a hard one
# and spent over half an hour moving every cell out of the channels, so the
# partial blockages go once global placement has used them
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# chains
# 0 to 7 take clk_core in eight slices from west to east, 8 clk_sd, 9 clk_ring
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# rows 40 um high, east and west in turn
proc serpentine {flops order} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / 40.0)}] $flop
    }
    set result {}
    set eastward 1
    foreach row [lsort -integer $order [dict keys $rows]] {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend result {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $result
}

# south through the west half and back north through the east half, so that
# both ends lie near the scan pins
proc chain_order {flops} {
    set sorted [lsort -real -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set order [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] -decreasing] \
        [serpentine [lrange $sorted $half end] -increasing]]
    # a synchronizer's first stage must not drive scan_out, so it moves to
    # the head of the chain
    set tries 0
    while {[regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [[lindex $order end 0] getName]] && $tries < [llength $order]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        incr tries
    }
    return $order
}

set dbu [$block getDbUnitsPerMicron]
set domains {clk_core {} clk_sd {} clk_ring {}}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        error "scan: [$inst getName] has no clock from a clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set core_flops [lsort -real -index 1 [dict get $domains clk_core]]
set chains {}
set slice [expr {double([llength $core_flops]) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {round($chain * $slice)}]
    set last [expr {round(($chain + 1) * $slice) - 1}]
    lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $domains clk_sd]]
lappend chains [chain_order [dict get $domains clk_ring]]

# tie and buffer left without loads
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver $iterm
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_dangling $input
    }
}

set chain 0
foreach order $chains {
    if {![llength $order]} {
        error "scan: chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    # scan_out is tied low in the RTL
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dangling $tied

    puts "scan: chain $chain has [llength $order] flops from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
    incr chain
}

check_constraints
report_design_area
write_db $::env(NFE_BUILD)/3_gpl.odb
