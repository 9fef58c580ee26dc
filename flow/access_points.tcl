# Access points of the rotated SRAMs' met4 pins, moved straight out of the macros
# The router reached these pin stubs from their ends and ran met4 along the macro edge (run 52: 274 of
# 276 markers). Each access point of such a pin is moved out of the macro by the reach, with a met4
# segment back to the pin's centre that the router draws when it connects there. The router keeps the
# access points that it read, so pin_access and this move run in another session than the route,
# which then runs with -no_pin_access. A point beyond a gcell line lies in another worker than its pin
# (at 1.5 um, 35 pins stayed open with DRT-0206 in a test case), and the east edges of column R lie
# 1.14 um short of one, so the reach is 1.0 um.
proc move_macro_access_points {block reach} {
    set rotated_masters {}
    set rotated 0
    set gcell_lines [[$block getGCellGrid] getGridX]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
        dict set rotated_masters [[$inst getMaster] getName] [[$inst getMaster] getHeight]
        incr rotated
        set box [$inst getBBox]
        foreach {edge direction} [list [$box xMin] -1 [$box xMax] 1] {
            foreach line $gcell_lines {
                set beyond [expr {($line - $edge) * $direction}]
                if {$beyond > 0 && $beyond <= $reach} {
                    error "access points: [$inst getName] has a gcell line [ord::dbu_to_microns $beyond] um beyond its edge, within the reach"
                }
            }
        }
    }

    # In an access point's frame a rotated macro is as wide as the master is tall. Rotated classes
    # give these pins east or west planar access only, upright classes north or south.
    set moved 0
    foreach point [$block getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin eq "NULL" || [[$point getLayer] getName] ne "met4"} continue
        set master [[$mpin getMTerm] getMaster]
        if {![dict exists $rotated_masters [$master getName]]} continue
        set width [dict get $rotated_masters [$master getName]]
        set box [$mpin getBBox]
        set depth [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
        lassign [$point getPoint] x y
        if {[$point hasAccess WEST] && $x >= 0 && $x <= $depth} {
            set centre [expr {$depth / 2}]
            set outside [expr {-$reach}]
            $point addSegment [odb::new_Rect $outside $y $centre $y] 0 1
            $point setAccess 1 WEST
            $point setAccess 0 EAST
        } elseif {[$point hasAccess EAST] && $x >= $width - $depth && $x <= $width} {
            set centre [expr {$width - $depth / 2}]
            set outside [expr {$width + $reach}]
            $point addSegment [odb::new_Rect $centre $y $outside $y] 1 0
            $point setAccess 1 EAST
            $point setAccess 0 WEST
        } else {
            continue
        }
        $point setPoint [odb::new_Point $outside $y]
        $point setAccess 1 NORTH
        $point setAccess 1 SOUTH
        incr moved
    }
    puts "access points: $moved moved out of $rotated rotated macros"
    if {$moved == 0 && $rotated > 0} { error "access points: no access point of a rotated macro was moved" }
    return $moved
}
