# Unit regions
# Without regions the placer spread units across column R, and the nets inside them then had to pass
# through its two gaps (run 9: 461 nets across column R, most of them inside one unit). Each unit is
# now held to one side: the trigger path and channel 0's acquisition in strip A, the other
# acquisition units and the readout in strip B.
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

unit_region trigger [microns $core_x0] [microns $core_y0] [microns [expr {$x_rotated - $macro_halo}]] [microns $core_y1]
unit_region acquisition [microns [expr {$x_rotated + $macro_short + $macro_halo}]] [microns $core_y0] \
    [microns [expr {$x_upright - $macro_halo}]] [microns $core_y1]

# Members by hierarchy
# The first pattern that matches a cell decides. Cells of the top level and of the small
# synchronizers follow the cells that they connect to.
set unit_patterns {
    trigger     {u_channel0/u_acquisition/*}
    acquisition {u_channel*/u_acquisition/* u_readout/*}
    trigger     {u_channel* u_sequencer/* u_interpolator/* u_axi_slave/* u_regbus/*}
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
                if {$column eq "U"} {
                    dict set member [$inst getName] read_row
                } else {
                    dict set member [$inst getName] [expr {$read_side eq "west" ? "trigger" : "acquisition"}]
                }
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

# Read registers of the flat macros
# A region of one row never reached the placer's target overflow (run 14), and left free the
# registers spread into column R's gaps, 1,200 um from their pins (run 15). So each flat macro's
# registers and chain gates are laid out here along the row above it, each bit beside its dout1
# pin, and held in place during global placement.
set read_cells 0
dict for {macro_name slot} $macro_slots {
    if {[lindex $slot 0] ne "U"} continue
    set name [file dirname $macro_name]
    set macro [$block findInst $macro_name]
    set row_y ""
    foreach candidate $read_rows {
        if {$candidate >= [[$macro getBBox] yMax] && ($row_y eq "" || $candidate < $row_y)} { set row_y $candidate }
    }
    if {$row_y eq ""} { error "no read row above $name" }
    set keyed {}
    foreach inst [$block getInsts] {
        if {$inst eq $macro || ![string match $name/* [$inst getName]]} continue
        if {![dict exists $member [$inst getName]] || [dict get $member [$inst getName]] ne "read_row"} continue
        set key ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {read_data\\?\[(\d+)\\?\]$} [$net getName] -> bit]} continue
            set key [expr {[lindex [pin_centre $macro "dout1\[$bit\]"] 0] + ([$iterm isOutputSignal] ? 0 : 0.1)}]
        }
        if {$key eq ""} { set key [lindex [pin_centre $macro {dout1[0]}] 0] }
        lappend keyed [list $key $inst]
    }
    set cursor [expr {$upright_x0 + [microns $macro_halo]}]
    foreach entry [lsort -real -index 0 $keyed] {
        lassign $entry key inst
        set width [[$inst getMaster] getWidth]
        set x [expr {max($cursor, [microns $key] - $width / 2)}]
        set x [expr {$x - ($x - [microns $core_x0]) % [microns $site_width]}]
        if {$x + $width > $upright_x1} { set x [expr {$upright_x1 - $width}] }
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$x + $width}]
        incr read_cells
    }
}
puts "floorplan: $read_cells read-register cells laid out in the rows above the flat macros"
