# Final database, netlist and constraints, and reports on the extracted layout
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_corners $out/7_eco2.odb
set_propagated_clock [all_clocks]

# Placement and supplies
check_placement
global_connect

# Nets named like an instance
# The tree's delay cells and their nets are inserted under one base name, and a few nets came out with
# the name of another delay cell. Verilog readers refuse such a netlist and the SPEF reader loses the
# net's parasitics, so those nets take a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename [$net getName]_net
    incr renamed
}
puts "finish: $renamed nets renamed"

# Database, DEF for streaming, netlist and constraints
# The database and DEF are written before extraction, which drops the router's patches.
file mkdir $out/final
write_db $out/final/tae.odb
write_def $out/final/tae.def
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $out/final/tae.v
write_sdc -no_timestamp $out/final/tae_func.sdc

# Extraction
# Each corner gets the kit's rules for its RC, max at ss and min at ff, as in sign-off. Neither the
# rules nor the technology LEF give vias a resistance, so the cut layers take the flow's own.
set channel [open $platform/rc.tcl]
set text [read $channel]
close $channel
foreach {line cut kohm} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohm}]
}
define_process_corner -ext_model_index 0 X
foreach {corner rc} {ss max ff min} {
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $out/final/tae_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $out/final/tae_$corner.spef
}

# Reports
report_checks -path_delay max -group_path_count 30 -format end > $out/reports/8_final_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $out/reports/8_final_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/reports/8_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $out/reports/8_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_final_electrical.rpt
report_clock_skew -setup -digits 3 > $out/reports/8_final_skew.rpt
report_design_area
set electrical [dict create slew 0 capacitance 0 fanout 0]
set check ""
set channel [open $out/reports/8_final_electrical.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
    if {$check ne "" && [string match "*(VIOLATED)" $line]} { dict incr electrical $check }
}
close $channel
set electrical [lmap {check count} $electrical { format "max_%s_violations %d" $check $count }]
write_stage_report $out/reports/8_final.rpt $electrical
