# writes one line per instance (unit, box in um) for the layout picture
set database $::env(LAYOUT_DATABASE)
set output $::env(LAYOUT_LIST)
read_db $database

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set file [open $output w]

set die [$block getDieArea]
puts $file "die - [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name "."] 0]
    if {[$master isBlock]} {
        set unit macro
    } elseif {![string match "u_*" $unit]} {
        set unit top
    }
    set box [$inst getBBox]
    puts $file "$unit $name [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
close $file
