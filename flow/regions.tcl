# Unit regions
# Without regions the placer spread units across column R, and the nets inside them then had to pass
# through its two gaps (run 9: 461 nets across column R, most of them inside one unit). Each unit is
# now held to one side: the trigger path in strip A, the acquisition and the readout in strip B.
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
# Cells of the top level and of the small synchronizers follow the cells that they connect to.
set unit_patterns {
    free        {u_bank0_peak/* u_bank1_sample/* u_bank2_sample/* u_bank2_peak/* u_bank3_peak/*}
    acquisition {u_channel*/u_acquisition/* u_readout/*}
    trigger     {u_channel* u_sequencer/* u_interpolator/* u_axi_slave/* u_regbus/* u_bank0_sample/* u_bank1_peak/* u_bank3_sample/*}
}
set member [dict create]
set open_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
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
                if {[dict exists $member $neighbour] && [dict get $member $neighbour] ne "free"} {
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
    if {$region eq "free"} continue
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
foreach name {u_bank0_peak u_bank1_sample u_bank2_sample u_bank2_peak u_bank3_peak} {
    set macro [$block findInst $name/u_macro]
    set row_y ""
    foreach candidate $read_rows {
        if {$candidate >= [[$macro getBBox] yMax] && ($row_y eq "" || $candidate < $row_y)} { set row_y $candidate }
    }
    if {$row_y eq ""} { error "no read row above $name" }
    set keyed {}
    foreach inst [$block getInsts] {
        if {![string match $name/* [$inst getName]] || $inst eq $macro} continue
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
