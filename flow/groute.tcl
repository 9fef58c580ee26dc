# Global routing, timing repair on the routing estimate and antenna repair
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_corners $out/5_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pad_cells 1

proc overflow_markers {path} {
    set markers 0
    if {[file exists $path]} {
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} { incr markers }
        }
        close $channel
    }
    return $markers
}

# Route
# The block still overflows (run 18: a total of 83,343 with 10 extra iterations). With route_overflow
# set to "record" the stage counts the markers and goes on, so that every later stage and sign-off
# see the block; with "stop" it fails here.
file delete {*}[glob -nocomplain $out/reports/6_congestion*.rpt]
set congestion_report $out/reports/6_congestion.rpt
if {$route_overflow eq "record"} {
    global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
        -congestion_report_file $congestion_report
    puts "groute: [overflow_markers $congestion_report] overflow markers recorded in reports/6_congestion.rpt"
} elseif {[catch {global_route -verbose -congestion_report_file $congestion_report} message]} {
    set channel [open $out/reports/6_groute.rpt w]
    puts $channel "overflow_markers [overflow_markers $congestion_report]"
    close $channel
    error "global route overflow: [overflow_markers $congestion_report] markers in reports/6_congestion.rpt ($message)"
}
estimate_parasitics -global_routing
write_stage_report $out/reports/6_groute_before_repair.rpt

# Repair on the routing estimate
set_dont_use [concat $dont_use_cells $clock_buffer_cells $clock_inverter_cells]
if {[overflow_markers $congestion_report] == 0} {
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -setup_margin [dict get $setup_margins groute]
    move_crossing_buffers [ord::get_db_block]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement -max_displacement $legalize_displacement
    check_placement
    set congestion_report $out/reports/6_congestion_repair.rpt
    global_route -end_incremental -congestion_report_file $congestion_report
} else {
    # Rerouting each repaired net through an overflowing grid had not finished the first repair pass
    # after 30 minutes (runs 16 and 18), and that estimate charges nets for detours over the macros.
    # An overflowing block is repaired on the placement estimate instead and then routed again.
    estimate_parasitics -placement
    repair_electrical
    repair_timing -setup -setup_margin [dict get $setup_margins groute]
    move_crossing_buffers [ord::get_db_block]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement -max_displacement $legalize_displacement
    check_placement
    set congestion_report $out/reports/6_congestion_repair.rpt
    global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
        -congestion_report_file $congestion_report
    puts "groute: [overflow_markers $congestion_report] overflow markers after repair"
}

# Antennas
# The margin covers wires that the detailed router makes longer than their guides.
if {[overflow_markers $congestion_report] == 0} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
} else {
    # On the overflowing block the diodes for the SRAM pins found no row beside their pins, and the
    # legalizer stopped the stage (DPL-0036 on 145 diodes, run 18). Jumpers alone fixed none of the
    # 1,453 violations and left no routes for the reports. So the overflowing block is not repaired
    # here, and the nets over the ratio are reported below and judged at sign-off.
    puts "groute: antenna repair left out on an overflowing route"
}
check_placement
check_antennas -report_file $out/reports/6_antenna.rpt

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -format end > $out/reports/6_groute_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $out/reports/6_groute_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/reports/6_groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $out/reports/6_groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_groute_electrical.rpt
report_design_area
write_stage_report $out/reports/6_groute.rpt [list "overflow_markers [overflow_markers $congestion_report]"]

global_connect

# Access to the rotated SRAMs' met4 pins
# On a rotated macro the met4 pin stubs lie across met4's direction, and the router reached each one
# from its end and ran met4 along the macro edge, which left 274 of run 52's 276 markers there. Each
# access point of such a pin is moved straight out of the macro by macro_access_reach, with a met4
# segment back to the pin's centre that the router draws when it connects there. droute.tcl then
# routes with -no_pin_access, in its own session, because the router keeps the access points that it
# read and would otherwise compute them again. A point beyond a gcell line lies in another worker
# than its pin (at 1.5 um, 35 pins stayed open with DRT-0206 in a test case), and the east edges of
# column R lie 1.14 um short of one, so the reach is 1.0 um.
set macro_access_reach [ord::microns_to_dbu 1.0]
set block [ord::get_db_block]
pin_access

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
            if {$beyond > 0 && $beyond <= $macro_access_reach} {
                error "groute: [$inst getName] has a gcell line [ord::dbu_to_microns $beyond] um beyond its edge, within the access reach"
            }
        }
    }
}

# In an access point's frame a rotated macro is as wide as the master is tall. Rotated classes give
# these pins east or west planar access only, upright classes north or south.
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
        set outside [expr {-$macro_access_reach}]
        $point addSegment [odb::new_Rect $outside $y $centre $y] 0 1
        $point setAccess 1 WEST
        $point setAccess 0 EAST
    } elseif {[$point hasAccess EAST] && $x >= $width - $depth && $x <= $width} {
        set centre [expr {$width - $depth / 2}]
        set outside [expr {$width + $macro_access_reach}]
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
puts "groute: $moved access points moved out of $rotated rotated macros"
if {$moved == 0 && $rotated > 0} { error "groute: no access point of a rotated macro was moved" }

write_db $out/6_groute.odb
