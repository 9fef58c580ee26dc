# Per-layer wire R and C of the flow's estimate against OpenRCX on the routed block
# usage: CHECK_ODB=build/flow/7_droute.odb [CHECK_RC=file] [CHECK_RCX_RULES=file] \
#        openroad -exit -no_init -threads 2 scripts/correlation.tcl

set tolerance 0.10
set minimum_nets 50
set judged_layers {met1 met2 met3 met4}

proc stop {text} {
    puts "FAIL correlation: $text"
    exit 1
}

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Views
set kit $::env(FLOW_HOME)/platforms/sky130hd
set platform [input PLATFORM_DIR build/platform]
set odb [input CHECK_ODB build/flow/7_droute.odb]
set rc [input CHECK_RC $platform/rc.tcl]
# OpenRCX extracts with the kit's max rules, the ones the slow corner is signed off with and the ones
# the flow's layer RC was taken from.
set rules [input CHECK_RCX_RULES $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
set lefs [list $kit/lef/sky130_fd_sc_hd.tlef $kit/lef/sky130_fd_sc_hd_merged.lef $platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach path [concat $lefs [list $liberty $odb $rc $rules]] {
    if {![file readable $path]} { stop "missing $path" }
}
foreach path $lefs { read_lef $path }
read_liberty $liberty
read_db $odb
if {[info exists ::env(CHECK_MUTATE)]} { source $::env(CHECK_MUTATE) }
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Flow's values
# The estimator keeps them in SI units; here they become ohm/um and fF/um.
source $rc
set estimate {}
foreach name $judged_layers {
    set layer [$tech findLayer $name]
    dict set estimate $name r [expr {1e-6 * [est::layer_resistance $layer [sta::cmd_scene]]}]
    dict set estimate $name c [expr {1e9 * [est::layer_capacitance $layer [sta::cmd_scene]]}]
}

# Extraction
# Cut layers get no resistance here, so each net's extracted R is its wire alone.
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} { $layer setResistance 0.0 }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Wire length of each net by layer, and its count of pin accesses (vias up from li1)
set decoder [odb::dbWireDecoder]
proc layer_lengths {wire} {
    global decoder
    set lengths {}
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
            set layer ""
            set last ""
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $layer ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $length
            }
            set last $point
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {[[$via getBottomLayer] getName] eq "li1"} { dict incr lengths access }
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

# Samples
# Signal nets with a default-rule wire. Each sample holds the net's length on every layer (um),
# its extracted wire R (ohm) and its C to ground plus coupling (fF), which the estimator treats alike.
set samples {}
set layers {}
set dominant {}
set skipped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} { incr skipped; continue }
    set lengths [layer_lengths $wire]
    set access [expr {[dict exists $lengths access] ? [dict get $lengths access] : 0}]
    set lengths [dict map {layer length} [dict remove $lengths access] { expr {[ord::dbu_to_microns $length]} }]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$total <= 0} continue
    foreach layer [dict keys $lengths] {
        if {$layer ni $layers} { lappend layers $layer }
        if {[dict get $lengths $layer] >= 0.5 * $total} { dict incr dominant $layer }
    }
    dict set lengths access $access
    lappend samples [list $lengths [$net getTotalResistance] [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
}
if {![llength $samples]} { stop "no routed signal net in $odb" }
set layers [concat [lsort $layers] access]

# Least-squares fit over all nets
# Extracted R and C are fitted as a sum of length times a value per layer, so every net's routing
# counts, and no layer's value rests on the others' estimates. OpenRCX also gives each pin access
# its li1 landing (about 12 ohm), which the estimator leaves out, so the fit takes a fixed amount
# per access as well.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
        }
        if {abs([lindex $matrix $pivot $column]) == 0.0} { error "singular fit" }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set swap [lindex $vector $column]
        lset vector $column [lindex $vector $pivot]
        lset vector $pivot $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set k $column} {$k < $size} {incr k} {
                lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result {}
    for {set row 0} {$row < $size} {incr row} {
        lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
    }
    return $result
}

set size [llength $layers]
set normal [lrepeat $size [lrepeat $size 0.0]]
set right_r [lrepeat $size 0.0]
set right_c [lrepeat $size 0.0]
set length_sum [lrepeat $size 0.0]
foreach sample $samples {
    lassign $sample lengths resistance capacitance
    set row {}
    foreach layer $layers { lappend row [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}] }
    for {set i 0} {$i < $size} {incr i} {
        set x [lindex $row $i]
        if {$x == 0.0} continue
        lset length_sum $i [expr {[lindex $length_sum $i] + $x}]
        lset right_r $i [expr {[lindex $right_r $i] + $x * $resistance}]
        lset right_c $i [expr {[lindex $right_c $i] + $x * $capacitance}]
        for {set j 0} {$j < $size} {incr j} {
            lset normal $i $j [expr {[lindex $normal $i $j] + $x * [lindex $row $j]}]
        }
    }
}
if {[catch {solve $normal $right_r} fitted_r] || [catch {solve $normal $right_c} fitted_c]} {
    stop "the fit over layers $layers has no solution"
}

# Residual of the fit, as a share of the extracted totals
set residual_r 0.0
set residual_c 0.0
set total_r 0.0
set total_c 0.0
foreach sample $samples {
    lassign $sample lengths resistance capacitance
    set model_r 0.0
    set model_c 0.0
    foreach layer $layers r $fitted_r c $fitted_c {
        if {![dict exists $lengths $layer]} continue
        set model_r [expr {$model_r + $r * [dict get $lengths $layer]}]
        set model_c [expr {$model_c + $c * [dict get $lengths $layer]}]
    }
    set residual_r [expr {$residual_r + abs($resistance - $model_r)}]
    set residual_c [expr {$residual_c + abs($capacitance - $model_c)}]
    set total_r [expr {$total_r + $resistance}]
    set total_c [expr {$total_c + $capacitance}]
}

# Report
puts "correlation: $odb, OpenRCX with [file tail $rules], flow values from $rc"
puts [format "%d signal nets fitted, %d with a non-default rule left out; fit error %.1f%% of R, %.1f%% of C" \
    [llength $samples] $skipped [expr {100 * $residual_r / max($total_r, 1e-12)}] [expr {100 * $residual_c / max($total_c, 1e-12)}]]
puts [format "%-6s %6s %9s | %9s %9s %7s | %9s %9s %7s" layer nets "wire mm" "R flow" "R rcx" "R diff" "C flow" "C rcx" "C diff"]
puts [format "%-6s %6s %9s | %9s %9s %7s | %9s %9s %7s" "" "" "" ohm/um ohm/um "" fF/um fF/um ""]
set faults {}
foreach name $judged_layers {
    set index [lsearch -exact $layers $name]
    set nets [expr {[dict exists $dominant $name] ? [dict get $dominant $name] : 0}]
    if {$index < 0} {
        puts [format "%-6s %6d %9s | no wire on this layer" $name 0 -]
        lappend faults "$name carries no wire"
        continue
    }
    set flow_r [dict get $estimate $name r]
    set flow_c [dict get $estimate $name c]
    set rcx_r [lindex $fitted_r $index]
    set rcx_c [lindex $fitted_c $index]
    set diff_r [expr {($flow_r - $rcx_r) / $rcx_r}]
    set diff_c [expr {($flow_c - $rcx_c) / $rcx_c}]
    puts [format "%-6s %6d %9.2f | %9.4f %9.4f %+6.1f%% | %9.4f %9.4f %+6.1f%%" $name $nets \
        [expr {[lindex $length_sum $index] / 1000.0}] $flow_r $rcx_r [expr {100 * $diff_r}] $flow_c $rcx_c [expr {100 * $diff_c}]]
    if {$nets < $minimum_nets} { lappend faults "$name has $nets nets mostly on it, fewer than $minimum_nets" }
    if {abs($diff_r) > $tolerance} { lappend faults [format "%s R %+.1f%%" $name [expr {100 * $diff_r}]] }
    if {abs($diff_c) > $tolerance} { lappend faults [format "%s C %+.1f%%" $name [expr {100 * $diff_c}]] }
}
set index [lsearch -exact $layers access]
puts [format "pin access, fitted and not judged: %.2f ohm and %.3f fF each" [lindex $fitted_r $index] [lindex $fitted_c $index]]
if {[llength $faults]} { stop "[join $faults {, }] (limit 10% per layer)" }
puts "PASS correlation: R and C of met1 to met4 within 10% of OpenRCX"
