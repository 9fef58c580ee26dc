# Global placement and scan stitching
source $::env(FLOW_DIR)/settings.tcl
read_checkpoint $out/2_floorplan.odb

# The test ports are held constant here, as in the functional SDC. Their buffer trees come with the
# place stage's repair, and buffering scan_en in each timing-driven pass tripled the run time.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Routability-driven inflation is left off: it added 31 to 44% of cell area, more than the rows
# can hold (runs 6 and 7).
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 \
    -timing_driven_net_reweight_overflow {79 49 29}

# Unit regions
# They hold each unit to its strip in global placement only. The legalizer's region handling crashed
# on them (signal 11 in its group placement), and repair and clock buffers belong to no unit, so the
# cells are set free here, a few microns from where the placer put them.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# The flat macros' read registers were held in their rows during global placement.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

source $::env(FLOW_DIR)/scan.tcl

global_connect
write_db $out/3_gplace.odb
