# core_clk insertion delay and skew at ss over every register and macro clock pin of the built tree
# usage: CHECK_ODB=build/flow/5_cts.odb [CHECK_SPEF=file | CHECK_PARASITICS=placement|global_routing] \
#        openroad -exit -no_init -threads 2 scripts/clock_tree.tcl

set insertion_limit 3.5
set skew_limit 0.6

proc stop {text} {
    puts "FAIL clock_tree: $text"
    exit 1
}

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Views
set kit $::env(FLOW_HOME)/platforms/sky130hd
set platform [input PLATFORM_DIR build/platform]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set odb [input CHECK_ODB build/flow/5_cts.odb]
set sdc [input CHECK_SDC constraints/tae_func.sdc]
set spef [input CHECK_SPEF ""]
set views [list $kit/lef/sky130_fd_sc_hd.tlef $kit/lef/sky130_fd_sc_hd_merged.lef $platform/$sram.lef \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $platform/$sram.lib \
    $platform/rc.tcl $odb $sdc]
if {$spef ne ""} { lappend views $spef }
foreach path $views {
    if {![file readable $path]} { stop "missing $path" }
}
foreach path [lrange $views 0 2] { read_lef $path }
foreach path [lrange $views 3 4] { read_liberty $path }
read_db $odb
if {[info exists ::env(CHECK_MUTATE)]} { source $::env(CHECK_MUTATE) }
set block [ord::get_db_block]

# Constraints and parasitics
# The SDC places its port budgets at the registers' mean arrival once the tree is built.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/rc.tcl
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    set parasitics [input CHECK_PARASITICS placement]
    if {$parasitics ni {placement global_routing}} { stop "CHECK_PARASITICS is $parasitics, not placement or global_routing" }
    if {$parasitics eq "global_routing" && ![grt::have_routes]} { stop "$odb holds no global route" }
    estimate_parasitics -$parasitics
}

# Netlist sinks
# The clock net is followed from the clk port through buffers, inverters and clock gates. Its
# registers, gates and macro clk0 pins give the count that the timed sinks must reach.
proc is_repeater {master} {
    global repeaters
    set name [$master getName]
    if {![info exists repeaters($name)]} {
        set cell [sta::find_liberty_cell $name]
        set repeaters($name) [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
    return $repeaters($name)
}

set port [$block findBTerm clk]
if {$port eq "NULL"} { stop "no clk port in $odb" }
set register {__s?e?df\w*_\d+$}
set netlist [dict create register 0 gate 0 macro 0 other 0]
set pending [list [$port getNet]]
set seen {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && $pin eq "clk0"} {
            dict incr netlist macro
        } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
            dict incr netlist gate
            lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        } elseif {[regexp $register [$master getName]] && $pin eq "CLK"} {
            dict incr netlist register
        } else {
            dict incr netlist other
        }
    }
}

# Timed sinks
# A sink is a pin on the clock network that clocks a setup check (flop, clock gate or macro).
set clock [sta::find_clock core_clk]
if {$clock eq "NULL"} { stop "no clock core_clk in $sdc" }
set sinks {}
set timed [dict create register 0 gate 0 macro 0]
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        if {![sta::is_clock $pin]} continue
        set vertex [lindex [$pin vertices] 0]
        set edge ""
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set check [$edges next]
            if {[$check role] eq "setup"} { set edge [[lindex [$check timing_arcs] 0] from_edge_name] }
        }
        $edges finish
        if {$edge ne ""} { lappend sinks [list $vertex $edge [get_full_name $pin] [get_property $inst ref_name]] }
    }
}

# Latest arrival at each sink of its checking edge from a core_clk edge, in ns
proc latest_arrivals {} {
    global sinks clock
    sta::worst_slack_cmd max
    set arrivals {}
    foreach sink $sinks {
        lassign $sink vertex edge name master
        set latest ""
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
            set time [expr {1e9 * ([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]])}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
        if {$latest ne ""} { lappend arrivals [list $latest $name $master] }
    }
    return [lsort -real -index 0 $arrivals]
}

set arrivals [latest_arrivals]
foreach entry $arrivals {
    set master [lindex $entry 2]
    if {[regexp {_32x512_} $master]} {
        dict incr timed macro
    } elseif {[regexp {clkp_\d+$} $master]} {
        dict incr timed gate
    } else {
        dict incr timed register
    }
}
if {![llength $arrivals]} { stop "no core_clk sink found in $odb" }

# Figures
# The tree's sinks are the registers' and macros' clock pins. A clock gate's CLK pin is a node inside
# the tree, one gate delay ahead of the registers it drives, so its arrival is reported but not
# counted in the skew. Its enable is timed against that arrival like any other setup check.
set judged [lmap entry $arrivals { expr {[regexp {clkp_\d+$} [lindex $entry 2]] ? [continue] : $entry} }]
set gate_arrivals [lmap entry $arrivals { expr {[regexp {clkp_\d+$} [lindex $entry 2]] ? $entry : [continue]} }]
if {![llength $judged]} { stop "no register or macro sink found in $odb" }
set earliest [lindex $judged 0 0]
set latest [lindex $judged end 0]
set skew [expr {$latest - $earliest}]
set expected [expr {[dict get $netlist register] + [dict get $netlist gate] + 8}]
puts "clock_tree: $odb, parasitics $parasitics, sky130_fd_sc_hd__ss_100C_1v60 with the SDC's derates"
puts [format "sinks timed: %d registers, %d gates, %d macros (%d)" \
    [dict get $timed register] [dict get $timed gate] [dict get $timed macro] [llength $arrivals]]
puts [format "sinks in the netlist: %d registers, %d gates, %d macros, %d other loads; expected %d" \
    [dict get $netlist register] [dict get $netlist gate] [dict get $netlist macro] [dict get $netlist other] $expected]
puts [format "registers and macros: insertion (latest arrival) %.3f ns, earliest %.3f ns, skew %.3f ns over %d sinks" \
    $latest $earliest $skew [llength $judged]]
if {[llength $gate_arrivals]} {
    puts [format "clock gate CLK pins (not judged): %.3f to %.3f ns over %d gates" \
        [lindex $gate_arrivals 0 0] [lindex $gate_arrivals end 0] [llength $gate_arrivals]]
}
puts "earliest sinks"
foreach entry [lrange $judged 0 4] { puts [format "  %.3f ns  %s" {*}[lrange $entry 0 1]] }
puts "latest sinks"
foreach entry [lreverse [lrange $judged end-4 end]] { puts [format "  %.3f ns  %s" {*}[lrange $entry 0 1]] }

# The same tree without the SDC's derates, for comparison with reports that leave them out
unset_timing_derate
set plain [lmap entry [latest_arrivals] { expr {[regexp {clkp_\d+$} [lindex $entry 2]] ? [continue] : $entry} }]
if {[llength $plain]} {
    puts [format "without derates (not judged): insertion %.3f ns, earliest %.3f ns, skew %.3f ns" \
        [lindex $plain end 0] [lindex $plain 0 0] [expr {[lindex $plain end 0] - [lindex $plain 0 0]}]]
}

# Verdict
set faults {}
if {$latest > $insertion_limit} { lappend faults [format "insertion %.3f ns over %.1f ns" $latest $insertion_limit] }
if {$skew > $skew_limit} { lappend faults [format "skew %.3f ns over %.1f ns" $skew $skew_limit] }
if {[dict get $netlist macro] != 8 || [dict get $timed macro] != 8} {
    lappend faults "[dict get $timed macro] timed and [dict get $netlist macro] connected macro clk0 pins, not 8"
}
if {[llength $arrivals] != $expected} { lappend faults "[llength $arrivals] sinks timed, $expected in the netlist" }
if {[llength $faults]} { stop [join $faults ", "] }
puts [format "PASS clock_tree: insertion %.3f ns, skew %.3f ns over %d register and macro sinks" $latest $skew [llength $judged]]
