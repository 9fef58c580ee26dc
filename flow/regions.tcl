# Unit regions
# Without regions the placer spread units across column R, and the nets inside them then had to pass
# through its two gaps (run 9: 461 nets across column R, most of them inside one unit). Strip A holds
# the trigger path and channel 0's acquisition. Strip B is cut by height into one region for each
# other acquisition unit and one for the readout, so that each unit stands beside its banks' write
# ports and its stage-7 word crosses column R at a gap or an end (run 21: channel 2's word crossed
# the middle macro of column R, 57 nets, because its unit spread over 480 um of strip B).
# Column R's gaps keep their rows for repair buffers but get no unit, so they stay free for the nets
# that cross the column.
proc microns {value} { return [ord::microns_to_dbu $value] }

# The placer keeps a region's cells inside the bounding box of its boxes, so every region is one
# rectangle. The read registers of the flat macros are placed here instead (see below).
set unit_regions [dict create]
proc unit_region {name x0 y0 x1 y1} {
    global unit_regions block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    dict set unit_regions $name [list $region [odb::dbGroup_create $region $name]]
}

# The interpolator may stand at the north end of strip A, beside the end of the window chain and the
# trigger time's pins in the north-east corner, and then the trigger region stops below it.
set strip_a_x1 [microns [expr {$x_rotated - $macro_halo}]]
set south_a [microns [expr {$core_y0 + [dict get $end_band_rows south_a] * $row_height}]]
set north_a [microns [expr {$core_y1 - [dict get $end_band_rows north_a] * $row_height}]]
set trigger_y1 $north_a
if {$interpolator_north} {
    set area 0
    foreach inst [$block getInsts] {
        if {[string match u_interpolator/* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set trigger_y1 [expr {$north_a - int($area / ($strip_a_x1 - [microns $core_x0]) / $band_density)}]
    unit_region interpolator [microns $core_x0] $trigger_y1 $strip_a_x1 $north_a
    puts [format "floorplan: interpolator at the north end of strip A from y %.2f um" [ord::dbu_to_microns $trigger_y1]]
}
unit_region trigger [microns $core_x0] $south_a $strip_a_x1 $trigger_y1

# Ends of column R
# A word that passes round an end of column R has its registers on both sides in a band at that
# end. Repair buffers a long wire on the straight line between its ends, and the legalizer moves
# a buffer that lands on a macro to the nearest free row, so a word whose ends stood at different
# heights crossed a macro wherever that line met the column (run 28: 264 nets over macros, with
# 2,036 of their 5,169 overflow markers on the trigger outputs and the sequencer, and 759 on channel
# 1's word). The trigger count and flag leave from the south end of strip A and the trigger time
# from its north end, each beside the die margin that leads to its pins, and channel 1's word
# crosses from the south end of strip A to the south end of strip B in the margin below column R.
# The bands took the global route's overflow from 7,827 to 3,496 (run 30). Taking the sequencer's
# settings and every cell that channel 1's nets reach into them as well made it worse (run 32:
# 4,226), since repair's buffers for those nets then stood 100 um up strip A.
unit_region end_south_a [microns $core_x0] [microns $core_y0] $strip_a_x1 $south_a
unit_region end_north_a [microns $core_x0] $north_a $strip_a_x1 [microns $core_y1]

# Acquisition units in the gaps of column R
# A unit placed in a gap gets the gap's rows between the macros' halos.
set strip_b_x0 [microns [expr {$x_rotated + $macro_short + $macro_halo}]]
set strip_b_x1 [microns [expr {$x_upright - $macro_halo}]]
proc unit_area {prefix} {
    global block
    set area 0
    foreach inst [$block getInsts] {
        if {[string match $prefix/* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    return $area
}
set band_units {}
foreach {channel place} $acquisition_places {
    set name acquisition$channel
    if {$place eq "strip"} continue
    if {$place eq "band"} {
        lappend band_units $name u_channel$channel/u_acquisition
        continue
    }
    lassign $place kind gap
    if {$kind ne "gap" || $gap < 1 || $gap >= [llength $rotated_rows]} { error "no place $place for $name" }
    set low [expr {[lindex $rotated_rows [expr {$gap - 1}]] + $macro_long + $macro_halo}]
    set high [expr {[lindex $rotated_rows $gap] - $macro_halo}]
    unit_region $name [microns $x_rotated] [microns $low] [microns [expr {$x_rotated + $macro_short}]] [microns $high]
    puts [format "floorplan: %s in gap %d of column R, y %.2f to %.2f um, %.0f um2 of cells in %.0f um2" \
        $name $gap $low $high [unit_area u_channel$channel/u_acquisition] [expr {$macro_short * ($high - $low)}]]
}
lappend band_units readout u_readout

# Bands of strip B
# The other acquisition units stack up strip B from the south in channel order, and the readout
# stands against the north edge where its pins are. Each band is as tall as its unit needs at the
# band density, and every band must hold its banks' write clocks and the gap or end where its word
# crosses column R.
set band_width [expr {$strip_b_x1 - $strip_b_x0}]
set band_low [microns $core_y0]
set word_band_low ""
if {[dict get $acquisition_places 1] eq "band"} {
    set word_band_low $band_low
    set band_low [microns [expr {$core_y0 + [dict get $end_band_rows south_b] * $row_height}]]
    unit_region end_south_b $strip_b_x0 $word_band_low $strip_b_x1 $band_low
}
set band_bounds [dict create]
foreach {band prefix} $band_units {
    set height [expr {int([unit_area $prefix] * 1e6 / $band_width / $band_density)}]
    if {$band eq "readout"} {
        set band_high [microns $core_y1]
        set band_low [expr {max($band_low, $band_high - $height)}]
    } else {
        set band_high [expr {$band_low + $height}]
    }
    if {$band_high > [microns $core_y1]} { error "band $band runs past the north edge of strip B" }
    unit_region $band $strip_b_x0 $band_low $strip_b_x1 $band_high
    dict set band_bounds $band [list [expr {$band eq "acquisition1" && $word_band_low ne "" ? $word_band_low : $band_low}] $band_high]
    puts [format "floorplan: band %-12s y %.2f to %.2f um" $band [ord::dbu_to_microns $band_low] [ord::dbu_to_microns $band_high]]
    set band_low $band_high
}

proc check_anchor {band y what} {
    global band_bounds
    lassign [dict get $band_bounds $band] low high
    if {$y < $low || $y > $high} {
        error [format "%s at y %.2f um lies outside band %s" $what [ord::dbu_to_microns $y] $band]
    }
}
set crossings [dict create 1 {} 2 [list [expr {[lindex $rotated_rows 1] - 0.5 * ($rotated_pitch - $macro_long)}] "the lower gap of column R"] \
    3 [list [expr {[lindex $rotated_rows 2] - 0.5 * ($rotated_pitch - $macro_long)}] "the upper gap of column R"]]
foreach {channel place} $acquisition_places {
    if {$place ne "band"} continue
    foreach bank [list u_bank${channel}_sample u_bank${channel}_peak] {
        set box [[[$block findInst $bank/u_macro] findITerm clk0] getBBox]
        check_anchor acquisition$channel [$box yCenter] "$bank write clock"
    }
    if {[llength [dict get $crossings $channel]]} {
        lassign [dict get $crossings $channel] y what
        check_anchor acquisition$channel [microns $y] $what
    }
}

# Members by hierarchy
# The first pattern that matches a cell decides. Cells of the top level and of the small
# synchronizers follow the cells that they connect to.
set unit_patterns {
    trigger      {u_channel0/u_acquisition/*}
    acquisition1 {u_channel1/u_acquisition/*}
    acquisition2 {u_channel2/u_acquisition/*}
    acquisition3 {u_channel3/u_acquisition/*}
    readout      {u_readout/*}
    interpolator {u_interpolator/*}
    trigger      {u_channel* u_sequencer/* u_axi_slave/* u_regbus/*}
}

# Bank cells
# Read-port cells of column R join the strip that faces the macro's dout1, and those of column U are
# laid out in the read row below. Ties stay beside the pins where they were placed, and the write
# enable's inverter follows the acquisition unit that drives it.
proc bank_cell_role {inst write_nets} {
    global tie_cell
    if {[[$inst getMaster] getName] eq [lindex $tie_cell 0]} { return tie }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $write_nets [$net getName]]} { return write }
    }
    return read
}

set member [dict create]
set open_cells {}
dict for {macro_name slot} $macro_slots {
    lassign $slot column index read_side
    set macro [$block findInst $macro_name]
    set write_nets [dict create]
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] ne "NULL" && [regexp {^(csb0|web0|wmask0|addr0|din0)} [[$iterm getMTerm] getName]]} {
            dict set write_nets [[$iterm getNet] getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {$inst eq $macro || ![string match [file dirname $macro_name]/* [$inst getName]]} continue
        switch [bank_cell_role $inst $write_nets] {
            tie { dict set member [$inst getName] free }
            write { lappend open_cells $inst }
            read {
                dict set member [$inst getName] read_row
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    if {[dict exists $member [$inst getName]] || [string match u_bank* [$inst getName]]} continue
    set found ""
    foreach {name patterns} $unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { set found $name; break }
        }
        if {$found ne ""} break
    }
    if {$found ne "" && ![dict exists $unit_regions $found]} { set found trigger }
    if {$found eq ""} { lappend open_cells $inst } else { dict set member [$inst getName] $found }
}
for {set pass 0} {$pass < 4 && [llength $open_cells]} {incr pass} {
    set still_open {}
    foreach inst $open_cells {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > 64} continue
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[dict exists $member $neighbour] && [dict get $member $neighbour] ni {free read_row}} {
                    dict incr votes [dict get $member $neighbour]
                }
            }
        }
        if {[dict size $votes] == 0} { lappend still_open $inst; continue }
        dict set member [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    set open_cells $still_open
}
foreach inst $open_cells { dict set member [$inst getName] trigger }

# Registers at the ends of column R
proc port_drivers {pattern} {
    global block
    set drivers {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
    }
    if {[llength $drivers] == 0} { error "no driver for the ports $pattern" }
    return $drivers
}
set end_cells [dict create]
foreach pattern {trig_count* trig_flag} {
    foreach inst [port_drivers $pattern] { dict set end_cells [$inst getName] end_south_a }
}
foreach inst [port_drivers trig_time*] { dict set end_cells [$inst getName] end_north_a }
if {$word_band_low ne ""} {
    set word_nets 0
    foreach net [$block getNets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {$driver eq "" || ![string match u_channel1/* [$driver getName]] || [string match u_channel1/u_acquisition/* [$driver getName]]} continue
        set word_registers [lmap inst $loads {
            expr {[string match u_channel1/u_acquisition/* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
        }]
        if {[llength $word_registers] == 0} continue
        dict set end_cells [$driver getName] end_south_a
        foreach inst $word_registers { dict set end_cells [$inst getName] end_south_b }
        incr word_nets
    }
    puts "floorplan: channel 1's word, $word_nets nets, from the south end of strip A to the south end of strip B"
}
dict for {name region} $end_cells { dict set member $name $region }

set cell_area [dict create]
dict for {name region} $member {
    if {$region in {free read_row}} continue
    set inst [$block findInst $name]
    [lindex [dict get $unit_regions $region] 1] addInst $inst
    set master [$inst getMaster]
    dict set cell_area $region [expr {([dict exists $cell_area $region] ? [dict get $cell_area $region] : 0) + [$master getWidth] * [$master getHeight]}]
}
dict for {name pair} $unit_regions {
    set box_area 0
    foreach box [[lindex $pair 0] getBoundaries] { set box_area [expr {$box_area + double([$box getDX]) * [$box getDY]}] }
    puts [format "floorplan: region %-11s %6d cells, %.3f mm2 of cells in %.3f mm2 (%.0f%%)" $name \
        [llength [[lindex $pair 1] getInsts]] [expr {[dict get $cell_area $name] / 1e12}] [expr {$box_area / 1e12}] \
        [expr {100.0 * [dict get $cell_area $name] / $box_area}]]
}

# Read registers
# A region of one row never reached the placer's target overflow (run 14), and left free the
# registers spread into column R's gaps, 1,200 um from their pins (run 15). dout1 may drive only
# 27.6 fF, so every macro's read registers are laid out here, each beside its own dout1 pin and on a
# free site, and held in place during global placement. For a flat macro they stand in the first row
# on its dout1 side and its chain gates, capture gate and enable inverter in the next row out; for
# a rotated macro they stand against its halo in the row at each pin's height, with the rest in the
# next column of sites out.
set site_dbu [microns $site_width]
set row_dbu [microns $row_height]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}

# Nearest free site in a row to a wanted x, searching outward from it
proc free_spot {y x width} {
    global occupied row_spans site_dbu core_x0
    if {![dict exists $row_spans $y]} { return "" }
    set origin [microns $core_x0]
    set x [expr {$origin + (($x - $origin) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step < 4000} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_dbu}] [expr {$x - $step * $site_dbu}]] {
            set fits 0
            foreach span [dict get $row_spans $y] {
                lassign $span low high
                if {$candidate >= $low && $candidate + $width <= $high} { set fits 1 }
            }
            if {!$fits} continue
            if {[dict exists $occupied $y]} {
                foreach taken [dict get $occupied $y] {
                    lassign $taken low high
                    if {$candidate < $high && $candidate + $width > $low} { set fits 0; break }
                }
            }
            if {$fits} { return $candidate }
        }
    }
    return ""
}

# A cell takes its row's orientation, so that its supply pins lie on the row's rails.
proc lay_cell {inst y x} {
    global occupied row_orients
    set width [[$inst getMaster] getWidth]
    set spot [free_spot $y $x $width]
    if {$spot eq ""} { error "no free site for [$inst getName] near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])" }
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $spot $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $spot [expr {$spot + $width}]]
}

proc row_of {y} {
    global core_y0 row_dbu
    set origin [microns $core_y0]
    return [expr {$origin + (($y - $origin) / $row_dbu) * $row_dbu}]
}

set read_cells 0
dict for {macro_name slot} $macro_slots {
    lassign $slot column index read_side
    set name [file dirname $macro_name]
    set macro [$block findInst $macro_name]
    set macro_box [$macro getBBox]
    set registers {}
    set others {}
    foreach inst [$block getInsts] {
        if {$inst eq $macro || ![string match $name/* [$inst getName]]} continue
        if {![dict exists $member [$inst getName]] || [dict get $member [$inst getName]] ne "read_row"} continue
        set bit ""
        set is_register 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {read_data\\?\[(\d+)\\?\]$} [$net getName] -> bit]} continue
            if {[$iterm isOutputSignal]} { set is_register 1 }
            break
        }
        if {$bit eq ""} { set bit 16 }
        lassign [pin_centre $macro "dout1\[$bit\]"] pin_x pin_y
        if {$is_register} { lappend registers [list $pin_x $pin_y $inst] } else { lappend others [list $pin_x $pin_y $inst] }
    }
    if {$column eq "U"} {
        set row_y [dict get $read_row_of $macro_name]
        set outer [expr {$read_side eq "north" ? $row_y + $row_dbu : $row_y - $row_dbu}]
        foreach entry [lsort -real -index 0 $registers] {
            lassign $entry pin_x pin_y inst
            lay_cell $inst $row_y [expr {[microns $pin_x] - [[$inst getMaster] getWidth] / 2}]
        }
        foreach entry [lsort -real -index 0 $others] {
            lassign $entry pin_x pin_y inst
            lay_cell $inst $outer [expr {[microns $pin_x] - [[$inst getMaster] getWidth] / 2}]
        }
    } else {
        set halo [microns $macro_halo]
        foreach {group depth} [list $registers 0 $others 1] {
            foreach entry [lsort -real -index 1 $group] {
                lassign $entry pin_x pin_y inst
                set width [[$inst getMaster] getWidth]
                set reach [expr {$depth * [microns 14]}]
                if {$read_side eq "west"} {
                    set x [expr {[$macro_box xMin] - $halo - $width - $reach}]
                } else {
                    set x [expr {[$macro_box xMax] + $halo + $reach}]
                }
                lay_cell $inst [row_of [microns $pin_y]] $x
            }
        }
    }
    incr read_cells [expr {[llength $registers] + [llength $others]}]
}
puts "floorplan: $read_cells read cells laid out beside the macros' dout1 pins"
