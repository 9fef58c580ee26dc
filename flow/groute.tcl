# Global routing, timing repair on the routing estimate and antenna repair
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/access_points.tcl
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

# The macro rows are set against the gcell pitch, which the router chooses itself.
set gcell_rows [[[ord::get_db_block] getGCellGrid] getGridY]
set gcell_pitch [ord::dbu_to_microns [expr {[lindex $gcell_rows 2] - [lindex $gcell_rows 1]}]]
if {abs($gcell_pitch - $top_edge_pitch) > 0.001} {
    error "groute: the gcell pitch is $gcell_pitch um, and the floorplan assumed $top_edge_pitch um"
}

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

    # Setup on the routing estimate
    # The route sends some of the repaired wires round strip B's full parts and column R, which the
    # placement estimate cannot see: run 80's global route read -0.388 ns on the routing estimate.
    # Setup repair alone on that estimate, without the incremental router, put in 48 buffers and
    # took it to -0.037 ns, and the route after it had 240 overflow markers against 214 (run 87).
    # The electrical repair on that estimate put in 352 buffers, and the overflow markers rose to
    # 483 (run 86).
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin [dict get $setup_margins groute]
    move_crossing_buffers [ord::get_db_block]
    detailed_placement -max_displacement $legalize_displacement
    check_placement
    set congestion_report $out/reports/6_congestion_timing.rpt
    global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
        -congestion_report_file $congestion_report
    puts "groute: [overflow_markers $congestion_report] overflow markers after the setup repair on the routing estimate"
}

# Antennas
# The margin covers wires that the detailed router makes longer than their guides. On a route that
# still overflows, the repair inserts jumpers only, which add no cells. Its diodes crowded the
# fullest spots there: on run 61's tree, repaired to the rule's own ratio, 626 of its 2,562 diodes
# stood in strip B's south end, and the detailed route had 5,298 markers after iteration 4, against
# 2,309 on the same tree without them (run 62). The ECO places diodes on the detailed route's wires.
check_antennas -report_file $out/reports/6_antenna_before.rpt
set antennas_before [ant::antenna_violation_count]
if {[overflow_markers $congestion_report] == 0} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
} else {
    repair_antennas $diode_cell -jumper_only -allow_congestion -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
}
check_placement
check_antennas -report_file $out/reports/6_antenna.rpt
puts "groute: $antennas_before antenna violations before repair, [ant::antenna_violation_count] after"

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -format end > $out/reports/6_groute_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $out/reports/6_groute_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/reports/6_groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $out/reports/6_groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_groute_electrical.rpt
report_design_area
write_stage_report $out/reports/6_groute.rpt [list "overflow_markers [overflow_markers $congestion_report]" \
    "antenna_violations_before_repair $antennas_before" "antenna_violations [ant::antenna_violation_count]"]

global_connect

# Access to the rotated SRAMs' met4 pins
# droute.tcl routes with -no_pin_access in its own session, on the points moved here.
pin_access
move_macro_access_points [ord::get_db_block] [ord::microns_to_dbu 1.0]

write_db $out/6_groute.odb
