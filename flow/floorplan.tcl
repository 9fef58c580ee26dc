# Floorplan: outline, SRAM columns, pins, taps and power grid
source $::env(FLOW_DIR)/settings.tcl

read_views
read_verilog $out/1_synth.v
link_design tae
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Scan pins
# Synthesis tied the scan pins of every flop off. The enable now comes from scan_en, and each scan input
# loops back from its own flop's output until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set scan_masters [dict values $scan_pairs]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_q"]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $output
    incr scan_flops
}
puts "scan: $scan_flops flops on scan_en"

# Tie cells left without loads
remove_idle_ties $block

# Outline
# Core area is the macros' footprint plus the synthesized cell area at the starting utilization,
# 1.6 times as tall as wide.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_long [ord::dbu_to_microns [$macro_master getWidth]]
set macro_short [ord::dbu_to_microns [$macro_master getHeight]]

set report [open $out/reports/synth_area.rpt]
set area_text [read $report]
close $report
if {![regexp {Chip area for module '\\tae': ([0-9.]+)} $area_text -> cell_area]} {
    error "no cell area in reports/synth_area.rpt"
}
set core_area [expr {[llength $macros] * $macro_long * $macro_short + $cell_area / $starting_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]

set site_width 0.46
set row_height 2.72
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($aspect_ratio * $core_width / $row_height) * $row_height}]
# The die is 1.6 times as tall as wide too, so the north and south margins are wider than the east
# and west ones, and they carry the wires that pass round the ends of the macro columns.
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set margin_y [expr {round(($aspect_ratio * $die_width - $core_height) / 2 / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f), starting utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}] \
    [expr {100 * $cell_area / ($core_width * $core_height - [llength $macros] * $macro_long * $macro_short)}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

set core_x0 $margin_x
set core_x1 [expr {$margin_x + $core_width}]
set core_y0 $margin_y
set core_y1 [expr {$margin_y + $core_height}]

# Macro columns
# Column R holds three macros on their long side, column U five lying flat. Two flat macros side by
# side would need 1,366 um of a 1,358 um core, so this is the only split with wide strips.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
set x_rotated [snap [expr {$core_x0 + $west_strip}] $site_width]
set x_upright [snap [expr {$core_x1 - $east_strip - $macro_long}] $site_width]
set strips [list \
    A [expr {$x_rotated - $core_x0}] \
    B [expr {$x_upright - $x_rotated - $macro_short}] \
    E [expr {$core_x1 - $x_upright - $macro_long}]]

# Macro rows
# The macros of a column stand at a pitch that is a multiple of 6.9 um, from the south edge of the
# core up, raised by less than 6.9 um so that every top edge lies 0.8 um above a multiple of 6.9 um,
# the alignment that routed cleanly over these macros. A column that stood a few microns off the
# core edge left power-grid channels there that pdngen could not repair.
proc column_rows {count height} {
    global core_y0 core_height top_edge_pitch top_edge_offset
    set pitch [expr {floor(($core_height - $height) / ($count - 1) / $top_edge_pitch) * $top_edge_pitch}]
    set phase [expr {fmod($core_y0 + $height - $top_edge_offset, $top_edge_pitch)}]
    set first [expr {$core_y0 + ($phase > 0 ? $top_edge_pitch - $phase : 0)}]
    set first [expr {round($first / 0.005) * 0.005}]
    if {$first + ($count - 1) * $pitch + $height > $core_y0 + $core_height} {
        set pitch [expr {$pitch - $top_edge_pitch}]
    }
    set rows {}
    for {set index 0} {$index < $count} {incr index} { lappend rows [expr {$first + $index * $pitch}] }
    return [list $pitch $rows]
}
lassign [column_rows 3 $macro_long] rotated_pitch rotated_rows
lassign [column_rows 5 $macro_short] upright_pitch upright_rows
if {[lindex $rotated_rows 0] < $core_y0 || [lindex $upright_rows 0] < $core_y0 \
        || [lindex $rotated_rows end] + $macro_long > $core_y1 || [lindex $upright_rows end] + $macro_short > $core_y1} {
    error "a macro column does not fit the core height"
}
puts [format "floorplan: strips A %.2f, B %.2f, E %.2f um; gaps %.2f um in column R, %.2f um in column U" \
    {*}[dict values $strips] [expr {$rotated_pitch - $macro_long}] [expr {$upright_pitch - $macro_short}]]

if {[llength $macros] != [dict size $macro_slots]} { error "[llength $macros] macros for [dict size $macro_slots] slots" }

proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Corner of the macro nearest to its port-0 clock pin, which sits 41 um from the R0 write corner
proc write_corner {inst} {
    set box [$inst getBBox]
    lassign [pin_centre $inst clk0] x y
    set middle_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set middle_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [list [expr {$y > $middle_y ? "north" : "south"}] [expr {$x > $middle_x ? "east" : "west"}]]
}

# Edge that carries all 32 dout1 pins, or none
proc read_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lassign [pin_centre $inst "dout1\[$bit\]"] x y
        set edge none
        if {abs($x - [ord::dbu_to_microns [$box xMin]]) < 1} { set edge west }
        if {abs($x - [ord::dbu_to_microns [$box xMax]]) < 1} { set edge east }
        if {abs($y - [ord::dbu_to_microns [$box yMin]]) < 1} { set edge south }
        if {abs($y - [ord::dbu_to_microns [$box yMax]]) < 1} { set edge north }
        dict set edges $edge 1
    }
    return [expr {[dict size $edges] == 1 ? [dict keys $edges] : "none"}]
}

proc stance {inst} {
    return [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90} ? "rotated" : "upright"}]
}

# Each macro takes the orientation whose transformed pins put the write corner and dout1 where its
# slot wants them.
foreach {name slot} $macro_slots {
    lassign $slot column index read_side corner
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no macro $name" }
    if {$column eq "R"} {
        set x $x_rotated
        set y [lindex $rotated_rows $index]
    } else {
        set x $x_upright
        set y [lindex $upright_rows $index]
    }
    set wanted [list [expr {$column eq "R" ? "rotated" : "upright"}] $read_side $corner]
    set chosen ""
    foreach orient {R0 MX MY R180 R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        if {[list [stance $inst] [read_edge $inst] [write_corner $inst]] eq $wanted} {
            set chosen $orient
            break
        }
    }
    if {$chosen eq ""} { error "no orientation of $name fits slot $column$index" }
    $inst setPlacementStatus FIRM
}

# Orientation check
# Each macro is read back from the database: its stance, write corner and dout1 edge.
set faults 0
foreach {name slot} $macro_slots {
    lassign $slot column index read_side corner
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [pin_centre $inst clk0] clock_x clock_y
    lassign [pin_centre $inst {dout1[0]}] first_x first_y
    lassign [pin_centre $inst {dout1[31]}] last_x last_y
    set found [list [stance $inst] [read_edge $inst] [write_corner $inst]]
    set ok [expr {$found eq [list [expr {$column eq "R" ? "rotated" : "upright"}] $read_side $corner]}]
    if {!$ok} { incr faults }
    puts [format "floorplan: %-23s %s%d %-5s at (%.2f, %.2f) %s, write corner %s, clk0 at (%.2f, %.2f), dout1 on the %s edge from (%.2f, %.2f) to (%.2f, %.2f)  %s" \
        $name $column $index [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [lindex $found 0] [join [lindex $found 2] -] $clock_x $clock_y [lindex $found 1] \
        $first_x $first_y $last_x $last_y [expr {$ok ? "ok" : "WRONG"}]]
}
if {$faults} { error "$faults macros with the wrong orientation" }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps of column U
# The gaps between the flat macros are 18 um and carry the write and read wires of the macros on
# either side, so rows that cross column U there are cut back to strip B. Rows over column R's ends
# are cut back too, since the thin strip there leaves pdngen a met4 channel it cannot repair. The
# exception is the first row above each flat macro. dout1 spreads over 387 um of the macro's top
# edge and may drive only 27.6 fF, so its read-data registers sit in that row, whose rails reach the
# grid through the met4 straps in the gap.
set upright_x0 [ord::microns_to_dbu [expr {$x_upright - $macro_halo}]]
set upright_x1 [ord::microns_to_dbu [expr {$x_upright + $macro_long + $macro_halo}]]
set site_dbu [ord::microns_to_dbu $site_width]
set read_rows {}
foreach y $upright_rows {
    set clear [ord::microns_to_dbu [expr {$y + $macro_short + $macro_halo}]]
    lappend read_rows [expr {[ord::microns_to_dbu $core_y0] + int(ceil(double($clear - [ord::microns_to_dbu $core_y0]) / [ord::microns_to_dbu $row_height])) * [ord::microns_to_dbu $row_height]}]
}
set rotated_x0 [ord::microns_to_dbu [expr {$x_rotated - $macro_halo}]]
set rotated_x1 [ord::microns_to_dbu [expr {$x_rotated + $macro_short + $macro_halo}]]
set rotated_y0 [ord::microns_to_dbu [lindex $rotated_rows 0]]
set rotated_y1 [ord::microns_to_dbu [expr {[lindex $rotated_rows end] + $macro_long}]]
set split 0
set east_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $upright_x1} {
        odb::dbRow_destroy $row
        incr east_rows
        continue
    }
    set beside_rotated [expr {[$box xMin] < $rotated_x1 && [$box xMax] > $rotated_x0 \
        && ([$box yMin] >= $rotated_y1 || [$box yMax] <= $rotated_y0)}]
    if {$beside_rotated} {
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set index 0
        foreach piece [list [list [$box xMin] $rotated_x0] [list $rotated_x1 [$box xMax]]] {
            lassign $piece low high
            set low [expr {[$box xMin] + (($low - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
            set sites [expr {($high - $low) / $site_dbu}]
            if {$sites < 1} continue
            odb::dbRow_create $block "${name}_$index" $site $low $y $orient HORIZONTAL $sites $site_dbu
            incr index
        }
        incr split
        continue
    }
    if {[$box xMax] <= $upright_x0 || [$box yMin] in $read_rows} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set pieces [list [list [$box xMin] $upright_x0]]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece low high
        set low [expr {[$box xMin] + (($low - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set sites [expr {($high - $low) / $site_dbu}]
        if {$sites < 1} continue
        odb::dbRow_create $block "${name}_$index" $site $low $y $orient HORIZONTAL $sites $site_dbu
        incr index
    }
    incr split
}
puts "floorplan: $split rows cut back from the gaps of column U, [llength $read_rows] kept for read-data registers, $east_rows removed east of it"

# Pins by interface
# Each channel's 64 sample bits and valid enter the west edge in bit order, within the quarter of
# its height nearest the banks it writes, and clk and rst_n at mid-height.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

set quarter [expr {$core_height / 4}]
for {set channel 0} {$channel < 4} {incr channel} {
    set names {}
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "smp_data\[[expr {64 * $channel + $bit}]\]" }
    lappend names "smp_valid\[$channel\]"
    set place [lindex $channel_quarters $channel]
    set low [expr {$core_y0 + $place * $quarter + 20}]
    set high [expr {$core_y0 + ($place + 1) * $quarter - 20}]
    set_io_pin_constraint -pin_names $names -region left:[span $low $high] -group -order
}
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[span [expr {$middle_y - 10}] [expr {$middle_y + 10}]]

# The trigger outputs pass round the ends of column U, whose gaps are full with the macros' own
# wires. The flag and count leave near the south end of the east edge and the time near the north
# end, and the die margin east of the column takes them the rest of the way.
set upright_low [lindex $upright_rows 0]
set upright_high [expr {[lindex $upright_rows end] + $macro_short}]
set_io_pin_constraint -pin_names [ports {trig_flag trig_count*}] -region right:[span 2.0 [expr {$upright_low + 300.0}]]
set_io_pin_constraint -pin_names [ports {trig_time*}] -region right:[span [expr {$upright_high - 300.0}] [expr {$die_height - 2.0}]]

# Readout on the north edge above strip B. Control and test on the south edge below strip A, where
# the register slices are.
set strip_b_low [expr {$x_rotated + $macro_short + 2}]
set strip_b_high [expr {$x_upright - 2}]
set_io_pin_constraint -pin_names [ports {rd_*}] -region top:[span $strip_b_low $strip_b_high]
set_io_pin_constraint -pin_names [ports {s_axi_* axi_aclk axi_aresetn scan_* test_mode}] \
    -region bottom:[span [expr {$core_x0 + 5}] [expr {$x_rotated - 5}]]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 1 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Power grid
# Rails on met1, straps on met4 and met5, block pins on the met5 straps.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# met5 straps
# Rotated, each SRAM's met4 ring strips run east-west at both ends, VGND outside VPWR, 3.4 um apart,
# so no regular met5 pitch lies over all four. A met5 strap runs exactly over each strip of each
# macro in column R, across the whole core. The flat macros of column U have their ring strips
# north-south and take via4 from any met5 strap that crosses them. The strips are read from the
# macro's supply pins; their offsets hold in every rotated orientation because they are symmetric
# about the middle of the macro.
proc supply_strips {master pin} {
    set strips {}
    set length [$master getWidth]
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met4" || [$box getDY] < [$master getHeight] / 2} continue
            lappend strips [list [$box xMin] [$box xMax]]
        }
    }
    set strips [lsort -integer -index 0 $strips]
    set mirrored [lsort -integer -index 0 [lmap strip $strips { list [expr {$length - [lindex $strip 1]}] [expr {$length - [lindex $strip 0]}] }]]
    if {[llength $strips] != 2 || $strips ne $mirrored} { error "$pin strips on met4 are not a symmetric pair: $strips" }
    return [lmap strip $strips { lmap value $strip { ord::dbu_to_microns $value } }]
}

set strap_width 1.6
set strap_spacing 1.6

# Each end of a macro has a VGND and a VPWR strip, and one add_pdn_stripe lays a strap over each, in
# the order they come from the macro edge; two separate stripes that close together cut each other.
set strips {}
foreach {net pin} {VGND vssd1 VPWR vccd1} {
    foreach strip [supply_strips $macro_master $pin] {
        lassign $strip low high
        if {$high - $low < $strap_width} { error "$pin strip narrower than a met5 strap" }
        lappend strips [list $net [expr {($low + $high) / 2}]]
    }
}
set strips [lsort -real -index 1 $strips]
set strap_groups {}
foreach {near far} [list [lindex $strips 0] [lindex $strips 1] [lindex $strips 2] [lindex $strips 3]] {
    foreach y $rotated_rows {
        lappend strap_groups [list [list [lindex $near 0] [lindex $far 0]] \
            [expr {$y + [lindex $near 1]}] [expr {[lindex $far 1] - [lindex $near 1]}]]
    }
}
set ring_straps [llength $strap_groups]

# Elsewhere the nets alternate every 13.6 um, and a strap that would crowd a ring strap is left out.
# No strap runs in the few microns above and below the columns, where no met4 strap can reach it.
set regular_pitch 13.6
set keep_clear [expr {$strap_width + $strap_spacing}]
set columns_low [expr {min([lindex $rotated_rows 0], [lindex $upright_rows 0]) + $macro_halo + $keep_clear}]
set columns_high [expr {max([lindex $rotated_rows end] + $macro_long, [lindex $upright_rows end] + $macro_short) - $macro_halo - $keep_clear}]
set net VPWR
for {set y [expr {$core_y0 + $regular_pitch / 2}]} {$y < $columns_high} {set y [expr {$y + $regular_pitch}]} {
    if {$y < $columns_low} continue
    set crowded 0
    foreach group [lrange $strap_groups 0 [expr {$ring_straps - 1}]] {
        lassign $group nets low separation
        if {$y > $low - $keep_clear && $y < $low + $separation + $keep_clear} { set crowded 1 }
    }
    if {!$crowded} { lappend strap_groups [list $net $y 0] }
    set net [expr {$net eq "VPWR" ? "VGND" : "VPWR"}]
}

set strap_groups [lsort -real -index 1 $strap_groups]
set previous ""
set count 0
foreach group $strap_groups {
    lassign $group nets y separation
    if {$previous ne "" && $y - $previous < $strap_width + $strap_spacing} {
        error [format "met5 straps at %.2f and %.2f um are closer than the spacing" $previous $y]
    }
    set previous [expr {$y + $separation}]
    set offset [expr {round(($y - $core_y0) / 0.005) * 0.005}]
    set spacing [expr {$separation > 0 ? $separation - $strap_width : $strap_spacing}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $spacing -pitch $core_height \
        -offset $offset -number_of_straps 1 -nets $nets
    incr count [llength $nets]
}
puts "floorplan: $count met5 straps, [expr {2 * $ring_straps}] of them over the ring strips of column R"

# Macro grid
# The core's met5 straps lie exactly over the ring strips, so the macro grid only drops via4 onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Constants
lassign $tie_cell tie high low
set tie_library [get_name [get_property [get_lib_cells $tie] library]]
repair_tie_fanout -separation 5 $tie_library/$tie/$low
repair_tie_fanout -separation 5 $tie_library/$tie/$high
global_connect

source $::env(FLOW_DIR)/regions.tcl

report_design_area
write_db $out/2_floorplan.odb
