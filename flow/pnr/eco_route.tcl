# Routed ECO, detailed route

# Routes in detail the nets that the two ECO stages changed, checks antennas, and times the result on its
# extracted wires.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read eco $::env(PNR_SDC)
unset_case_analysis [get_ports scan_enable]
if {![grt::have_routes]} { error "eco.odb holds no global routes" }

# Route every signal net again from its guides
# With the old wires kept, the router reported 2.3 million violations 30% into its first iteration on run 16's
# database (and on run 11's), all of them markers of a single net, 18 by 36 nm at via ends on M2 and M3, on nets
# whose wires were kept, such as the scan enable branches. Clearing the guides of those nets changed nothing, so the
# markers come from the router's reading of its own saved wires, not from new tracks. Without the old wires it
# routes from the guides, as the detailed-routing stage does: the untouched nets keep the guides of the global-route
# stage, and the changed nets have the guides of the incremental global route. The setup margins of the global-route
# and ECO stages cover what the new wires lose.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: wires of $cleared nets cleared"
eco_route
check_antennas -report_file $::env(PNR_DIR)/eco_antennas.rpt
write_db $::env(PNR_DIR)/eco_route.odb

# Report the routed result
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/eco_routed.spef
read_spef $::env(PNR_DIR)/eco_routed.spef
eco_report "func mode, routed"
report_check_types -max_slew -max_capacitance -violators
hold_cell_share
