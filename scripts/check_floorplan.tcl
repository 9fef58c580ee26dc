# Floorplan and scan targets of a placed tae database
# usage: openroad -exit -no_init scripts/check_floorplan.tcl
# environment: CHECK_ODB (placed .odb), CHECK_AREA (synthesis area report), FLOW_DIR, PLATFORM_DIR

set kit $::env(FLOW_HOME)/platforms/sky130hd
read_lef $kit/lef/sky130_fd_sc_hd.tlef
read_lef $kit/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PLATFORM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $::env(CHECK_ODB)
# a bad input for the check's own test
if {[info exists ::env(CHECK_MUTATE)]} { source $::env(CHECK_MUTATE) }
set block [ord::get_db_block]
set failures 0
set item ""

proc fail {text} {
    global failures item
    puts "FAIL $item: $text"
    incr failures
}

proc pass {text} {
    global item
    puts "PASS $item: $text"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Starting utilization and outline
set item utilization
set item_start $failures
set area_text ""
if {[file readable $::env(CHECK_AREA)]} {
    set channel [open $::env(CHECK_AREA)]
    set area_text [read $channel]
    close $channel
}
if {![regexp {Chip area for module '\\tae': ([0-9.]+)} $area_text -> cell_area]} {
    fail "no cell area in $::env(CHECK_AREA)"
    set cell_area 0
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macros {}
set macro_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
# The outline is the one that settings.tcl fixes, and the utilization is reported against it. The
# 46% rule sized the outline at RTL freeze; since then the lock's die-area goal holds it.
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
set aspect [expr {$core_height / $core_width}]
if {$cell_area > 0} { pass [format "starting utilization %.2f%% of %.0f um2 of cells, reported" $utilization $cell_area] }
set item outline
set item_start $failures
set channel [open $::env(FLOW_DIR)/settings.tcl]
set settings_text [read $channel]
close $channel
if {![regexp {\nset core_size \{([0-9.]+) ([0-9.]+)\}} $settings_text -> set_core_width set_core_height] \
        || ![regexp {\nset die_size \{([0-9.]+) ([0-9.]+)\}} $settings_text -> set_die_width set_die_height]} {
    fail "no core_size or die_size in the flow settings"
} else {
    set die [$block getDieArea]
    set text [format "core %.2f x %.2f um and die %.2f x %.2f um, settings %.2f x %.2f and %.2f x %.2f" \
        $core_width $core_height [um [$die dx]] [um [$die dy]] $set_core_width $set_core_height $set_die_width $set_die_height]
    if {abs($core_width - $set_core_width) > 0.01 || abs($core_height - $set_core_height) > 0.01 \
            || abs([um [$die dx]] - $set_die_width) > 0.01 || abs([um [$die dy]] - $set_die_height) > 0.01} {
        fail $text
    } else {
        pass $text
    }
}
set item aspect
set item_start $failures
set text [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]
if {abs($aspect - 1.6) > 0.01} { fail $text } else { pass $text }
set die [$block getDieArea]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
set text [format "die %.2f x %.2f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $die_aspect]
if {abs($die_aspect - 1.6) > 0.01} { fail $text } else { pass $text }

# Macros: eight SRAMs, three rotated in the west column and five flat in the east column, each in
# its slot's column with its read data on the slot's side, fixed, inside the core and apart
set item macro_slot
set item_start $failures
proc read_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set pin [[$inst findITerm "dout1\[$bit\]"] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edge none
        if {abs($x - [$box xMin]) < 1000} { set edge west }
        if {abs($x - [$box xMax]) < 1000} { set edge east }
        if {abs($y - [$box yMin]) < 1000} { set edge south }
        if {abs($y - [$box yMax]) < 1000} { set edge north }
        dict set edges $edge 1
    }
    return [expr {[dict size $edges] == 1 ? [dict keys $edges] : "none"}]
}
# Each bank's slot and read side come from the flow's settings.
set channel [open $::env(FLOW_DIR)/settings.tcl]
set settings [read $channel]
close $channel
set start [string first "set macro_slots \{" $settings]
set macro_slots {}
if {$start < 0} {
    fail "no macro_slots in the flow settings"
} else {
    set end [string first \n $settings $start]
    while {$end > 0 && ![info complete [string range $settings $start $end]]} { set end [string first \n $settings [expr {$end + 1}]] }
    set macro_slots [lindex [string range $settings $start $end] 2]
}
if {[llength $macros] != 8 || [dict size $macro_slots] != 8} { fail "[llength $macros] macros and [dict size $macro_slots] slots, not 8" }
set columns [dict create rotated {} upright {}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set stance [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90} ? "rotated" : "upright"}]
    dict lappend columns $stance [$box xMin]
    if {![dict exists $macro_slots $name]} {
        fail "$name has no slot in the flow settings"
        continue
    }
    lassign [dict get $macro_slots $name] column index wanted
    if {$stance ne [expr {$column eq "R" ? "rotated" : "upright"}]} { fail "$name ([$inst getOrient]) is $stance, but its slot is in column $column" }
    if {[read_edge $inst] ne $wanted} { fail "$name ([$inst getOrient]) has dout1 on the [read_edge $inst] edge, not $wanted" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
set rotated_x [lsort -unique [dict get $columns rotated]]
set upright_x [lsort -unique [dict get $columns upright]]
if {[llength [dict get $columns rotated]] != 3 || [llength [dict get $columns upright]] != 5} {
    fail "[llength [dict get $columns rotated]] rotated and [llength [dict get $columns upright]] flat macros, not 3 and 5"
} elseif {[llength $rotated_x] != 1 || [llength $upright_x] != 1 || $rotated_x >= $upright_x} {
    fail "the rotated macros at x $rotated_x and the flat ones at x $upright_x do not form a west and an east column"
}
if {$failures == $item_start} { pass "3 rotated macros in the west column, 5 flat in the east column, read sides right, fixed, inside the core and apart" }

# Keep-out: no placement row runs over a macro or within 2 um of it, so no legal cell can lie there.
# Cells of a global placement are not yet legal, so the rows are judged rather than the cells.
set item keepout
set item_start $failures
set halo [ord::microns_to_dbu 2.0]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} { fail "row [$row getName] runs within 2 um of [$macro getName]" }
        }
    }
}
if {$failures == $item_start} { pass "[llength [$block getRows]] rows, none within 2 um of a macro" }

# Pin sides by interface
set item pin_sides
set item_start $failures
set die [$block getDieArea]
proc side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {
    {^smp_} west {^clk$} west {^rst_n$} west {^trig_} east
    {^rd_} north {^s_axi_} south {^axi_a} south {^scan_} south {^test_mode$} south
}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $sides {
        if {[regexp $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted eq ""} { fail "port $name has no side in the plan"; continue }
    if {[llength [$bterm getBPins]] == 0} { fail "port $name is not placed"; continue }
    set actual [side $bterm]
    if {$actual ne $wanted} { fail "port $name is on the $actual edge, not $wanted" }
    incr pins
}
if {$failures == $item_start} { pass "$pins signal ports on their interface's edge" }

# Layers: supply pins on met5, signal pins below it, routing layers in the flow's settings
set item layers
set item_start $failures
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "met5"} { fail "signal pin [$bterm getName] on met5" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "met5"} {
                    fail "supply pin of [$net getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
}
foreach {variable wanted} {signal_layers met1-met4 clock_layers met3-met4} {
    if {![regexp "set $variable (\\S+)" $settings -> value]} {
        fail "no $variable in the flow settings"
    } elseif {$value ne $wanted} {
        fail "$variable is $value, not $wanted"
    }
}
if {$failures == $item_start} { pass "supply pins on met5, signal pins below, signal_layers met1-met4, clock_layers met3-met4" }

# Scan chains: scan_in[i] through the flops' SCD and Q to scan_out[i], one clock domain each
# The port that drives a net, through buffers, clock buffers and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc clock_root {inst} {
    return [source_port [[$inst findITerm CLK] getNet]]
}

# The next scan input or scan output behind the buffers that repair put on a net. Functional loads
# of a flop's Q are passed by, so the search looks for an SCD pin or a scan_out port only.
proc through_buffers {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [dict size $seen] < 200} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return $net }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $net }
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} $master]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return "NULL"
}

set item scan_chain
set item_start $failures
set chained 0
set domains {}
for {set chain 0} {$chain < 18} {incr chain} {
    set net [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set roots {}
    set last ""
    while {$net ne "NULL" && $length < 100000} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        if {[source_port [[$next findITerm SCE] getNet]] ne "scan_en"} { fail "[$next getName] shifts without scan_en" }
        dict set roots [clock_root $next] 1
        set last $next
        incr length
        set net [through_buffers [[$next findITerm Q] getNet]]
    }
    set ends [expr {$net ne "NULL" && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$chain\]"] >= 0}]
    if {!$ends} { fail "chain $chain does not reach scan_out\[$chain\] ($length flops)" }
    if {[dict size $roots] != 1} { fail "chain $chain spans clocks [dict keys $roots]" }
    if {$last ne "" && [regexp {stage1} [$last getName]]} { fail "chain $chain ends on a synchronizer's first stage [$last getName]" }
    lappend domains [lindex [dict keys $roots] 0]
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
if {$chained != $scan_flops} { fail "$chained flops in chains, $scan_flops scan flops in the design" }
set core_domains [lsort -unique [lrange $domains 0 15]]
if {$core_domains ne "clk" || [lindex $domains 16] ne "axi_aclk" || [lindex $domains 17] ne "rd_clk"} {
    fail "chain clocks are $domains, not 16 x clk, axi_aclk, rd_clk"
}
if {$failures == $item_start} { pass "18 chains, $chained flops, clocks $core_domains, [lindex $domains 16], [lindex $domains 17]" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
