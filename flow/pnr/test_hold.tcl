# Test-mode hold

# Hold is repaired in func mode in the tree stage, with the scan enable free. That leaves the shift-mode port paths
# alone: scan_in to the first register of each chain, and the reset ports to the reset synchronizers, which test
# mode bypasses. Those ports count from the mean arrival of clk_test, and their first registers sit up to 150 ps
# later on the tree, so run 06 missed hold there by up to 153 ps. This stage reads the tree stage's database with
# the shift constraints and repairs hold with delay cells before routing. The delay cells sit on port nets that
# func mode does not time (scan inputs and asynchronous resets) or holds by case analysis (the scan enable).

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PNR_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
keep_out_cells
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
puts "shift mode before repair"
report_worst_slack -min
report_worst_slack -max

# Repair to a margin of 15 ps, as the tree stage does in func mode. Routing took up to 42 ps from the placement
# estimate of some of these paths in run 10, but most endpoints sit at the tree stage's 15 ps, so a wider margin
# is no cure: 50 ps put 33,387 endpoints under repair and stopped at the delay cell limit (RSZ-0060), and 20 ps
# put 9,083 under repair.
repair_hold_with_delay_cells 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift mode after repair"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
hold_cell_share

write_db $::env(PNR_DIR)/test_hold.odb
