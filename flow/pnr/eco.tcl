# Routed ECO

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PNR_DIR)/route.odb
set block [ord::get_db_block]

# Time the shift mode
# Hold is repaired in func mode with the scan enable free, which leaves the test-mode port paths to scan_in and the
# reset pins unrepaired. With every domain on clk_test, those ports count from the mean clock arrival, and their
# first registers sit up to 150 ps later on the tree.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
keep_out_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement
report_worst_slack -min

# Hold the placed cells where they are
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}

# Repair hold with delay cells
global_route -start_incremental
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_hold_with_delay_cells 10
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }

# Reroute the nets of the new cells
set count 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    incr count
}
puts "$count delay cells added"
global_route -end_incremental
detailed_route -output_drc $::env(PNR_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Report the shift mode again
estimate_parasitics -placement
report_worst_slack -min

write_db $::env(PNR_DIR)/eco.odb
