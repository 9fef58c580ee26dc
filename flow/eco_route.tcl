# ECO, second session: detailed route of the edited block on the stored access points
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set ::clock_tree_built 1

# Edit figures
foreach path [list $out/${eco_stage}_edit.odb $out/reports/${eco_stage}_edit.rpt] {
    if {![file exists $path]} { error "eco_route: $path is missing" }
}
set channel [open $out/reports/${eco_stage}_edit.rpt]
set text [read $channel]
close $channel
set edit [dict create]
foreach name {eco_skipped drc_markers} {
    if {![regexp -line "^$name (\\d+)\$" $text -> value]} { error "eco_route: no $name line in reports/${eco_stage}_edit.rpt" }
    dict set edit $name $value
}
if {[dict get $edit eco_skipped]} {
    file copy -force $out/${eco_input}.odb $out/${eco_stage}.odb
    # The copy keeps the route's date, which make would take for a stale stage.
    file mtime $out/${eco_stage}.odb [clock seconds]
    file copy -force $out/reports/${eco_stage}_edit.rpt $out/reports/${eco_stage}.rpt
    puts "eco_route: the ECO was skipped; ${eco_input}.odb passed on unchanged"
    exit
}
foreach name {antenna_violations repaired_violations cells_added cells_resized cells_removed} {
    if {![regexp -line "^$name (\\d+)\$" $text -> value]} { error "eco_route: no $name line in reports/${eco_stage}_edit.rpt" }
    dict set edit $name $value
}
set start_markers [dict get $edit drc_markers]
set start_antennas [dict get $edit antenna_violations]

# Route
# Each attempt runs in a session of its own that reads the edited database afresh, so that a route
# that stopped leaves no router state behind. The nets that kept their wires are held through the
# router's first three iterations, and only those of the edit are routed (run record 23). A route of
# the whole block from its guides came down no faster (runs 70 and 71), so the wires are kept. The
# router can stop with DRT-1231 (a pin without access point) on a net that the ECO did not touch, as
# run 54 did after 436 s at u_bank1_sample/u_macro/din0[25]. That net's wire is then destroyed and
# the route started again, four times at most; any other error, or a fifth, fails the stage.
# The bound is that of the continued route, because the router's stubborn-tile passes, which start
# once few markers are left, take the last of them (run 72).
set eco_route_iterations 40
proc route_block {input output round} {
    global out eco_route_iterations eco_stage
    file delete $output $out/${eco_stage}_retry.odb
    for {set attempt 1} {1} {incr attempt} {
        set log $out/logs/${eco_stage}_route_${round}_$attempt.log
        set count $out/reports/${eco_stage}_route_markers.txt
        file delete $log $count
        set script [string map [list @INPUT@ $input @OUTPUT@ $output @COUNT@ $count @ITERATIONS@ $eco_route_iterations \
            @DRC@ $out/reports/${eco_stage}_drc.rpt @MAZE@ $out/logs/${eco_stage}_maze.log] {
            read_db @INPUT@
            detailed_route -droute_end_iter @ITERATIONS@ -output_drc @DRC@ -output_maze @MAZE@ -drc_report_iter_step 5 -verbose 1 -no_pin_access
            set markers [drt::detailed_route_num_drvs]
            write_db @OUTPUT@
            set channel [open @COUNT@ w]
            puts $channel "drc_markers $markers"
            close $channel
        }]
        # A session that reads its script from stdin goes on after an error, so only the count that
        # it writes last tells a finished route.
        catch { exec openroad -exit -no_init -threads $::env(THREADS) << $script >& $log }
        set markers ""
        if {[file exists $count]} {
            set channel [open $count]
            regexp -line {^drc_markers (\d+)$} [read $channel] -> markers
            close $channel
        }
        if {$markers ne "" && [file exists $output]} break
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "eco_route: detailed route stopped, round $round, attempt $attempt, see [file tail $log]"
        }
        set script [string map [list @INPUT@ $input @OUTPUT@ $out/${eco_stage}_retry.odb @PIN@ $pin] {
            source $::env(FLOW_DIR)/settings.tcl
            source $::env(FLOW_DIR)/eco_common.tcl
            read_db @INPUT@
            set net [[find_iterm [ord::get_db_block] {@PIN@}] getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "eco_route: the wire of [$net getName] destroyed"
            write_db @OUTPUT@
        }]
        exec openroad -exit -no_init -threads $::env(THREADS) << $script >& $out/logs/${eco_stage}_retry_${round}_$attempt.log
        set input $out/${eco_stage}_retry.odb
        puts "eco_route: DRT-1231 at $pin, round $round, attempt $attempt; the route runs again without that net's wire"
    }
    return $markers
}

# Antenna rounds
# A net that the route took along a new path can break the ratio at a pin that had no diode. After
# each route the check runs on the new wires, diodes go in at the pins over the ratio as in the first
# session, and the nets they join are routed again on their guides, with antenna_rounds routes in all.
set antenna_rounds 3
proc antenna_round {input output round} {
    global out eco_stage
    set report $out/reports/${eco_stage}_antenna_round.txt
    file delete $output $report
    set script [string map [list @INPUT@ $input @OUTPUT@ $output @REPORT@ $report @ROUND@ $round] {
        source $::env(FLOW_DIR)/settings.tcl
        source $::env(FLOW_DIR)/eco_common.tcl
        source $::env(FLOW_DIR)/access_points.tcl
        read_db @INPUT@
        set block [ord::get_db_block]
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set spacers [concat $decap_cells $fill_cells]
        set violations [llength [antenna_nets $out/reports/${eco_stage}_antenna_round_@ROUND@.rpt]]
        set antenna_pins [antenna_pins $out/reports/${eco_stage}_antenna_round_@ROUND@.rpt]
        set diodes 0
        set net_count 0
        if {$violations} {
            set removed_spacers [remove_spacers $block]
            set cells [cell_states $block]
            set pins [net_pins $block]
            set diodes [place_diodes $block $antenna_pins ${eco_prefix}DIODE_@ROUND@_]
            legalize_edit $block $cells
            set diodes [expr {$diodes - [drop_far_diodes $block ${eco_prefix}DIODE_@ROUND@_]}]
            set edited [edited_cells $block $cells]
            restore_spacers $block $removed_spacers $edited
            check_placement
            set net_count [lindex [clear_edited_nets $block $edited $pins] 0]
            pin_access
            move_macro_access_points $block [ord::microns_to_dbu 1.0]
            write_db @OUTPUT@
        }
        set channel [open @REPORT@ w]
        puts $channel "antenna_violations $violations\ndiodes_added $diodes\nnets_to_route $net_count"
        close $channel
    }]
    exec openroad -exit -no_init -threads $::env(THREADS) << $script >& $out/logs/${eco_stage}_antenna_round_$round.log
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach name {antenna_violations diodes_added nets_to_route} {
        if {![regexp -line "^$name (\\d+)\$" $text -> value]} { error "eco_route: no $name line from antenna round $round" }
        dict set figures $name $value
    }
    return $figures
}

set input $out/${eco_stage}_edit.odb
for {set round 1} {1} {incr round} {
    set markers [route_block $input $out/${eco_stage}_routed.odb $round]
    puts "eco_route: route $round ended with $markers markers"
    if {$round == $antenna_rounds} break
    set figures [antenna_round $out/${eco_stage}_routed.odb $out/${eco_stage}_antenna_edit.odb $round]
    puts "eco_route: antenna round $round, [dict get $figures antenna_violations] nets over the ratio,\
        [dict get $figures diodes_added] diodes, [dict get $figures nets_to_route] nets to route"
    if {[dict get $figures diodes_added] == 0} break
    set input $out/${eco_stage}_antenna_edit.odb
}

# Route continued
# A route that still has markers after the rounds is routed on once more in a session of its own,
# as droute_polish.tcl does for the first route.
if {$markers > 0} {
    set markers [route_block $out/${eco_stage}_routed.odb $out/${eco_stage}_continued.odb continued]
    file rename -force $out/${eco_stage}_continued.odb $out/${eco_stage}_routed.odb
    puts "eco_route: continued route ended with $markers markers"
}

read_corners $out/${eco_stage}_routed.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Antennas
# The route's own check on the final wires
set antennas [llength [antenna_nets $out/reports/${eco_stage}_antenna.rpt]]

# Filler and supplies
# Only filler cells close the gaps, because a decap cell's li1 and met1 placed after routing can
# break spacing to the wires. Their prefix tells them from the cells that were put back.
filler_placement $fill_cells -prefix ${eco_prefix}FILLER_
global_connect
check_placement

# Database and extraction
# The database takes its stage name only once the checks below have passed, so that make never
# takes a failed stage's database for a finished one.
write_db $out/${eco_stage}_unchecked.odb
extract_corners $out/${eco_stage}_unchecked.odb $out/${eco_stage}
set electrical [electrical_violations $out/reports/${eco_stage}_electrical.rpt]
set routed [violation_count $electrical]
puts "eco_route: $markers markers, $routed violations extracted against [dict get $edit repaired_violations] on the repair's estimate"

# Reports
report_checks -path_delay max -group_path_count 30 -format end > $out/reports/${eco_stage}_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $out/reports/${eco_stage}_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/reports/${eco_stage}_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $out/reports/${eco_stage}_paths.rpt
report_design_area

set channel [open $out/reports/${eco_stage}_before.rpt]
set lines [lmap line [split [string trim [read $channel]] \n] { string cat before_ $line }]
close $channel
foreach name {cells_added cells_resized cells_removed} { lappend lines "$name [dict get $edit $name]" }
lappend lines "drc_markers_before $start_markers" "drc_markers $markers" \
    "antenna_violations_before $start_antennas" "antenna_violations $antennas"
foreach {check count} $electrical { lappend lines [format "max_%s_violations %d" $check $count] }
write_stage_report $out/reports/${eco_stage}.rpt $lines

# Checks
# The ECO is refused when its route is worse than the one it was given: more DRC markers or more nets
# over the antenna ratio. With route_overflow set to "record" the routed database then goes on
# unchanged, and the report says so; with "stop" the stage fails. Timing and electrical figures are
# reported here and judged at sign-off.
set worse {}
if {$markers > $start_markers} { lappend worse "$markers DRC markers after the ECO, $start_markers before" }
if {$antennas > $start_antennas} { lappend worse "$antennas antenna violations after the ECO, $start_antennas before" }
if {[llength $worse]} {
    if {$route_overflow ne "record"} { error "eco_route: [join $worse {; }]" }
    file copy -force $out/${eco_input}.odb $out/${eco_stage}.odb
    file mtime $out/${eco_stage}.odb [clock seconds]
    set channel [open $out/reports/${eco_stage}.rpt a]
    puts $channel "eco_refused 1"
    close $channel
    puts "eco_route: refused, [join $worse {; }]; ${eco_input}.odb passed on unchanged"
    exit
}
file rename -force $out/${eco_stage}_unchecked.odb $out/${eco_stage}.odb
