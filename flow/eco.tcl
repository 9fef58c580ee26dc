# ECO, first session: timing and electrical repair on the extracted routed block
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/access_points.tcl
set ::clock_tree_built 1

# Inputs
# The route's own marker count is the bar for the ECO's route, so the stage does not start without it.
foreach path [list $out/${eco_input}.odb $out/reports/${eco_input}.rpt] {
    if {![file exists $path]} { error "eco: $path is missing" }
}
set channel [open $out/reports/${eco_input}.rpt]
set text [read $channel]
close $channel
if {![regexp -line {^drc_markers (\d+)$} $text -> start_markers]} { error "eco: no drc_markers line in reports/${eco_input}.rpt" }

# Unfinished route
# On a route with many markers, the ECO re-routes the repaired nets through the same overflow and
# made it worse (run 21: 108,791 markers became 206,682). Above eco_marker_limit, with route_overflow
# set to "record", both sessions pass the routed database on unchanged and say so, so that the later
# stages and sign-off still see the block; with "stop" the stage fails. A route with few markers is
# repaired, and the second session refuses the result when its route has more markers than its input.
set eco_marker_limit 1000
file delete $out/${eco_stage}_edit.odb $out/reports/${eco_stage}_edit.rpt
if {$start_markers > $eco_marker_limit} {
    if {$route_overflow ne "record"} { error "eco: the detailed route has $start_markers markers" }
    set channel [open $out/reports/${eco_stage}_edit.rpt w]
    puts $channel "eco_skipped 1\ndrc_markers $start_markers"
    close $channel
    file copy -force $out/${eco_input}.odb $out/${eco_stage}_edit.odb
    # The copy keeps the route's date, which make would take for a stale stage.
    file mtime $out/${eco_stage}_edit.odb [clock seconds]
    puts "eco: skipped, the detailed route has $start_markers markers, more than $eco_marker_limit"
    exit
}

read_corners $out/${eco_input}.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [concat $dont_use_cells $clock_buffer_cells $clock_inverter_cells]

# Figures before
set spacers [concat $decap_cells $fill_cells]
extract_corners $out/${eco_input}.odb $out/${eco_input}
set start_electrical [electrical_violations $out/reports/${eco_stage}_electrical_before.rpt]
write_stage_report $out/reports/${eco_stage}_before.rpt [lmap {check count} $start_electrical { format "max_%s_violations %d" $check $count }]
set start_antennas [antenna_nets $out/reports/${eco_stage}_antenna_before.rpt]
set start_antenna_pins [antenna_pins $out/reports/${eco_stage}_antenna_before.rpt]
set start_cells [dict filter [cell_states $block] script {name state} { expr {[lindex $state 0] ni $spacers} }]

set removed_spacers [remove_spacers $block]
set cells [cell_states $block]
set pins [net_pins $block]
global_route -start_incremental

# Clock branches
# The aim leaves 0.15 ns of the skew target for the ECO's route and for sign-off's extraction.
set clock_skew_aim 0.45
lassign [balance_clock_branches $block core_clk $clock_skew_aim] clock_steps clock_skew

# Clock sinks
# Neither repair may resize a register, latch or clock gate. In run 76 the slew repair resized a
# trig_count port register, legalization moved it 84 um, and its clock net came back 1,019 um long
# where it had been 141 um, which broke the clock slew, the port skew and the skew target. Their
# masters are kept out of use rather than the cells held, since the repairs must still buffer the
# nets into their data pins and into the macros.
set sequential_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(s|se|e)?d(f|lx|lr|lclkp)} [$master getName]]} {
            lappend sequential_masters [$master getName]
        }
    }
}
set sequential_masters [lsort -unique $sequential_masters]
set_dont_use $sequential_masters
puts "eco: [llength $sequential_masters] register, latch and clock-gate cells kept out of the repairs"

# Slew and capacitance repair
# Only the nets over the SDC's slew limit or a capacitance or fanout limit are repaired, and every
# other signal net is held. On run 72's extracted block 145 din0 nets in strip B stood over the
# run-time SRAM view's 0.25 ns aim and none over the SDC's 0.75 ns, which is the limit at sign-off.
# The repair of every net put 259 buffers and 220 resized cells in, many of them in strip B's south
# end, and that route did not converge (run 71: 3,621 markers after iteration 7).
set sdc_max_slew 0.75
set electrical_nets [electrical_nets $block $out/reports/${eco_stage}_electrical_before.rpt $sdc_max_slew]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $electrical_nets [$net getName]]} continue
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# The repair sizes its buffers for nets that have no wire yet, and the route then gives them the
# wire. The buffers below buf_6 are kept out of it: after a second round on run 80's route (run 88),
# 20 of the 23 capacitance misses were clkbuf_1 outputs of the repair, at up to 0.26 pF against 0.08.
# The delay cells are kept out too, since without the small buffers the repair took them for its
# buffers and sized buf_1 cells into them (run 84: 7 clkdlybuf4s18_2 inserted, 7 buf_1 resized).
set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkbuf_1}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(clkdlybuf4s|dlygate4sd|dlymetal6s)} [$master getName]]} {
            lappend small_buffers [$master getName]
        }
    }
}
set small_buffers [lsort -unique $small_buffers]
set_dont_use $small_buffers
repair_electrical
unset_dont_use $small_buffers
foreach net $held_nets { $net setDoNotTouch 0 }
puts "eco: [dict size $electrical_nets] nets with electrical misses repaired"

# Timing repair on the extracted wires
# The new nets have no parasitics until they are routed (EST-0027), so the repair is optimistic
# about them. A small setup margin, since these are the parasitics that finish reports.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
set repaired [violation_count [electrical_violations $out/reports/${eco_stage}_electrical_repair.rpt]]

# New and resized cells legal
legalize_edit $block $cells
set edited [edited_cells $block $cells]

# Nets to route again
lassign [clear_edited_nets $block $edited $pins] net_count destroyed
puts "eco: [llength $edited] cells new or moved, $net_count nets to route, $destroyed wires destroyed"

# Guides
# As in global routing, an overflowing block is routed on when route_overflow is "record".
set congestion [expr {$route_overflow eq "record" ? "-allow_congestion" : ""}]
global_route -end_incremental {*}$congestion

# Antenna diodes
# Diodes go in at the pins over the ratio on the routed wires, and the nets they join are routed
# again on their guides from the global route, which the incremental global route would otherwise
# replace. With new guides the 576 antenna nets of run 72 came back 49% longer in all, one of them
# 716 um long before and 2,930 um after, and setup fell to -0.86 ns (run 74). On their old guides
# they came back 2% longer. repair_antennas gave the same 657 pins 2,015 diodes, and with run 70's
# 1,999 the route after the edit did not converge.
set diode_cells [cell_states $block]
set diode_pins [net_pins $block]
set diodes [place_diodes $block $start_antenna_pins ${eco_prefix}DIODE_]
legalize_edit $block $diode_cells
set dropped [drop_far_diodes $block ${eco_prefix}DIODE_]
set diode_edited [edited_cells $block $diode_cells]
lassign [clear_edited_nets $block $diode_edited $diode_pins] diode_nets destroyed
puts "eco: $diodes diodes at the pins over the antenna ratio, $dropped of them too far and taken out, $diode_nets nets to route on their guides"

set edited [lsort -unique [concat $edited $diode_edited]]
set restored [restore_spacers $block $removed_spacers $edited]
check_placement
puts "eco: [expr {[llength $removed_spacers] - $restored}] of [llength $removed_spacers] decap and filler cells left out"

# Access points
# The new and resized cells need access points, and pin_access gives every pin new ones, so the
# rotated macros' points are moved out again as in groute.tcl. The route then runs in eco_route.tcl.
pin_access
move_macro_access_points $block [ord::microns_to_dbu 1.0]

# Figures of the edit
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
set diodes [llength [dict keys [dict filter $final_cells script {name state} {
    expr {![dict exists $start_cells $name] && [lindex $state 0] eq $diode_cell}
}]]]
set channel [open $out/reports/${eco_stage}_edit.rpt w]
puts $channel "eco_skipped 0\ndrc_markers $start_markers\nantenna_violations [llength $start_antennas]"
puts $channel "repaired_violations $repaired\ncells_added $added\ncells_resized $resized\ncells_removed $removed\ndiodes_added $diodes"
puts $channel [format "clock_delay_steps %d\nclock_skew_balanced %.3f" $clock_steps $clock_skew]
close $channel
write_db $out/${eco_stage}_edit.odb
