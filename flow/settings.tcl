# Views, corners and settings shared by the OpenROAD stages

set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set kit $::env(FLOW_HOME)/platforms/sky130hd
set pdk $::env(PDK_ROOT)/sky130A
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set_thread_count $::env(THREADS)

source $platform/cells.tcl

proc read_views {} {
    global kit pdk platform sram
    read_lef $kit/lef/sky130_fd_sc_hd.tlef
    read_lef $kit/lef/sky130_fd_sc_hd_merged.lef
    read_lef $platform/$sram.lef
    read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $platform/$sram.lib
}

proc read_checkpoint {path} {
    read_views
    read_db $path
    read_sdc $::env(SDC)
    free_test_ports
    source $::env(PLATFORM_DIR)/rc.tcl
}

# Test ports in the flow
# The functional SDC holds scan_en and test_mode by case analysis, and repair skips a constant net, so
# the 5,700 scan-enable pins were left on one unbuffered net (7,600 slew misses in shift). The flow
# stages free scan_en, so that it gets a buffer tree and the shift paths get hold repair. Its own
# paths are false here, since it is static in each mode and sign-off times it in shift. test_mode
# stays held, because freeing it also times the reset synchronizers' bypass (rst_n to the AXI ready
# outputs, -3.9 ns in run 15), and it is freed only while repair_design buffers it. Sign-off and the
# hand-off views read each mode's SDC unchanged.
proc free_test_ports {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Electrical repair aims under the slew limit by a margin in percent. Routed wires come out longer
# and more coupled than the estimates, and with no margin run 56 left 2,259 pins over the 0.75 ns
# limit at ss, 1,831 of them by less than 0.15 ns. A margin of 15% on slew and capacitance, with the
# recalibrated layer C, added about 1,500 cells, and strip B's south end then overflowed (run 58).
set slew_margin 10

proc repair_electrical {} {
    global slew_margin
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports test_mode]
}

# Tie cells that drive nothing
proc remove_idle_ties {block} {
    global tie_cell
    lassign $tie_cell tie high low
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie} continue
        set nets {}
        set used 0
        foreach pin [list $high $low] {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            lappend nets $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
        }
        if {$used} continue
        foreach net $nets { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
    }
}

# Rebuffer chains
# Setup repair can string dozens of single-input buffers along one side path (33 buf_1 and 8 ns on an
# interpolator lane in run 9, 46 clkbuf_1 in run 30). Chains of four or more such buffers are taken
# out and their loads joined to the chain's input net.
proc rebuffer_chains {block minimum} {
    set next [dict create]
    set previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]] || ![regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]] && [regexp {^sky130_fd_sc_hd__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
                dict set previous [$inst getName] [[$iterm getInst] getName]
                dict set next [[$iterm getInst] getName] [$inst getName]
            }
        }
    }
    set removed {}
    foreach name [dict keys $next] {
        if {[dict exists $previous $name]} continue
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
        if {[llength $chain] >= $minimum} { lappend removed {*}$chain }
    }
    return $removed
}
proc unchain {block names} {
    set members [dict create]
    foreach name $names { dict set members $name 1 }
    set count 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set input [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        if {[dict exists $members $driver]} continue
        set chain [list $inst]
        while 1 {
            set output [[[lindex $chain end] findITerm X] getNet]
            set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 && [dict exists $members [[[lindex $loads 0] getInst] getName]]} {
                lappend chain [[lindex $loads 0] getInst]
            } else break
        }
        set output [[[lindex $chain end] findITerm X] getNet]
        if {[llength [$output getBTerms]]} continue
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $input
        }
        foreach buffer $chain {
            set net [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
            incr count
        }
    }
    return $count
}
proc remove_rebuffer_chains {block} {
    set names [rebuffer_chains $block 4]
    set removed [expr {[llength $names] ? [unchain $block $names] : 0}]
    puts "repair: $removed buffers removed from rebuffer chains"
    return $removed
}

# Layers
set signal_layers met1-met4
set clock_layers met3-met4
set horizontal_pin_layer met3
set vertical_pin_layer met2

# Floorplan
# From the west: strip A for the trigger path, the rotated macro column R, strip B for the
# acquisition units and the readout, and the flat macro column U against the east edge of the core.
# A and B share the width that the two columns leave; the budget for the split is in the specification.

# Outline
# RTL freeze fixed the outline from the frozen netlist (317,303 um2 of cells) at the 46% starting
# utilization: core 1,361.60 x 2,178.72 um, die 1,412.20 x 2,260.32 um. Three floorplans at that
# outline overflowed in global routing (runs 4 and 5, runs 6 to 23, run 24), so it grows by the steps
# that the measured demand asks for, at 1.6. The first step gave column R's gaps 96.6 um between the
# macros, room for the acquisition units of channels 2 and 3 (19,600 um2 each at a band density of
# 0.55). Each gap also carries every net that crosses the column near it, and with the crossing
# buffers of run record 18 the lower gap carried 326 nets to or across it and overflowed most (run
# 39). The second step widens strip A by 37.72 um and the gaps to 124.2 um (runs 35 and 42). Column
# U's write gaps and its busiest read gap take 31.96 to 38.86 um each. The die adds 25.3 um east and
# west and 40.8 um north and south.
set core_size {1440.26 2303.84}
set die_size {1490.86 2385.44}
set macro_halo 4.0
set tap_distance 14
set west_strip 253.92
set east_strip 0.0
# The global router's gcell pitch (15 met2 tracks), which the macro edges are set against
set top_edge_pitch 6.9
set top_edge_offset 0.8

# Banks by slot, south to north, with the edge that carries dout1 and the corner of the write port
# Channel 0 has both banks in column R, written from strip A, so its acquisition unit stays beside its
# trigger path and its stage-7 word never crosses the column. Its two write corners face each other
# across the upper gap. Every other bank is written from strip B, and the three stage-7 words that
# cross column R are spread over its south end, its lower gap and its upper gap. The flat macros
# face each other in pairs: gaps 2 and 4 carry the write ports of channels 2 and 3, gaps 1 and 3
# the read ports of two macros each, and the north end the read port of the last.
set macro_slots {
    u_bank1_sample/u_macro {R 0 west {south east}}
    u_bank0_sample/u_macro {R 1 east {north west}}
    u_bank0_peak/u_macro   {R 2 east {south west}}
    u_bank1_peak/u_macro   {U 0 north {south west}}
    u_bank2_sample/u_macro {U 1 south {north west}}
    u_bank2_peak/u_macro   {U 2 north {south west}}
    u_bank3_sample/u_macro {U 3 south {north west}}
    u_bank3_peak/u_macro   {U 4 north {south west}}
}

# Gaps of column U, south to north
# A write gap carries 68 wires from strip B into two macros' din0, wmask0 and addr0 pins, and a read
# gap the 32-bit read chain in, out or both past two rows of read registers (38 wires in gap 1, 70 in
# gap 3). At 2.94 derated tracks per um of height that is 72 to 74% in 31.96 um gaps and 61% for gap
# 3 in 38.86 um; the 96 um of the frozen outline had room for 18.16, 25.06, 18.16 and 18.16 um only.
set upright_gaps {25.06 31.96 38.86 31.96}

# Places of the acquisition units, the interpolator and the sample pins
# An acquisition unit stands in a gap of column R when the gap can hold it, since there it lies
# between its channel's trigger path and its banks' write ports, and otherwise in a band of strip B
# at the height of its write ports. Column R's gaps hold 36,900 um2 of rows each, for units of
# 19,600 um2 (at the frozen outline 22,500, too little). Channel 1's unit is written at the south
# end and stays in strip B there. The interpolator stands at the north end of strip A, beside the
# end of the window chain and the trigger time's pins. Sample pins are centred on the south end of
# the core, or the lower or upper gap of column R, with an offset in um. A band is sized at the
# placement density or a little below it, so that its unit spreads over the whole band.
set acquisition_places {1 band 2 {gap 1} 3 {gap 2}}
set band_density 0.50
set interpolator_north 1
set sample_pin_heights {0 upper -204 1 south 0 2 lower 0 3 upper 0}

# Bands at the ends of column R, in rows: the trigger count's and flag's registers and the sources of
# channel 1's word at the south end of strip A, the word's registers at the south end of strip B,
# and the trigger time's registers at the north end of strip A (30 to 50% full)
set end_band_rows {south_a 10 south_b 16 north_a 8}


# Placement
# The target is the trigger region's own use at global placement (49%) with a small margin. Repair,
# the tree and global routing add another 31% of cell area where the cells already stand, so at 0.62
# the placer left holes in strip A and packed the rest to 70-100% per 40 um bin after routing, where
# the detailed router left three to six times as many markers per bin as at 50-60% (run 33). At 0.52
# the global route overflowed by 1,909 against 3,311 (run 34).
set place_density 0.52

# Cell padding in legalization
# Ties keep a site free on each side. So do the cells whose pins the detailed router could not reach
# beside a neighbour: after iteration 3 of run 42's detailed route there were 6.6 met1 markers per
# a222oi_1, 2.0 per a221oi_1, 1.2 per o2bb2ai_1 and 1.1 per a22oi_1, against 0.5 or fewer for every
# other cell.
set padded_cells {sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__a221oi_1 sky130_fd_sc_hd__o2bb2ai_1 sky130_fd_sc_hd__a22oi_1}
proc pad_cells {sites} {
    global tie_cell padded_cells
    set_placement_padding -masters [concat [lindex $tie_cell 0] $padded_cells] -left $sites -right $sites
}

# Buffers on nets across column R
# Column R has no free horizontal track over its macros, so a net crosses it only in the die margins
# and the two gaps. Repair buffers a long net on the straight line between its ends, and a buffer
# that drove a net across the column stood beside a macro, with its net routed straight over the
# macro (run 38: 750 of 1,659 overflow markers over the south macro, mostly channel 1's word and
# settings). Each repair buffer on such a net is moved to the mouth of the crossing nearest its ends,
# on its own side, and the legalizer then finds it a row there.
proc column_crossings {block} {
    global macro_slots macro_halo
    set boxes {}
    dict for {name slot} $macro_slots {
        if {[lindex $slot 0] eq "R"} { lappend boxes [[$block findInst $name] getBBox] }
    }
    set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
    set row [[[lindex [$block getRows] 0] getBBox] dy]
    set core [$block getCoreArea]
    set mouths [list [expr {[$core yMin] + $row}]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lappend mouths [expr {([[lindex $boxes [expr {$index - 1}]] yMax] + [[lindex $boxes $index] yMin]) / 2}]
    }
    lappend mouths [expr {[$core yMax] - 2 * $row}]
    set halo [ord::microns_to_dbu $macro_halo]
    return [list [expr {[[lindex $boxes 0] xMin] - $halo}] [expr {[[lindex $boxes 0] xMax] + $halo}] $mouths \
        [lmap box $boxes { list [$box yMin] [$box yMax] }]]
}

proc repair_buffer {inst} {
    return [expr {[regexp {(^|/)(wire|load_slew|max_cap|rebuffer|split)[0-9]+$} [$inst getName]] \
        && [regexp {^sky130_fd_sc_hd__buf_} [[$inst getMaster] getName]]}]
}

proc move_crossing_buffers {block} {
    lassign [column_crossings $block] west east mouths spans
    set gap [ord::microns_to_dbu 2]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        set heights [dict create west {} east {}]
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$x < $west} {
                set side west
            } elseif {$x > $east} {
                set side east
            } else continue
            lappend pins [list $side $y [$iterm getInst]]
            dict lappend heights $side $y
        }
        if {![llength [dict get $heights west]] || ![llength [dict get $heights east]]} continue

        set west_y [expr {[tcl::mathop::+ {*}[dict get $heights west]] / [llength [dict get $heights west]]}]
        set east_y [expr {[tcl::mathop::+ {*}[dict get $heights east]] / [llength [dict get $heights east]]}]
        set best ""
        foreach mouth $mouths {
            set cost [expr {abs($west_y - $mouth) + abs($east_y - $mouth)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $mouth
                set best_cost $cost
            }
        }

        foreach pin $pins {
            lassign $pin side y inst
            if {![repair_buffer $inst]} continue
            set beside 0
            foreach span $spans {
                lassign $span low high
                if {$y > $low && $y < $high} { set beside 1 }
            }
            if {!$beside} continue
            set x [expr {$side eq "west" ? $west - [[$inst getMaster] getWidth] - $gap : $east + $gap}]
            $inst setLocation $x $best
            incr moved
        }
    }
    puts "crossings: $moved repair buffers moved to the crossings of column R"
}
# Setup margins by stage
# Placement, the clock tree and global routing each repair setup to their own margin, and the routed
# slack of the worst endpoints must land within that margin of each stage's estimate.
set setup_margins [dict create place 0.6 cts 0.4 groute 0.2]

# Corners
# From the clock tree on, the stages load ss and ff together, so that hold is repaired at ff as well.
set fast_liberty sky130_fd_sc_hd__ff_n40C_1v95.lib

proc read_corners {path} {
    global kit pdk platform sram fast_liberty
    define_corners ss ff
    read_lef $kit/lef/sky130_fd_sc_hd.tlef
    read_lef $kit/lef/sky130_fd_sc_hd_merged.lef
    read_lef $platform/$sram.lef
    read_liberty -corner ss $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ss $platform/$sram.lib
    read_liberty -corner ff $pdk/libs.ref/sky130_fd_sc_hd/lib/$fast_liberty
    read_liberty -corner ff $platform/$sram.lib
    read_db $path
    read_sdc $::env(SDC)
    free_test_ports
    source $platform/rc.tcl
}

# Clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# Taps and macro drivers. A tap must be a plain buffer, or the tree builder skips its net.
set trunk_buffer sky130_fd_sc_hd__buf_8
set spine_buffers {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16}
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
# Gate copies within 120 um left 33 register clock pins over 150 ps at typical on run 25's placement.
set clock_gate_fanout 8
set clock_gate_span 80.0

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

# The member of a list of {x y iterm} nearest to its mean, as {x y}
proc middle {members} {
    set x [mean [lmap member $members { lindex $member 0 }]]
    set y [mean [lmap member $members { lindex $member 1 }]]
    set nearest [lindex [lsort -real -index 0 [lmap member $members {
        list [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}] {*}[lrange $member 0 1]
    }]] 0]
    return [lrange $nearest 1 2]
}

# Leaf clock gates
# Each gate's registers are cut into clusters within the fanout and span above, and each cluster
# after the first gets a copy of the gate on the same enable. The copies are made at placement, so
# that the placement's repair sees each enable with all its gates; made by the tree stage, they put
# up to 15 gates on an enable net after its repair (run 80: 91 of the 200 worst endpoints outside
# the placement margin, the worst of them gate enables). Each copy stands on the register nearest to
# the middle of its cluster and joins the region of its original.
proc copy_clock_gates {block} {
    global clock_gate_cell clock_gate_fanout clock_gate_span
    set gate_master [[ord::get_db] findMaster $clock_gate_cell]
    set span [ord::microns_to_dbu $clock_gate_span]
    set copies 0
    foreach gate [$block getInsts] {
        if {[$gate getMaster] ne $gate_master} continue
        set output [[$gate findITerm GCLK] getNet]
        set members {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend members [list {*}[centre [$iterm getInst]] $iterm] }
        }
        if {![llength $members]} continue
        set status [$gate getPlacementStatus]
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
            $copy setPlacementStatus PLACED
            $copy setLocation {*}[middle $cluster]
            $copy setPlacementStatus $status
            if {$index > 0 && [$gate getGroup] ne "NULL"} { [$gate getGroup] addInst $copy }
            incr index
        }
    }
    return $copies
}
set tap_sinks 200
set tap_span 300.0
# A twin drives its gates without a tree, so it takes few and close ones for a sharp edge.
set twin_gates 10
set twin_span 120.0
set spine_heads 6
set spine_span 900.0
# An unrelayed run to the south end of strip B, 1,760 um away, ended in a 0.73 ns edge at ss.
set spine_reach 1300.0
set group_span 500.0
set tap_tolerance 0.04
set clock_delay_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set hold_margin 0.05
# Repair leaves some buffers over the macros, far from any row, as in placement.
set legalize_displacement {1500 300}

# Routing
# The adjustments keep part of each layer's tracks out of the global route for the detailed router.
# met1 keeps 40%, since the cells' own pins and rails take much of it. At 20% on the vertical layers,
# strip B's south end used 100 to 125% of its met2 and met4 capacity, and the global router sent
# about a dozen nets from there over the macros beside it (288 of run 46's 609 markers lay over
# macros, at zero capacity). The detailed router then cleared strip B itself, while the nets over the
# macros kept about 80 of its 400 markers to the end. At 10% on met2 and met4 the overflow after
# repair fell from 769 to 177 on run 46's tree, with 13 markers over the macros after iteration 5 of
# the detailed route against 179 (run 50).
set layer_adjustments {met1 0.4 met2 0.1 met3 0.2 met4 0.1}
set route_overflow record
# Ten extra iterations left less overflow than thirty on run 18's tree (83,290 against 108,679):
# on a block that cannot be routed clean, further rip-up and reroute only spreads the detours.
set congestion_iterations 10
# Detailed routing stops after this many iterations (it runs iterations 0 to N), so that a congested
# block still reaches sign-off in hours. Iterations 1 and 2 route with the same costs and gain little,
# and the router's higher marker costs from iteration 3 on halve the count (run 38: 20,418 after
# iteration 2, 9,807 after 3, 2,004 after 10). Note that from iteration 8 on each iteration took 13
# to 29 minutes on 14 threads, so the stage now takes about three hours on a route that overflows.
set droute_iterations 12
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set antenna_iterations 5

# Decap
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# Stage figures
# Setup and hold at each loaded corner, then any extra lines given, one "name value" pair a line.
proc write_stage_report {path {lines {}}} {
    set channel [open $path w]
    foreach name [sta::scenes] {
        foreach {figure side} {setup max hold min} {
            puts $channel [format "%s_wns_%s_ns %.3f" $figure $name [worst_slack -corner $name -$side]]
            puts $channel [format "%s_tns_%s_ns %.3f" $figure $name [total_negative_slack -corner $name -$side]]
        }
    }
    puts $channel [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
    foreach line $lines { puts $channel $line }
    close $channel
    puts -nonewline [exec cat $path]
}
