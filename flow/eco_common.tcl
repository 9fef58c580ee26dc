# Procedures of the ECO's two sessions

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
