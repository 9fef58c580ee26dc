# Routed setup slack of the worst endpoints against each stage's estimate less its margin
# usage: CHECK_ODB=build/flow/7_droute.odb [CHECK_SPEF=file] openroad -exit -no_init -threads 2 scripts/stage_margins.tcl
# The stage databases default to build/flow/4_place.odb, 5_cts.odb and 6_groute.odb
# (CHECK_PLACE_ODB, CHECK_CTS_ODB, CHECK_GROUTE_ODB).

set endpoint_count 200

proc stop {text} {
    puts "FAIL stage_margins: $text"
    exit 1
}

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set kit $::env(FLOW_HOME)/platforms/sky130hd
set platform [input PLATFORM_DIR build/platform]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sdc [input CHECK_SDC constraints/tae_func.sdc]
set threads [input CHECK_THREADS 2]
set work [input CHECK_OUT build/checks/stage_margins]
set stage [input CHECK_STAGE routed]

# One session for the routed block, which then starts one session for each stage database.
proc load {odb stage} {
    global kit platform sram sdc
    set views [list $kit/lef/sky130_fd_sc_hd.tlef $kit/lef/sky130_fd_sc_hd_merged.lef $platform/$sram.lef \
        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $platform/$sram.lib \
        $platform/rc.tcl $sdc $odb]
    foreach path $views {
        if {![file readable $path]} { stop "missing $path" }
    }
    foreach path [lrange $views 0 2] { read_lef $path }
    foreach path [lrange $views 3 4] { read_liberty $path }
    read_db $odb

    # Clocks are ideal at placement and propagated from the clock tree on, as each stage timed them.
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_sdc $sdc
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $platform/rc.tcl
}

# Worst setup slack at a pin or port, or why there is none
proc endpoint_slack {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return missing }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} { return untimed }
    return $slack
}

# Stage session
if {$stage ne "routed"} {
    set odb $::env(CHECK_STAGE_ODB)
    load $odb $stage
    if {$stage eq "groute"} {
        if {![grt::have_routes]} { stop "$odb holds no global route" }
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    set channel [open $::env(CHECK_ENDPOINT_FILE)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
        puts "SLACK $name [endpoint_slack $name]"
    }
    exit 0
}

# Written margins
set settings [input FLOW_DIR flow]/settings.tcl
if {![file readable $settings]} { stop "missing $settings" }
set channel [open $settings]
set text [read $channel]
close $channel
if {![regexp {set setup_margins \[dict create ([^\]]*)\]} $text -> margins]} { stop "no setup_margins in $settings" }
foreach name {place cts groute} {
    if {![dict exists $margins $name]} { stop "no $name margin in $settings" }
}
set databases [dict create \
    place [input CHECK_PLACE_ODB build/flow/4_place.odb] \
    cts [input CHECK_CTS_ODB build/flow/5_cts.odb] \
    groute [input CHECK_GROUTE_ODB build/flow/6_groute.odb]]
dict for {name path} $databases {
    if {![file readable $path]} { stop "missing the $name database $path" }
}

# Routed block
# Without a SPEF, OpenRCX extracts with the kit's max rules, as sign-off does at ss, and the cut
# layers get the via resistance of the flow's own RC file. The timer reads the extraction back
# from a SPEF.
set odb [input CHECK_ODB build/flow/7_droute.odb]
set spef [input CHECK_SPEF ""]
load $odb routed
if {$spef ne ""} {
    if {![file readable $spef]} { stop "missing $spef" }
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    set rules [input CHECK_RCX_RULES $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
    if {![file readable $rules]} { stop "missing $rules" }
    set channel [open $platform/rc.tcl]
    set text [read $channel]
    close $channel
    foreach {line cut kohm} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohm}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    file mkdir $work
    file delete $work/routed.spef
    write_spef $work/routed.spef
    if {![file exists $work/routed.spef] || [file size $work/routed.spef] == 0} { stop "OpenRCX wrote no SPEF for $odb" }
    read_spef $work/routed.spef
    set parasitics "OpenRCX with [file tail $rules]"
}
if {[info exists ::env(CHECK_MUTATE)]} { source $::env(CHECK_MUTATE) }

# Worst endpoints
# Setup checks at registers, macros and clock gates, and output budgets. Recovery checks and the
# set_max_delay bounds of resets and crossings are left out. Names are taken first, because a later
# timing query frees the path ends.
set names {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end check_role] ni {setup "output setup"} || [$path_end is_path_delay]} continue
    lappend names [get_full_name [$path_end pin]]
}
set ends {}
foreach name [lsort -unique $names] {
    set slack [endpoint_slack $name]
    if {![string is double -strict $slack]} { stop "routed endpoint $name is $slack" }
    dict set ends $name $slack
}
if {![dict size $ends]} { stop "no setup endpoint in $odb" }
set ranked [lrange [lsort -real -index 1 -stride 2 $ends] 0 [expr {2 * $endpoint_count - 1}]]
file mkdir $work
set endpoint_file $work/endpoints.txt
set channel [open $endpoint_file w]
puts $channel [join [dict keys $ranked] \n]
close $channel

# Stage estimates
set results {}
set faults {}
dict for {name path} $databases {
    set log $work/$name.log
    set ::env(CHECK_STAGE) $name
    set ::env(CHECK_STAGE_ODB) $path
    set ::env(CHECK_ENDPOINT_FILE) $endpoint_file
    set failed [catch {exec openroad -exit -no_init -threads $threads [info script] >& $log}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$failed} {
        if {![regexp -line {^FAIL stage_margins: (.*)$} $text -> reason]} { set reason "the session ended early, see $log" }
        lappend faults "$name: $reason"
        continue
    }
    foreach {line endpoint slack} [regexp -all -inline -line {^SLACK (\S+) (\S+)$} $text] {
        dict set results $name $endpoint $slack
    }
    if {![dict exists $results $name]} { lappend faults "$name: the session gave no slack, see $log" }
}

# Comparison
puts "stage_margins: $odb, $parasitics, [dict size $ranked] worst setup endpoints"
puts [format "routed WNS %.3f ns at %s" [lindex $ranked 1] [lindex $ranked 0]]
puts [format "%-7s %13s %7s %8s %8s %18s" stage database margin judged outside "worst shortfall ns"]
set details {}
dict for {name path} $databases {
    set margin [dict get $margins $name]
    if {![dict exists $results $name]} {
        puts [format "%-7s %13s %7.2f %8s %8s %18s" $name [file tail $path] $margin - - -]
        continue
    }
    set judged 0
    set outside 0
    set worst ""
    set lost {}
    dict for {endpoint routed} $ranked {
        set estimate [expr {[dict exists $results $name $endpoint] ? [dict get $results $name $endpoint] : "no answer"}]
        if {![string is double -strict $estimate]} {
            lappend lost "$endpoint ($estimate)"
            continue
        }
        incr judged
        set shortfall [expr {$estimate - $margin - $routed}]
        if {$worst eq "" || $shortfall > $worst} { set worst $shortfall }
        if {$shortfall > 0} {
            incr outside
            dict lappend details $name [list $shortfall [format "  %-6s %-60s stage %7.3f routed %7.3f short by %.3f" \
                $name $endpoint $estimate $routed $shortfall]]
        }
    }
    if {$worst ne ""} { set worst [format %.3f $worst] }
    puts [format "%-7s %13s %7.2f %8d %8d %18s" $name [file tail $path] $margin $judged $outside $worst]
    if {$outside} { lappend faults "$outside endpoints outside the $name margin" }
    if {[llength $lost]} {
        lappend faults "[llength $lost] endpoints not found in the $name database"
        foreach entry [lrange $lost 0 9] { dict lappend details $name [list inf "  $name: $entry"] }
    }
}
if {[dict size $details]} {
    puts "endpoints outside or not found, at most 10 per stage"
    dict for {name lines} $details {
        foreach entry [lrange [lsort -real -decreasing -index 0 $lines] 0 9] { puts [lindex $entry 1] }
    }
}
if {[llength $faults]} { stop [join $faults ", "] }
puts "PASS stage_margins: every endpoint within each stage's margin"
