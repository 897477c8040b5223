set input $::env(NFE_BUILD)/2_floorplan.odb
source flow/load.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# find the srams
set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
proc find_macro {macros name} {
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: expected one instance $name, found [llength $found]"
    }
    return [lindex $found 0]
}
if {[llength $macros] != 13} {
    error "macros: expected 13 srams, found [llength $macros]"
}

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# array of twelve
set bank [find_macro $macros bank0_lo]
set width [expr {[[$bank getMaster] getWidth] / double($dbu)}]
set height [expr {[[$bank getMaster] getHeight] / double($dbu)}]
# north-south wires cannot cross a macro row, where Metal1 to Metal3 are
# blocked and Metal4 is 91% obstructed, so every net between two channels or
# from the east strip runs through the gap between the columns or the east
# strip. At 40 and 160 um, with cells in the gap, these overflowed global
# routing on Metal4.
# Channels A and C are 200 um high. At 170 um their east halves overflowed
# horizontally across their whole height in every global route of the
# current RTL (grt 13: 262 of 372, each gcell row short by 1 to 3 of its 25
# tracks), while channel B, at the same height, had almost none.
# Channel C is 230 um. At 200 um every gcell left over after repair in grt
# 20 (11 units in 9) lay in the first gcell column of its east half, where
# the nets that cross the gap and those that turn into it down or up meet:
# about 800 gcell rows of horizontal guides cross x = 1796 um there against
# about 360 in the middle of the gap. At 215 um one unit was left there
# (grt 25). The backs of neighbouring pairs hold no pin and no cell, and
# give up 15 um each to it (15 um still clears both halos of 10 um with the
# blockage between them).
# Channel B is 200 um. Once each read port held two entries a bank, the
# west and east ends of its hi half overflowed horizontally at 170 um (grt
# 41: 34 of 59 units). The 30 um come from the south band, and the north
# band keeps the 202 um that the CQ staging macro needs beside it.
set east_strip 240.0
set column_gap 320.0
set channels {200.0 200.0 230.0}
set back_gap 15.0
set north_band 201.84
set hi_x [snap [expr {$core_x1 - $east_strip - $width}] 0 $site_width]
set lo_x [snap [expr {$hi_x - $column_gap - $width}] 0 $site_width]
set stack [expr {6 * $height + [tcl::mathop::+ {*}$channels] + 2 * $back_gap}]
set y [expr {$core_y1 - $north_band - $stack}]

# the pins are on the bottom edge, so MX faces them north and R0 south
set rows {
    bank0     MX
    bank1     R0
    bank2     MX
    bank3     R0
    cmd_store MX
    prp_cache R0
}
set row_y {}
set channel_index 0
foreach {name orient} $rows {
    set row_bottom [snap $y $core_y0 $row_height]
    lappend row_y $row_bottom
    foreach {half x} [list lo $lo_x hi $hi_x] {
        set inst [find_macro $macros ${name}_$half]
        place_macro -exact -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orient
    }
    if {$orient eq "MX"} {
        set y [expr {$y + $height + [lindex $channels $channel_index]}]
        incr channel_index
    } else {
        set y [expr {$y + $height + $back_gap}]
    }
}

# cq staging
set cq [find_macro $macros cq_stage]
set cq_height [expr {[[$cq getMaster] getHeight] / double($dbu)}]
set cq_y [snap [expr {$core_y1 - $cq_height}] $core_y0 $row_height]
if {$cq_y + $cq_height > $core_y1} {
    set cq_y [expr {$cq_y - $row_height}]
}
place_macro -exact -macro_name [$cq getName] -location [list $core_x0 $cq_y] -orientation R0

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# keep-outs
# rows stop 20 um beside a macro, which leaves 120 um of rows in the gap
# between the columns. The gaps between the backs of neighbouring pairs are
# blocked because cells there could only be reached around the array.
set halo_x 20.0
set halo_y 10.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach {lower upper} {1 2 3 4} {
    set gap_y0 [expr {[lindex $row_y $lower] + $height}]
    set gap_y1 [lindex $row_y $upper]
    odb::dbBlockage_create $block \
        [expr {round(($lo_x - $halo_x) * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
        [expr {round(($hi_x + $width + $halo_x) * $dbu)}] [expr {round($gap_y1 * $dbu)}]
}

# the gap between the columns is kept for wires
# about 1,500 nets cross each pair of macro rows, and the gap is their
# shortest way round
set array_y0 [lindex $row_y 0]
set array_y1 [expr {[lindex $row_y end] + $height}]
odb::dbBlockage_create $block \
    [expr {round(($lo_x + $width) * $dbu)}] [expr {round(($array_y0 - $halo_y) * $dbu)}] \
    [expr {round($hi_x * $dbu)}] [expr {round(($array_y1 + $halo_y) * $dbu)}]

# macro legality, check_placement follows in the place stage
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % round($site_width * $dbu) != 0} {
        error "macros: [$inst getName] is off the site grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}
report_design_area
write_db $::env(NFE_BUILD)/2_macros.odb
