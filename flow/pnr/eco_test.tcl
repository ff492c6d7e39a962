# Routed ECO, test modes

# The tree stage balances the four test-mode insertions and the test_hold stage repairs shift-mode hold, both at
# the placement estimate. On run 11's routed layout, sign-off still found shift and capture hold misses of up to
# 69.6 ps at FF (lane FIFO words into the port entry registers, FIFO pointers into the synchronizers, and the
# transmit data outputs), because the routed trees differ from their estimate. This stage times the routed
# database under the shift constraints on its extracted wires and repairs hold with delay cells. Capture mode has
# the same hold paths and trees, with a longer period. The func stage that follows (eco.tcl) repairs slew, setup
# and func hold, and routes both stages' changes.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read route constraints/shift.sdc

# Time the routed wires
# The extraction is written for the func stage, which reads it for every net that this stage leaves untouched.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/eco_test_routed.spef
read_spef $::env(PNR_DIR)/eco_test_routed.spef
eco_report "shift mode before repair"

eco_begin

# Balance the test-mode insertions on the routed trees
# The crossings that are short in test mode run from a FIFO's storage into the read side's register, whose D pin
# also ends a func path of the read side: lane FIFO storage (clk_rx) into the port entry (clk_core), link FIFO
# storage (clk_core) into the transmit data register (clk_tx), and the ring requests (clk_ring) into the register
# block (clk_core). A delay cell on such a D pin costs func setup, and on run 11's layout the cells that this
# repair put on the port entry took func setup there to -406 ps. So the trees are ordered in test mode, not only
# matched: the read side of each of these crossings is clocked 25 ps before its write side (clk_tx before
# clk_core, clk_core before clk_rx and clk_ring), which covers the derate on both trees. Each branch can only be
# padded, so the latest tree sets the others. The crossings the other way end on synchronizer first stages and
# ring registers, where hold cells cost no func path.
set muxes [clock_muxes]
set sinks [test_clock_sinks $muxes]
set test_pins {}
dict for {port mux} $muxes {
    dict set test_pins $port [test_input $mux]
}
set offset {clk_tx -25.0 clk_core 0.0 clk_rx 25.0 clk_ring 25.0}
for {set round 0} {$round < 4} {incr round} {
    report_worst_slack -max
    set latency [test_insertions $sinks ff]
    puts "routed test clock insertion at ff: $latency"
    set base [tcl::mathfunc::max {*}[lmap port [dict keys $latency] {
        expr {[dict get $latency $port] - [dict get $offset $port]}
    }]]
    set padded 0
    dict for {port mux} $muxes {
        set short [expr {$base + [dict get $offset $port] - [dict get $latency $port]}]
        if {$short <= 8.0} { continue }
        pad_test_branch [dict get $test_pins $port] [expr {max(1, int($short / 10.0))}] \
            "[string map {clk_ eco_test_branch_} $port]_$round"
        incr padded
    }
    if {$padded == 0} { break }
    array unset ::source_of
}

# Repair slew, then hold to a margin of 10 ps
# The new cells' nets are estimated until they are routed, so the margin covers their wires. test_mode is freed
# for the slew repair, since repair_design passes over a net held constant.
eco_report "shift mode after balancing"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 1 [get_ports test_mode]

# Ask 25 ps more hold of the transmit outputs
# The ECO's last route lays the clock nets again, and in run 20 it moved the transmit tree 20 ps further ahead of the
# core's, which took these outputs from +10.0 to -16.4 ps of shift hold at FF. They are timed against clk_test at its
# mean arrival, and the transmit tree runs earliest by the test-mode order, so they get the extra margin alone. A
# minimum output delay of -25 ps holds the data 25 ps past the reference. The constraint is tightened in this session
# only, and the func stage that follows times the same paths for setup.
set outside [at_mean_arrival clk_test]
set_output_delay {*}$outside -min -25 [get_ports {tx_data[*] tx_valid[*] tx_first[*] tx_last[*]}]
repair_hold_with_delay_cells 10
eco_end
eco_report "shift mode after repair, new nets estimated"
hold_cell_share

write_db $::env(PNR_DIR)/eco_test.odb
