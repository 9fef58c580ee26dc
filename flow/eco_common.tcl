# Procedures of the ECO's two sessions

# Rounds
# The ECO runs twice. The first round's repair sees no wire on the nets that it makes (EST-0027), and
# the incremental global route then sends some of them round strip B's full parts, where its buffers
# are too small for them (run 80: the capacitance misses went from 3 to 25 and the slew misses from
# 597 to 557 only). The second round takes the first one's extracted route and repairs what is left.
# Each round names its files after its stage and its cells with its own prefix.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_droute_polish"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
set eco_prefix [string toupper [string range $eco_stage 2 end]]_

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

# Antenna diodes
# Diodes go in beside each pin over the ratio, set at the pin and legalized later. On the kit's
# side-area rule a pin without diffusion may carry 400 times its gate area, and 0.43 um2 of diode
# raises that to about 2,770 and each further diode by about 174. So a pin gets as many diodes as its
# worst ratio needs with 5% to spare, sixteen at most, and a pin that needs more gets one. Of the 127
# pins left after run 80's ECO, which placed four at most, 82 needed five to sixteen and 7 more. With
# sixteen at most, a second round on that route left 45 antenna nets, and with four 93 (runs 91 and
# 88). The diodes that legalization puts too far from their pin are taken out again.
# antenna_pins reads the report of the last check_antennas and gives each pin its diode count.
set diode_limit_first 2770.0
set diode_limit_step 174.0
set diodes_per_pin 16
proc antenna_pins {path} {
    global diode_limit_first diode_limit_step diodes_per_pin
    set pins [dict create]
    if {[file exists $path]} {
        set pin ""
        set ratio 0.0
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
            if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
            if {![regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> required]} continue
            set needed [expr {1.05 * $ratio}]
            if {$required <= 400.0} {
                set count [expr {1 + max(0, int(ceil(($needed - $diode_limit_first) / $diode_limit_step)))}]
            } else {
                set count [expr {max(1, int(ceil(($needed - $required) / $diode_limit_step)))}]
            }
            if {$count > $diodes_per_pin} { set count 1 }
            if {![dict exists $pins $pin] || [dict get $pins $pin] < $count} { dict set pins $pin $count }
        }
        close $channel
    }
    if {[ant::antenna_violation_count] > 0 && [dict size $pins] == 0} {
        error "eco: no pin read from [file tail $path], [ant::antenna_violation_count] violations counted"
    }
    return $pins
}

proc find_iterm {block pin} {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance for antenna pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on antenna pin $pin" }
    return $iterm
}

proc place_diodes {block pins prefix} {
    global diode_cell
    set master [[ord::get_db] findMaster $diode_cell]
    set count 0
    dict for {pin diodes} $pins {
        set iterm [find_iterm $block $pin]
        set box [$iterm getBBox]
        for {set index 0} {$index < $diodes} {incr index} {
            set diode [odb::dbInst_create $block $master $prefix$count]
            $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect [$iterm getNet]
            incr count
        }
    }
    return $count
}

# Diodes far from their pins
# A diode that legalization could only place far from its pin is taken out again, since its net would
# be routed outside its old guides. Run 76's two diodes for u_bank1_peak's read address, placed 707
# and 715 um away in strip B, left the ECO's route with 15 met1 shorts on those two nets over the macro.
set diode_reach 20.0
proc drop_far_diodes {block prefix} {
    global diode_reach
    set reach [ord::microns_to_dbu $diode_reach]
    set dropped 0
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach iterm [[[$inst findITerm DIODE] getNet] getITerms] {
            if {[$iterm getInst] eq $inst || [string match $prefix* [[$iterm getInst] getName]]} continue
            set pin [$iterm getBBox]
            set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest <= $reach} continue
        odb::dbInst_destroy $inst
        incr dropped
    }
    return $dropped
}

# Legalization of an edit
# Every cell that the edit left as it was is locked, so that legalization moves only the new and
# resized cells. Decap and filler cells may abut a tie cell, so its padding is taken off again afterwards.
proc legalize_edit {block cells} {
    global legalize_displacement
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
    foreach inst $held { $inst setPlacementStatus PLACED }
    pad_cells 0
}

# Nets to route again
# A net is routed again when its pins changed or when one of its cells is new, resized or moved.
proc clear_edited_nets {block edited pins} {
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
    return [list [dict size $nets] $destroyed]
}

# Nets of the electrical misses
# A net counts when one of its pins is over the given slew limit or its driver over its capacitance or
# fanout limit, as read from a report of electrical_violations.
proc electrical_nets {block path slew_limit} {
    set nets [dict create]
    set check ""
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin limit value]} continue
        if {$check eq "slew" && $value <= $slew_limit} continue
        set bterm [$block findBTerm $pin]
        set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[find_iterm $block $pin] getNet]}]
        dict set nets [$net getName] $net
    }
    close $channel
    return $nets
}

# Clock branch balance
# The tree stage balances its branches on the placement estimate. Routed, a trunk net that goes round
# a macro comes later than that (run 84: core_clk_lead_b1_net 0.095 pF estimated and 0.183 pF routed,
# strip B's branches 0.3 ns later, skew 0.650 ns), so the branches are balanced again on the extracted
# wires. The window is the span of the aim that holds the most sinks. Each delay cell of the tree stage
# may step along clock_delay_cells, faster on a branch that ends past the window and slower on one
# that starts before it, and a step is taken only when the branch stays inside the window on its other
# side. A second round thus keeps what the first one did (run 95 swung the same cells back and forth).
proc clock_sink_pins {net} {
    global clock_gate_cell
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set liberty [sta::find_liberty_cell $master]
            if {$master eq $clock_gate_cell || ($liberty ne "NULL" && ([$liberty is_buffer] || [$liberty is_inverter]))} {
                set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {$output ne ""} { lappend pending $output }
            } elseif {[regexp {^sky130_fd_sc_hd__s?e?df|_32x512_} $master]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc clock_arrivals {pins} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} { lappend times [expr {1e9 * [$path arrival]}] }
    }
    return [lsort -real $times]
}

proc clock_window {pins} {
    set times [clock_arrivals $pins]
    return [list [lindex $times 0] [lindex $times end]]
}

proc balance_clock_branches {block clock aim} {
    global clock_delay_cells
    set database [ord::get_db]

    # delay chains, and the sinks below the last cell of each
    set chains [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^(${clock}_\\w+?)_delay\\d+\$" [$inst getName] -> branch] && [[$inst getMaster] getName] in $clock_delay_cells} {
            dict lappend chains $branch $inst
        }
    }
    set branches [dict create]
    dict for {branch cells} $chains {
        set names [lmap inst $cells { $inst getName }]
        foreach inst $cells {
            set net [[$inst findITerm X] getNet]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
            if {![llength [lmap name $loads { expr {$name in $names ? 1 : [continue]} }]]} {
                dict set branches $branch [clock_sink_pins [get_nets [$net getName]]]
            }
        }
    }

    # window of the aim over the most sinks
    set all_pins [clock_sink_pins [get_nets [[[$block findBTerm clk] getNet] getName]]]
    set times [clock_arrivals $all_pins]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    puts [format "eco: %s sinks %.3f to %.3f ns at ss, skew %.3f ns, %d branches with delay cells" \
        $clock $earliest $latest [expr {$latest - $earliest}] [dict size $branches]]
    if {$latest - $earliest <= $aim} { return [list 0 [expr {$latest - $earliest}]] }
    set best_count 0
    set last 0
    for {set first 0} {$first < [llength $times]} {incr first} {
        while {$last + 1 < [llength $times] && [lindex $times [expr {$last + 1}]] <= [lindex $times $first] + $aim} { incr last }
        if {$last - $first + 1 > $best_count} {
            set best_count [expr {$last - $first + 1}]
            set low [lindex $times $first]
        }
    }
    set high [expr {$low + $aim}]
    puts [format "eco: window %.3f to %.3f ns holds %d of %d sinks" $low $high $best_count [llength $times]]

    # A branch that cannot come inside the window moves it in a second pass, to that branch's edge.
    set steps 0
    foreach pass {1 2} {
        if {$pass == 2} {
            lassign [clock_window $all_pins] earliest latest
            if {$latest - $earliest <= $aim} break
            if {$latest > $high} {
                set high $latest
                set low [expr {$high - $aim}]
            } else {
                set low $earliest
                set high [expr {$low + $aim}]
            }
            puts [format "eco: window %.3f to %.3f ns for the second pass" $low $high]
        }
        dict for {branch pins} $branches {
            lassign [clock_window $pins] start end
            foreach direction {-1 1} {
                while {($direction < 0 && $end > $high + 0.001) || ($direction > 0 && $start < $low - 0.001)} {
                    set best ""
                    foreach inst [dict get $chains $branch] {
                        set master [[$inst getMaster] getName]
                        set index [expr {[lsearch $clock_delay_cells $master] + $direction}]
                        if {$index < 0 || $index >= [llength $clock_delay_cells]} continue
                        $inst swapMaster [$database findMaster [lindex $clock_delay_cells $index]]
                        lassign [clock_window $pins] new_start new_end
                        $inst swapMaster [$database findMaster $master]
                        if {$direction < 0 && $new_start < $low} continue
                        if {$direction > 0 && $new_end > $high} continue
                        set gain [expr {$direction < 0 ? $end - $new_end : $new_start - $start}]
                        if {$gain > 0.001 && ($best eq "" || $gain > [lindex $best 1])} {
                            set best [list $inst $gain [lindex $clock_delay_cells $index] $new_start $new_end]
                        }
                    }
                    if {$best eq ""} break
                    lassign $best inst gain master start end
                    $inst swapMaster [$database findMaster $master]
                    incr steps
                    puts [format "eco: %s to %s, branch %.3f to %.3f ns" [$inst getName] $master $start $end]
                }
            }
        }
    }
    lassign [clock_window $all_pins] earliest latest
    puts [format "eco: %s sinks %.3f to %.3f ns at ss, skew %.3f ns after %d delay cell steps" \
        $clock $earliest $latest [expr {$latest - $earliest}] $steps]
    return [list $steps [expr {$latest - $earliest}]]
}
