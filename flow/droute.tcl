# Decap and filler cells, and detailed routing
source $::env(FLOW_DIR)/settings.tcl
read_checkpoint $out/6_groute.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# Decap and filler
# Decap cells go in before detailed routing, because their li1 and met1 placed after it can break
# spacing to routed wires. The filler cells go in with them, since the placer must close every gap
# and no decap cell is narrower than three sites.
filler_placement [concat $decap_cells $fill_cells] -prefix FILLER_
global_connect
check_placement

# Route
# The access points are those that groute.tcl computed and moved.
detailed_route -droute_end_iter $droute_iterations -output_drc $out/reports/7_droute_drc.rpt -output_maze $out/logs/7_droute_maze.log \
    -drc_report_iter_step 5 -verbose 1 -no_pin_access

# Antennas and markers
check_antennas -report_file $out/reports/7_antenna.rpt
set text [format "drc_markers %d\nantenna_violations %d\n" [drt::detailed_route_num_drvs] [ant::antenna_violation_count]]
set channel [open $out/reports/7_droute.rpt w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text

write_db $out/7_droute.odb
