# Global routing, timing repair on the routing estimate and antenna repair
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_corners $out/5_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

proc overflow_markers {} {
    global out
    set markers 0
    foreach path [glob -nocomplain $out/reports/6_congestion*.rpt] {
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} { incr markers }
        }
        close $channel
    }
    return $markers
}

# Route
# 475 nets cross column R (the stage-7 words, the trigger outputs, the acquisition controls, column
# R's read chain) through 317 tracks in its gaps and ends, so the route overflows (run 16). With route_overflow set to "record" the stage counts the markers and goes
# on, so that every later stage and sign-off see the block; with "stop" it fails here.
file delete {*}[glob -nocomplain $out/reports/6_congestion*.rpt]
if {$route_overflow eq "record"} {
    global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
        -congestion_report_file $out/reports/6_congestion.rpt
    puts "groute: [overflow_markers] overflow markers recorded in reports/6_congestion.rpt"
} elseif {[catch {global_route -verbose -congestion_report_file $out/reports/6_congestion.rpt} message]} {
    set channel [open $out/reports/6_groute.rpt w]
    puts $channel "overflow_markers [overflow_markers]"
    close $channel
    error "global route overflow: [overflow_markers] markers in reports/6_congestion.rpt ($message)"
}
estimate_parasitics -global_routing
write_stage_report $out/reports/6_groute_before_repair.rpt

# Repair on the routing estimate
set_dont_use [concat $dont_use_cells $clock_buffer_cells $clock_inverter_cells]
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin [dict get $setup_margins groute]
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalize_displacement
check_placement
global_route -end_incremental -congestion_report_file $out/reports/6_congestion_repair.rpt

# Antennas
# The margin covers wires that the detailed router makes longer than their guides.
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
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
write_stage_report $out/reports/6_groute.rpt [list "overflow_markers [overflow_markers]"]

global_connect
write_db $out/6_groute.odb
