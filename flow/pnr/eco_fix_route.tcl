# Routed ECO, last repairs, detailed route

# Routes the nets that the last repairs changed (eco_fix.tcl), while every other net keeps the wires of the ECO's
# last route, checks antennas, and times the result on its extracted wires.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read eco_fix $::env(PNR_SDC)
unset_case_analysis [get_ports scan_enable]
if {![grt::have_routes]} { error "eco_fix.odb holds no global routes" }
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
}
puts "eco_fix_route: $open nets to route"
eco_route
check_antennas -report_file $::env(PNR_DIR)/eco_fix_antennas.rpt
set bare 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr bare }
}
if {$bare > 0} { error "$bare nets have no wires after the route" }
write_db $::env(PNR_DIR)/eco_fix_route.odb

# Report the routed result
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/eco_fix_routed.spef
read_spef $::env(PNR_DIR)/eco_fix_routed.spef
eco_report "func mode, last repairs routed"
report_check_types -max_slew -max_capacitance -violators
hold_cell_share
