# Detailed route, continued in a session of its own
source $::env(FLOW_DIR)/settings.tcl
read_db $out/7_droute.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
# The router starts its stubborn-tile passes only once few markers are left, and the first route's
# bound stops it just before them (run 67: 35 markers after iteration 12). Read afresh, the routed
# nets keep their wires, and the passes took run 67's database from 35 markers to none in 21
# iterations (1,760 s on 8 threads). The route stops as soon as no marker is left.
set polish_iterations 40
detailed_route -droute_end_iter $polish_iterations -output_drc $out/reports/7_droute_polish_drc.rpt \
    -output_maze $out/logs/7_droute_polish_maze.log -drc_report_iter_step 5 -verbose 1 -no_pin_access

# Antennas and markers
check_antennas -report_file $out/reports/7_droute_polish_antenna.rpt
set text [format "drc_markers %d\nantenna_violations %d\n" [drt::detailed_route_num_drvs] [ant::antenna_violation_count]]
set channel [open $out/reports/7_droute_polish.rpt w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text

write_db $out/7_droute_polish.odb
