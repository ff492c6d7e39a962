# Routed ECO, last repairs on the final wires, test modes

# The ECO's last route lays every net again, after the test-mode ECO (eco_test.tcl) repaired shift hold on the
# previous wires. In run 21 it left a scan input 1.3 ps and a link FIFO synchronizer 0.2 ps short of hold at FF in
# shift mode. This stage times the final wires under the shift constraints and repairs hold to a margin of 5 ps with
# delay cells, which on these paths (scan inputs, synchronizer first stages) cost no func path. The func stage that
# follows (eco_fix.tcl) repairs slew and func hold, and eco_fix_route.tcl routes both stages' changes.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read eco_vt_test constraints/shift.sdc
unset_case_analysis [get_ports scan_enable]

read_spef $::env(PNR_DIR)/eco_routed.spef
eco_report "shift mode, final wires, before repair"
eco_begin
repair_hold_with_delay_cells 5
eco_end
eco_report "shift mode, final wires, after repair, new nets estimated"
hold_cell_share
write_db $::env(PNR_DIR)/eco_fix_test.odb
