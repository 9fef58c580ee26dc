# Repair on the placement estimate and detailed placement
source $::env(FLOW_DIR)/settings.tcl
read_checkpoint $out/3_gplace.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $hold_cells $clock_buffer_cells $clock_inverter_cells]
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs

# The trigger pins stand in the die margin at the east corners, beside column U, whose ends have no
# rows. Their port buffers, placed at the pins, were legalized into the south end of strip B, 700 um
# away, with a chain of wire buffers from the registers to them (run 34: 41 port buffers and 38
# buf_16 in the rows of channel 1's word). They stand beside the registers that drive them instead,
# in the end bands of strip A, so that the wire runs along the die margin to the pin.
proc signal_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match trig_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set buffer [signal_driver [$bterm getNet]]
    if {$buffer eq "" || ![string match *buf* [[$buffer getMaster] getName]]} { error "place: no port buffer on [$bterm getName]" }
    set register [signal_driver [[$buffer findITerm A] getNet]]
    if {$register eq ""} { error "place: no driver before the port buffer of [$bterm getName]" }
    $buffer setLocation {*}[$register getLocation]
    incr moved
}
puts "place: $moved trigger port buffers beside their registers"

# Clock-gate copies ahead of repair
set gate_copies [copy_clock_gates [ord::get_db_block]]
puts "place: $gate_copies clock-gate copies"

repair_electrical

# Setup
repair_timing -setup -setup_margin [dict get $setup_margins place]

# Repair buffers to the crossings of column R
move_crossing_buffers [ord::get_db_block]

# Unit regions
# They hold each unit's cells through global placement and repair. The legalizer's region handling
# crashed on them (signal 11 in its group placement), so they go before legalization, and the read
# registers are set free a few microns from their pins.
# The repair cells are legalized where repair left them. Placing them again by the placer's
# incremental mode (runs 19 to 25) spread the units out of their regions once these were gone (run
# 25: 800 of channel 2's acquisition cells left their gap for strip B), pushed the repair cells,
# which belong to no unit, 1.5 mm out of every region when the regions stayed (run 26: -11.9 ns),
# and diverged with the other cells held. It was needed at the frozen outline, where the legalizer
# pushed cells up to 741 um through full rows (run 18), and the grown outline's rows are about 45%
# full.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Legal placement
# A few cells may still have to move far, off the macros, so the legalizer may move a cell further
# than its default.
pad_cells 1
detailed_placement -max_displacement {1500 300}

# Legalization moves cells, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $setup_margins place]
remove_rebuffer_chains [ord::get_db_block]
move_crossing_buffers [ord::get_db_block]
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format end > $out/reports/4_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/reports/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_place_electrical.rpt
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} { incr cells }
}
set channel [open $out/reports/4_place.rpt w]
puts $channel [format "setup_wns_ns %.3f\nsetup_tns_ns %.3f\ncells %d\nutilization_pct %.1f\nclock_gate_copies %d" \
    [worst_slack -max] [total_negative_slack -max] $cells [expr {100 * [rsz::utilization]}] $gate_copies]
close $channel
report_worst_slack -max
report_tns

global_connect
write_db $out/4_place.odb
