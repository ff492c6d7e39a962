# Routed ECO

source $::env(FLOW_DIR)/setup.tcl
read_stage route 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Time the routed wires
# Repair then sees every untouched net on its extracted wires, and estimates only the nets that it changes.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/eco_routed.spef
read_spef $::env(PNR_DIR)/eco_routed.spef
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and origin
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# Repair slew, setup and hold
# Setup is repaired by sizing and Vt swaps alone, on the worst endpoint. On the extracted wires, rebuffering fails
# on every net (RSZ-0075), and a repair of all 2,387 failing endpoints made no progress in 35 minutes.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 150 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
repair_hold_with_delay_cells 10

# Legalize only the new and resized cells
# Unchanged cells are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} { continue }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Unroute the nets of new, resized and moved cells
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    incr changed
}
puts "eco: $changed new, resized or moved cells"
global_route -end_incremental

# Route in detail
# A pin that the router finds no access to (DRT-1231) can sit on a net that was not touched. Its wires are
# destroyed and the net routed again, at most three times.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(PNR_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        break
    }
    if {$attempt == 3 || ![regexp {DRT-1231\]? Pin (\S+) does not have} $message -> pin]} { error $message }
    puts "eco: rerouting the net of $pin after: $message"
    set net [[$block findITerm [string map {\\ ""} $pin]] getNet]
    global_route -start_incremental
    odb::dbWire_destroy [$net getWire]
    global_route -end_incremental
}
check_antennas -report_file $::env(PNR_DIR)/eco_antennas.rpt

# Report the routed result
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/eco_routed.spef
read_spef $::env(PNR_DIR)/eco_routed.spef
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
hold_cell_share

write_db $::env(PNR_DIR)/eco.odb
