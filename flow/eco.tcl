# Timing and electrical repair on the extracted routed block
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1

# Inputs
# The route's own marker count is the bar for the ECO's route, so the stage does not start without it.
foreach path [list $out/7_droute.odb $out/reports/7_droute.rpt] {
    if {![file exists $path]} { error "eco: $path is missing" }
}
set channel [open $out/reports/7_droute.rpt]
set text [read $channel]
close $channel
if {![regexp -line {^drc_markers (\d+)$} $text -> start_markers]} { error "eco: no drc_markers line in reports/7_droute.rpt" }

# Unfinished route
# On a route with many markers, a round re-routes the repaired nets through the same overflow and
# made it worse (run 21: 108,791 markers became 206,682). Above eco_marker_limit, with route_overflow
# set to "record", the stage passes the routed database on unchanged and says so, so that the later
# stages and sign-off still see the block; with "stop" it fails. Run 52's route ended with 276
# markers, all but two at column R's pin stubs, which the ECO's nets do not cross, so a route of that
# kind is repaired; its result is still refused below when it has more markers than its input.
set eco_marker_limit 1000
if {$start_markers > $eco_marker_limit} {
    if {$route_overflow ne "record"} { error "eco: the detailed route has $start_markers markers" }
    file copy -force $out/7_droute.odb $out/7_eco.odb
    set channel [open $out/reports/7_eco.rpt w]
    puts $channel "eco_skipped 1\ndrc_markers $start_markers"
    close $channel
    puts "eco: skipped, the detailed route has $start_markers markers, more than $eco_marker_limit; 7_droute.odb passed on unchanged"
    exit
}
if {$start_markers > 0} {
    puts "eco: the detailed route has $start_markers markers; the ECO runs and is refused if its route has more"
}

read_corners $out/7_droute.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [concat $dont_use_cells $clock_buffer_cells $clock_inverter_cells]

# Nets of the rotated macros' met4 pins
# Their access points were moved out of the macros before the route (groute.tcl), and a route of
# this session computes them again, so a net that it routes anew would go back to the edge wiring
# that left run 52's markers. These nets and the cells on them are kept out of the repair, and the
# flags are taken off again before each database is written.
proc hold_macro_nets {block flag} {
    set nets 0
    set cells 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || [$macro getOrient] ni {R90 R270 MXR90 MYR90}} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set layers [lmap pin [[$iterm getMTerm] getMPins] { [[lindex [$pin getGeometry] 0] getTechLayer] getName }]
            if {"met4" ni $layers} continue
            $net setDoNotTouch $flag
            incr nets
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} continue
                $inst setDoNotTouch $flag
                incr cells
            }
        }
    }
    return [list $nets $cells]
}

# Extraction
# Extraction rewrites the wires that it reads (1.9 million wire entries became 0.45 million on run
# 21's database), so each database is extracted in a session of its own and this one reads only the
# SPEF. Corners, rules and via resistances are those of finish.
proc extract_corners {path prefix} {
    file delete ${prefix}_ss.spef ${prefix}_ff.spef
    set script [string map [list @PATH@ $path @PREFIX@ $prefix] {
        source $::env(FLOW_DIR)/settings.tcl
        read_views
        read_db @PATH@
        set channel [open $platform/rc.tcl]
        set text [read $channel]
        close $channel
        foreach {line cut kohm} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
            [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohm}]
        }
        define_process_corner -ext_model_index 0 X
        foreach {corner rc} {ss max ff min} {
            extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
            write_spef @PREFIX@_$corner.spef
        }
    }]
    exec openroad -exit -no_init -threads $::env(THREADS) << $script >@ stdout 2>@ stderr
    foreach corner {ss ff} {
        if {![file exists ${prefix}_$corner.spef] || [file size ${prefix}_$corner.spef] == 0} {
            error "eco: no SPEF written at $corner for [file tail $path]"
        }
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Figures
proc electrical_violations {path} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set check ""
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
        if {$check ne "" && [string match "*(VIOLATED)" $line]} { dict incr counts $check }
    }
    close $channel
    return $counts
}

proc violation_count {electrical} {
    return [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] + [tcl::mathop::+ {*}[dict values $electrical]]}]
}

proc antenna_nets {path} {
    file delete $path
    check_antennas -report_file $path
    set nets {}
    if {[file exists $path]} {
        set channel [open $path]
        set nets [lmap {line name} [regexp -all -inline -line {^Net: (.*)$} [read $channel]] { set name }]
        close $channel
    }
    if {[llength $nets] != [ant::antenna_violation_count]} {
        error "eco: [llength $nets] nets read from [file tail $path], [ant::antenna_violation_count] violations counted"
    }
    return $nets
}

# Snapshots of cells and net pins
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc edited_cells {block cells} {
    set edited {}
    dict for {name state} [cell_states $block] {
        if {![dict exists $cells $name] || [dict get $cells $name] ne $state} { lappend edited $name }
    }
    return $edited
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] : [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

# Decap and filler cells
# They are taken out before each edit and put back afterwards, except where a new or moved cell then
# stands. Decap cells stood there during routing, so putting them back breaks no spacing.
proc remove_spacers {block} {
    global spacers
    set removed {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $spacers} continue
        lappend removed [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $removed
}

proc restore_spacers {block removed edited} {
    set database [ord::get_db]
    set spans [dict create]
    foreach name $edited {
        set box [[$block findInst $name] getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach spacer $removed {
        lassign $spacer name master x y orient status
        set width [[$database findMaster $master] getWidth]
        set clear 1
        if {[dict exists $spans $y]} {
            foreach span [dict get $spans $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0 }
            }
        }
        if {!$clear} continue
        set inst [odb::dbInst_create $block [$database findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    global_connect
    return $restored
}

# The router can stop with DRT-1231 (a pin without access point) on a net that the ECO did not touch,
# as run 54 did after 436 s at u_bank1_sample/u_macro/din0[25]. That net's wire is then destroyed and
# the route run again, four times at most; any other error, or a fifth, fails the stage.
proc detailed_route_eco {} {
    global out droute_iterations block
    for {set attempt 1} {1} {incr attempt} {
        set log $out/logs/7_eco_route_$attempt.log
        file delete $log
        set failed [catch {
            tee -file $log [list detailed_route -droute_end_iter $droute_iterations -output_drc $out/reports/7_eco_drc.rpt \
                -output_maze $out/logs/7_eco_maze.log -drc_report_iter_step 5 -verbose 1]
        } message]
        if {!$failed} return
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {$message ne "DRT-1231" || $attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "eco: detailed route stopped ($message), attempt $attempt"
        }
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for pin $pin of DRT-1231" }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on pin $pin of DRT-1231" }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "eco: DRT-1231 at $pin, attempt $attempt; the wire of [$net getName] destroyed and the route run again"
    }
}

# Figures before
set spacers [concat $decap_cells $fill_cells]
extract_corners $out/7_droute.odb $out/7_droute
set start_electrical [electrical_violations $out/reports/7_eco_electrical_before.rpt]
write_stage_report $out/reports/7_eco_before.rpt [lmap {check count} $start_electrical { format "max_%s_violations %d" $check $count }]
set start_antennas [antenna_nets $out/reports/7_eco_antenna_before.rpt]
set start_cells [dict filter [cell_states $block] script {name state} { expr {[lindex $state 0] ni $spacers} }]

# A second round runs only when the route has undone part of the first one's repair, that is when
# the extracted block has more violations than the repair left on its own estimate. What the repair
# itself could not mend, another round would not mend either.
set rounds 0
foreach round {1 2} {
    incr rounds
    set removed_spacers [remove_spacers $block]
    set cells [cell_states $block]
    set pins [net_pins $block]
    global_route -start_incremental
    lassign [hold_macro_nets $block 1] held_nets held_cells
    puts "eco: round $round, $held_nets nets of rotated macro pins and $held_cells cells on them held"

    # Repair on the extracted wires
    # The new nets have no parasitics until they are routed (EST-0027), so the repair is optimistic
    # about them.
    repair_electrical
    # A small margin, since these are the parasitics that finish reports.
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin $hold_margin
    set repaired [violation_count [electrical_violations $out/reports/7_eco_electrical_repair.rpt]]

    # New and resized cells legal
    # Every other cell is locked, so that legalization moves only the cells that the repair has placed.
    # Decap and filler cells may abut a tie cell, so its padding is taken off again afterwards.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    pad_cells 1
    detailed_placement -max_displacement $legalize_displacement
    pad_cells 0
    foreach inst $held { $inst setPlacementStatus PLACED }

    set edited [edited_cells $block $cells]
    set restored [restore_spacers $block $removed_spacers $edited]
    check_placement
    puts "eco: round $round, [llength $edited] cells new or moved, [expr {[llength $removed_spacers] - $restored}] of [llength $removed_spacers] decap and filler cells left out"

    # Nets to route again
    # A net is routed again when its pins changed or when one of its cells is new, resized or moved.
    set nets [dict create]
    foreach name $edited {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name list} [net_pins $block] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $list} { dict set nets $name [$block findNet $name] }
    }
    set destroyed 0
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco: round $round, [dict size $nets] nets to route, $destroyed wires destroyed"

    # Route
    # As in global routing, an overflowing block is routed on when route_overflow is "record".
    set congestion [expr {$route_overflow eq "record" ? "-allow_congestion" : ""}]
    global_route -end_incremental {*}$congestion
    detailed_route_eco

    # Antennas
    # Every net over the ratio gets diodes and another route, three times at most, since each costs a
    # whole detailed route. Global routing repairs none while it overflows, so on such a block the
    # nets of the first route are repaired here. A route with more markers than the input's fails
    # the stage below, so no further route is spent on it.
    set antenna_rounds 0
    while 1 {
        set over [antenna_nets $out/reports/7_eco_antenna.rpt]
        set new [lmap name $over { expr {$name in $start_antennas ? [continue] : $name} }]
        puts "eco: round $round, [llength $over] antenna violations, [llength $new] new"
        if {![llength $over] || $antenna_rounds == 3 || [drt::detailed_route_num_drvs] > $start_markers} break
        set removed_spacers [remove_spacers $block]
        set placed [cell_states $block]
        # One iteration, as the repair asks for on a detailed route (GRT-0121).
        repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
        restore_spacers $block $removed_spacers [edited_cells $block $placed]
        check_placement
        detailed_route_eco
        incr antenna_rounds
    }
    set markers [drt::detailed_route_num_drvs]
    set antennas [ant::antenna_violation_count]

    # Filler and supplies
    # Only filler cells close the gaps, because a decap cell's li1 and met1 placed after routing can
    # break spacing to the wires. Their prefix tells them from the cells that were put back.
    filler_placement $fill_cells -prefix ECO_FILLER_
    global_connect
    check_placement

    # Database and extraction
    # The database takes its stage name only once the checks below have passed, so that make never
    # takes a failed stage's database for a finished one.
    hold_macro_nets $block 0
    write_db $out/7_eco_unchecked.odb
    extract_corners $out/7_eco_unchecked.odb $out/7_eco
    set electrical [electrical_violations $out/reports/7_eco_electrical.rpt]
    set routed [violation_count $electrical]
    puts "eco: round $round, $markers markers, $routed violations extracted against $repaired on the repair's estimate"
    if {$routed <= $repaired || $markers > $start_markers || $antennas > [llength $start_antennas]} break
}

# Reports
report_checks -path_delay max -group_path_count 30 -format end > $out/reports/7_eco_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $out/reports/7_eco_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/reports/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $out/reports/7_eco_paths.rpt
report_design_area

set channel [open $out/reports/7_eco_before.rpt]
set lines [lmap line [split [string trim [read $channel]] \n] { string cat before_ $line }]
close $channel
set final_cells [dict filter [cell_states $block] script {name state} { expr {[lindex $state 0] ni $spacers} }]
set added 0
set resized 0
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $start_cells] { expr {[dict exists $final_cells $name] ? [continue] : $name} }]]
lappend lines "eco_rounds $rounds" "cells_added $added" "cells_resized $resized" "cells_removed $removed" \
    "drc_markers_before $start_markers" "drc_markers $markers" \
    "antenna_violations_before [llength $start_antennas]" "antenna_violations $antennas"
foreach {check count} $electrical { lappend lines [format "max_%s_violations %d" $check $count] }
write_stage_report $out/reports/7_eco.rpt $lines

# Checks
# The ECO is refused when its route is worse than the one it was given: more DRC markers or more nets
# over the antenna ratio. With route_overflow set to "record" the routed database then goes on
# unchanged, as on an unfinished route, and the report says so; with "stop" the stage fails. Timing
# and electrical figures are reported here and judged at sign-off.
set worse {}
if {$markers > $start_markers} { lappend worse "$markers DRC markers after the ECO, $start_markers before" }
if {$antennas > [llength $start_antennas]} { lappend worse "$antennas antenna violations after the ECO, [llength $start_antennas] before" }
if {[llength $worse]} {
    if {$route_overflow ne "record"} { error "eco: [join $worse {; }]" }
    file copy -force $out/7_droute.odb $out/7_eco.odb
    set channel [open $out/reports/7_eco.rpt a]
    puts $channel "eco_refused 1"
    close $channel
    puts "eco: refused, [join $worse {; }]; 7_droute.odb passed on unchanged"
    exit
}
file rename -force $out/7_eco_unchecked.odb $out/7_eco.odb
