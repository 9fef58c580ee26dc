# Clock trees and timing repair with propagated clocks
#
# Every clock gate is cloned first, so that each copy drives one small cluster of registers and the
# gates sit at the leaves. core_clk then gets a placed trunk: a root by the clk pin, a spine driver for
# strip A and one in each gap of column R for strip B, and taps along both strips. Each tap has a
# twin that serves only the clock gates of its group, and each clk0 pin has a driver of its own.
# The tree builder works only below these, and delay cells in front of the early ones line up the
# ends of their windows.
source $::env(FLOW_DIR)/settings.tcl
read_corners $out/4_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
set block [ord::get_db_block]
set database [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Halve a list of {x y iterm} along its longer side until each part fits the fanout and span.
proc clusters {members fanout span} {
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $fanout && max($width, $height) <= $span} { return [list $members] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                   [clusters [lrange $sorted $half end] $fanout $span]]
}

# Leaf clock gates
# Each copy stands on the register nearest to the middle of its cluster, a legal spot, and joins the
# region of its original.
set gate_master [$database findMaster $clock_gate_cell]
set span [ord::microns_to_dbu $clock_gate_span]
set gates 0
set copies 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set output [[$gate findITerm GCLK] getNet]
    set members {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend members [list {*}[centre [$iterm getInst]] $iterm] }
    }
    if {![llength $members]} continue
    incr gates
    set index 0
    foreach cluster [clusters $members $clock_gate_fanout $span] {
        set copy $gate
        if {$index > 0} {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$output getName]_$index"]
            [$copy findITerm GCLK] connect $net
            foreach member $cluster {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set x [mean [lmap member $cluster { lindex $member 0 }]]
        set y [mean [lmap member $cluster { lindex $member 1 }]]
        set nearest [lindex [lsort -real -index 0 [lmap member $cluster {
            list [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}] {*}[lrange $member 0 1]
        }]] 0]
        $copy setLocation [lindex $nearest 1] [lindex $nearest 2]
        $copy setPlacementStatus PLACED
        if {$index > 0 && [$gate getGroup] ne "NULL"} { [$gate getGroup] addInst $copy }
        incr index
    }
}
puts "cts: $gates clock gates, $copies copies added"

# Trunk cells
# A trunk cell is a plain buffer, because the tree builder skips a listed net whose driver is one of
# its clock buffers. Trunk cells stay FIRM while the tree is built, or it moves them. The output net
# of each takes a suffix, because a net named like an instance is misread in a SPEF.
set trunk_master [$database findMaster $trunk_buffer]
set trunk_cells {}

proc add_trunk {name x y input} {
    global block trunk_master trunk_cells
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {int($x - [$trunk_master getWidth] / 2)}] [expr {int($y - [$trunk_master getHeight] / 2)}]
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    lappend trunk_cells $inst
    return $output
}

proc port_point {port} {
    global block
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [ord::microns_to_dbu 4]
    return [list [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}] \
                 [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]]
}

# Core sinks by strip
# Column R is found from the rotated macros. Sinks west of its middle belong to strip A, among them
# the clk0 pins of the two macros written from strip A, and the rest to strip B. Each strip's sinks
# are cut by height into groups of equal count, one tap for each.
set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create A {} B {}]
set rotated {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} { lappend rotated [list [[$inst getBBox] yMin] $inst] }
}
set rotated [lmap entry [lsort -integer -index 0 $rotated] { lindex $entry 1 }]
set column_box [[lindex $rotated 0] getBBox]
set split_x [expr {([$column_box xMin] + [$column_box xMax]) / 2}]
set upright_x [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R90 R270 MXR90 MYR90}} { set upright_x [expr {min($upright_x, [[$inst getBBox] xMin])}] }
}
set clearance [ord::microns_to_dbu [expr {$macro_halo + 4}]]
set strip_x [dict create A [list [[$block getCoreArea] xMin] [expr {[$column_box xMin] - $clearance}]] \
    B [list [expr {[$column_box xMax] + $clearance}] [expr {$upright_x - $clearance}]]]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    dict lappend sinks [expr {$x < $split_x ? "A" : "B"}] [list $x $y $iterm]
}

# Root and spine drivers
# Strip B is reached through the gaps of column R, one spine driver at the east mouth of each gap,
# each serving the taps nearest to it in height.
lassign [port_point clk] root_x root_y
set root_net [add_trunk core_clk_root $root_x $root_y $clock_net]
set spines {}
set gap_x [expr {[$column_box xMax] + [ord::microns_to_dbu [expr {$macro_halo + 3}]]}]
for {set index 1} {$index < [llength $rotated]} {incr index} {
    set gap_y [expr {([[[lindex $rotated [expr {$index - 1}]] getBBox] yMax] + [[[lindex $rotated $index] getBBox] yMin]) / 2}]
    lappend spines [list B [expr {$index - 1}] $gap_x $gap_y]
}

set taps {}
foreach {strip count} $trunk_taps {
    set members [lsort -integer -index 1 [dict get $sinks $strip]]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        if {![llength $group]} continue
        lassign [dict get $strip_x $strip] low high
        set x [expr {min(max([mean [lmap member $group { lindex $member 0 }]], $low), $high)}]
        lappend taps [list $strip $index $x [mean [lmap member $group { lindex $member 1 }]] $group]
    }
}
set strip_a_x [mean [lmap tap $taps { expr {[lindex $tap 0] eq "A" ? [lindex $tap 2] : [continue]} }]]
lappend spines [list A 0 $strip_a_x $root_y]

set spine_nets {}
foreach spine $spines {
    lassign $spine strip index x y
    dict set spine_nets $strip$index [add_trunk core_clk_spine_[string tolower $strip]$index $x $y $root_net]
}

set tap_nets {}
set branches {}
set macro_branches {}
foreach tap $taps {
    lassign $tap strip index x y group
    set nearest ""
    foreach spine $spines {
        lassign $spine spine_strip spine_index spine_x spine_y
        if {$spine_strip ne $strip} continue
        if {$nearest eq "" || abs($spine_y - $y) < $distance} {
            set nearest $spine_strip$spine_index
            set distance [expr {abs($spine_y - $y)}]
        }
    }
    set name core_clk_tap_[string tolower $strip]$index
    set gate_name core_clk_gates_[string tolower $strip]$index
    set net [add_trunk $name $x $y [dict get $spine_nets $nearest]]
    set gate_net ""
    foreach member $group {
        set iterm [lindex $member 2]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_name core_clk_macro_[llength $macro_branches]
            set box [$iterm getBBox]
            set target [add_trunk $macro_name [$box xCenter] [$box yCenter] [dict get $spine_nets $nearest]]
            lappend macro_branches $macro_name
        } elseif {[[$iterm getInst] getMaster] eq $gate_master} {
            if {$gate_net eq ""} { set gate_net [add_trunk $gate_name $x [expr {$y + [ord::microns_to_dbu 5.44]}] [dict get $spine_nets $nearest]] }
            set target $gate_net
        } else {
            set target $net
        }
        $iterm disconnect
        $iterm connect $target
    }
    lappend tap_nets $name
    lappend branches $name
    if {$gate_net ne ""} { lappend branches $gate_name }
}
set branches [concat $branches $macro_branches]
puts "cts: core_clk trunk with [llength $spines] spine drivers and [llength $tap_nets] taps"

# axi_clk and rd_clk roots by their pins
foreach {port name} {axi_aclk axi_clk_root rd_clk rd_clk_root} {
    set port_net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [port_point $port] x y
    set net [add_trunk $name $x $y $port_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Trees below the taps and roots
# Only the listed nets get trees. The nets behind the clock gates are left unbuffered, so each gate
# drives its own cluster directly. The gates get a tree of their own in front of them, for a sharp
# edge, because the gate's delay grows with the slew at its clock pin. The tree's nets get no
# non-default rule, because repair on a tree with one stopped with ODB-0445 and global routing with
# GRT-0183.
clock_tree_synthesis -clk_nets [lmap name [concat $branches axi_clk_root rd_clk_root] { string cat $name _net }] \
    -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Legal tree
# The gate copies and tree cells are legalized before the taps are balanced, so that the balance is
# measured on legal positions, and before repair, because legalizing them together with the repair's
# buffers in this dense placement undid most of the setup repair.
foreach inst $trunk_cells { $inst setPlacementStatus PLACED }
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# Tap windows
# The window of a tap is the earliest and latest late arrival at ss over the clock pins below it:
# registers, clock gates and the registers behind them, and macro clock pins.
proc tap_window {name} {
    sta::worst_slack_cmd max
    set times {}
    set pending [list [get_nets ${name}_net]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {[regexp {__(buf|clkbuf|clkdlybuf4s\d+)_\d+$} $master]} {
                if {$output ne ""} { lappend pending $output }
                continue
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path ne "NULL"} { lappend times [expr {1e9 * [$path arrival]}] }
            if {$master eq $::clock_gate_cell && $output ne ""} { lappend pending $output }
        }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc latest_arrivals {names} {
    set latest {}
    foreach name $names { dict set latest $name [lindex [tap_window $name] 1] }
    return $latest
}

# Tap balance
# Every branch (a tap, its twin for the gates, or a macro clock pin) whose window ends early gets
# delay cells in front of it until its latest arrival is within the tolerance of the latest of all.
# Lining up the ends, not the middles, leaves the window of the widest branch. The delay of each cell
# is measured once, on the first such branch.
set ends [latest_arrivals $branches]
set latest [tcl::mathfunc::max {*}[dict values $ends]]
dict for {name time} $ends { puts [format "cts: %-18s ends at %.3f ns before balance" $name $time] }
set cell_delays {}
set delay_cells 0
foreach pass {1 2} {
    foreach name $branches {
        set need [expr {$latest - [dict get $ends $name]}]
        if {$need <= $tap_tolerance} continue
        set tap_input [get_pins $name/A]
        set tap_net [get_full_name [get_nets -of_objects $tap_input]]
        lassign [lmap value [[$block findInst $name] getLocation] { ord::dbu_to_microns $value }] x y
        set first ""
        if {![dict size $cell_delays]} {
            set before [dict get $ends $name]
            set first [insert_buffer -net $tap_net -load_pins $tap_input -buffer_cell [lindex $clock_delay_cells 0] \
                -location [list [expr {$x - 6}] $y] -buffer_name ${name}_delay -net_name ${name}_delay_net]
            incr delay_cells
            set first [sta::sta_to_db_inst $first]
            foreach cell $clock_delay_cells {
                $first swapMaster [$database findMaster $cell]
                estimate_parasitics -placement
                dict set cell_delays $cell [expr {[dict get [latest_arrivals $name] $name] - $before}]
            }
            puts "cts: delay cells [dict map {cell delay} $cell_delays { format %.3f $delay }]"
        }
        set chosen {}
        foreach cell [lreverse $clock_delay_cells] {
            while {[dict get $cell_delays $cell] <= $need + $tap_tolerance / 2} {
                lappend chosen $cell
                set need [expr {$need - [dict get $cell_delays $cell]}]
            }
        }
        if {$first ne ""} {
            $first swapMaster [$database findMaster [expr {[llength $chosen] ? [lindex $chosen 0] : [lindex $clock_delay_cells 0]}]]
            estimate_parasitics -placement
            set chosen [lrange $chosen 1 end]
        }
        foreach cell $chosen {
            set tap_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
            insert_buffer -net $tap_net -load_pins [get_pins $name/A] -buffer_cell $cell \
                -location [list [expr {$x - 6}] $y] -buffer_name ${name}_delay -net_name ${name}_delay_net
            incr delay_cells
        }
    }
    estimate_parasitics -placement
    set ends [latest_arrivals $branches]
}
puts "cts: $delay_cells delay cells in front of the taps"

set windows {}
foreach name $branches { lappend windows [list $name {*}[tap_window $name]] }
set earliest [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 1 }]]
set last [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 2 }]]
foreach window $windows { puts [format "cts: %-18s %.3f to %.3f ns" {*}$window] }
puts [format "cts: core_clk sinks from %.3f to %.3f ns at ss, skew %.3f ns" $earliest $last [expr {$last - $earliest}]]

# axi_clk root delay
# The AXI tree is much shorter than the core tree. Delay cells go between the axi_aclk port and the
# root of its tree until the mean arrival at its registers is within half a cell of core_clk's, so
# that the crossings time as ordinary one-cycle paths.
set core_mean [mean_clock_arrival core_clk ss]
set gap [expr {$core_mean - [mean_clock_arrival axi_clk ss]}]
lassign [lmap value [port_point axi_aclk] { ord::dbu_to_microns $value }] x y
set axi_cells 0
set step 0
while {$gap > 0 && $gap > $step / 2} {
    insert_buffer -net axi_aclk -buffer_cell [lindex $clock_delay_cells end-1] -location [list $x [expr {$y + 6}]] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay_net
    incr axi_cells
    estimate_parasitics -placement
    set next [expr {$core_mean - [mean_clock_arrival axi_clk ss]}]
    set step [expr {$gap - $next}]
    set gap $next
    if {$step <= 0 || $axi_cells > 16} { error "axi_clk root delay does not converge: gap $gap ns after $axi_cells cells" }
}
puts [format "cts: %d delay cells at the axi_clk root, mean arrival %.3f ns against core_clk %.3f ns at ss" \
    $axi_cells [mean_clock_arrival axi_clk ss] $core_mean]

# Port budgets on the built tree
# The SDC is read again now that the tree exists, so that each port delay is referred to a register
# at its clock's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_lines [list "clock_gates $gates" "clock_gate_copies $copies" "tap_delay_cells $delay_cells" \
    "axi_clk_delay_cells $axi_cells" [format "core_clk_earliest_ss_ns %.3f" $earliest] \
    [format "core_clk_latest_ss_ns %.3f" $last] [format "core_clk_skew_ss_ns %.3f" [expr {$last - $earliest}]]]
foreach clock {core_clk axi_clk rd_clk} {
    foreach corner {ss ff} { lappend tree_lines [format "mean_arrival_%s_%s_ns %.3f" $clock $corner [mean_clock_arrival $clock $corner]] }
}
write_stage_report $out/reports/5_cts_tree.rpt $tree_lines
report_cts -out_file $out/reports/5_cts_buffers.rpt

# Setup and hold
set_dont_use [concat $dont_use_cells $clock_buffer_cells $clock_inverter_cells]
repair_timing -setup -setup_margin [dict get $setup_margins cts]
repair_timing -hold -hold_margin $hold_margin

# Legal placement
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format end > $out/reports/5_cts_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $out/reports/5_cts_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $out/reports/5_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_cts_electrical.rpt
report_design_area
write_stage_report $out/reports/5_cts.rpt

global_connect
write_db $out/5_cts.odb
