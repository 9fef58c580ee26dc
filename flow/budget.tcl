# Floorplan budget: cell area by strip and gap, and the signals that cross each macro column
# usage: CHECK_ODB=placed.odb openroad -exit -no_init flow/budget.tcl

source $::env(FLOW_DIR)/settings.tcl
read_views
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Columns from the database
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set columns [dict create rotated {} upright {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set stance [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90} ? "rotated" : "upright"}]
    set box [$inst getBBox]
    dict lappend columns $stance [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach stance {rotated upright} {
    set boxes [lsort -real -index 1 [dict get $columns $stance]]
    if {[llength $boxes] == 0} { error "no $stance macros" }
    dict set columns $stance $boxes
}
lassign [lindex [dict get $columns rotated] 0] rotated_x0 - rotated_x1
lassign [lindex [dict get $columns upright] 0] upright_x0 - upright_x1

# Places: strips, gaps and column ends, as x0 y0 x1 y1
set places [list [list "strip A" $core_x0 $core_y0 $rotated_x0 $core_y1]]
foreach {stance label x0 x1} [list rotated R $rotated_x0 $rotated_x1 upright U $upright_x0 $upright_x1] {
    set low $core_y0
    set index 0
    foreach box [dict get $columns $stance] {
        lassign $box - bottom - top
        set name [expr {$index == 0 ? "$label south end" : "$label gap $index"}]
        lappend places [list $name $x0 $low $x1 $bottom]
        set low $top
        incr index
    }
    lappend places [list "$label north end" $x0 $low $x1 $core_y1]
    if {$stance eq "rotated"} { lappend places [list "strip B" $rotated_x1 $core_y0 $upright_x0 $core_y1] }
}
if {$core_x1 - $upright_x1 >= 1.0} { lappend places [list "strip E" $upright_x1 $core_y0 $core_x1 $core_y1] }

# Row area of each place, which is where cells can stand
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}
set free [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach place $places {
        lassign $place name x0 y0 x1 y1
        set area [expr {[overlap [um [$box xMin]] [um [$box xMax]] $x0 $x1] * [overlap [um [$box yMin]] [um [$box yMax]] $y0 $y1]}]
        dict set free $name [expr {([dict exists $free $name] ? [dict get $free $name] : 0.0) + $area}]
    }
}

# Cell area by place, by cell centre
set used [dict create]
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    foreach place $places {
        lassign $place name x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        dict set used $name [expr {([dict exists $used $name] ? [dict get $used $name] : 0) + $area}]
        set unit [regsub {^(u_[a-z]+[0-9]*(_[a-z]+)?)/.*} [$inst getName] {\1}]
        if {![string match u_* $unit]} { set unit top }
        set key [list $name $unit]
        dict set units $key [expr {([dict exists $units $key] ? [dict get $units $key] : 0) + $area}]
        break
    }
}

puts "budget: place | size um | row area um2 | cell area um2 | use | largest units"
foreach place $places {
    lassign $place name x0 y0 x1 y1
    set size [expr {[string match "strip*" $name] ? $x1 - $x0 : $y1 - $y0}]
    set row_area [dict get $free $name]
    set cell_area [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
    set largest {}
    dict for {key area} $units {
        if {[lindex $key 0] eq $name} { lappend largest [list [lindex $key 1] $area] }
    }
    set largest [lrange [lsort -real -decreasing -index 1 $largest] 0 2]
    set use [expr {$row_area > 0 ? [format "%.0f%%" [expr {100 * $cell_area / $row_area}]] : "no rows"}]
    puts [format "budget: %s | %.1f | %.0f | %.0f | %s | %s" $name $size $row_area $cell_area $use \
        [join [lmap unit $largest { format "%s %.0f" {*}$unit }] ", "]]
}

# Crossings
# A net crosses a column when it has pins on both sides of it. Each crossing needs one east-west
# track through a gap or round an end of the column. Tracks are met3 at 0.68 um and met1 at 0.34 um,
# and met1 counts half in a place with rows, whose rails and cell pins take the rest.
proc pin_xs {net} {
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return $xs
}
set crossing [dict create R 0 U 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs [pin_xs $net]
    if {[llength $xs] < 2} continue
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {$west < $rotated_x0 && $east > $rotated_x1} { dict incr crossing R }
    if {$west < $upright_x0 && $east > $upright_x1} { dict incr crossing U }
}

set margin_below [expr {$core_y0 - [um [$die yMin]]}]
set margin_above [expr {[um [$die yMax]] - $core_y1}]
puts "budget: column | signals crossing | tracks in gaps and ends | with die margins | use"
foreach label {R U} {
    set tracks 0.0
    foreach place $places {
        lassign $place name x0 y0 x1 y1
        if {![string match "$label *" $name]} continue
        set height [expr {$y1 - $y0 - 2 * $macro_halo}]
        if {$height <= 0} continue
        set rows_share [expr {[dict get $free $name] > 0 ? 0.5 : 1.0}]
        set tracks [expr {$tracks + floor($height / 0.68) + $rows_share * floor($height / 0.34)}]
    }
    set margins [expr {floor(($margin_below + $margin_above) / 0.68) + floor(($margin_below + $margin_above) / 0.34)}]
    set signals [dict get $crossing $label]
    puts [format "budget: %s | %d | %.0f | %.0f | %.0f%%" $label $signals $tracks [expr {$tracks + $margins}] \
        [expr {100.0 * $signals / ($tracks + $margins)}]]
}
