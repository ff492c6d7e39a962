# Clock trees

source $::env(FLOW_DIR)/setup.tcl
read_stage place

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Set clock wires to M5
# The platform's clock estimate is 51 ohm/um, while the trees are routed on M5 at about 19.
set_wire_rc -clock -layer M5

# Take the memory clock pins off their nets
# The tree builder would give the memories a macro tree of their own, clocked well before the flops. They
# are hung on the core register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend memory_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Build one tree for each functional domain
# Each tree starts at the output of its domain's clock mux.
set muxes [clock_muxes]
set roots {}
dict for {port mux} $muxes {
    lappend roots [[output_net_of $mux] getName]
}
# The tree builder builds a tree only on the nets that it is given, so each clock gate's output net is listed too.
set gated_nets [gated_clock_nets]
foreach net $gated_nets {
    lappend roots [$net getName]
}
puts "[llength $gated_nets] clock gates"
# Build the trees from SLVT buffers
# With LVT buffers and clusters of ten sinks the core tree reached 390 ps at the slow corner, against the
# insertion limit of 350 ps. SLVT buffers and clusters of up to twenty sinks within 60 um brought it to 300 ps
# with 38 ps of skew. The buffers are under 2% of the cells, so the SLVT share barely moves.
clock_tree_synthesis -clk_nets [join $roots " "] -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list [lmap drive {4 6f 8 12 16f} {format BUFx%s_ASAP7_75t_SL $drive}] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -balance_levels -apply_ndr none
repair_clock_nets

# Hang the memories on the core register tree
# Only leaves that no clock gate feeds are taken, since a memory is clocked in every cycle.
# A memory clock pin loads 25 fF, as much as fifty flops, so it gets a leaf buffer of its own. The buffer is a
# copy of the nearest core leaf buffer and shares that buffer's input net, so the memory sits at the same depth
# of the tree as the flops around it.
set core_mux "inst [[dict get $muxes clk_core] getName]"
set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    set net [$clock getNet]
    if {[clock_source $net] ne $core_mux || [clock_gated $net]} { continue }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[llength [signal_inputs $driver]] == 1} { dict set leaves [$driver getName] $driver }
        }
    }
}
set count 0
foreach {iterm net} $memory_clocks {
    if {[clock_source $net] ne $core_mux} {
        error "[[$iterm getInst] getName] is not clocked by clk_core"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    dict for {name driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[lindex [signal_inputs $best] 0] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "memory_clock_buffer_$count"]
    set leaf_net [odb::dbNet_create $block "memory_clock_$count"]
    $leaf_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq "INPUT"} { $pin connect $parent } else { $pin connect $leaf_net }
    }
    $iterm connect $leaf_net
    lassign [$best getLocation] best_x best_y
    $buffer setLocation [expr {($best_x + round($x)) / 2}] [expr {($best_y + round($y)) / 2}]
    $buffer setPlacementStatus PLACED
    puts "memory clock [[$iterm getInst] getName] from a copy of [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um away"
    incr count
}
global_connect
detailed_placement
write_db $::env(PNR_DIR)/cts_tree.odb

# Time with the built trees
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# Balance the test clock branches
# In test mode every domain runs on clk_test through its mux, so the four insertions must agree within
# 20 ps at the fast corner, or capture crossings and shift paths between domains need hold buffers. Each
# branch is padded with buffers, about 10 ps each at the fast corner, until it is within 10 ps of the latest
# domain.
if {[get_clocks -quiet clk_test] eq ""} {
    create_clock -name clk_test -period 5000 [get_ports clk_test]
}
set sinks [test_clock_sinks $muxes]
set test_pins {}
dict for {port mux} $muxes {
    dict set test_pins $port [test_input $mux]
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
for {set round 0} {$round < 8} {incr round} {
    report_worst_slack -max
    set latency [test_insertions $sinks ff]
    set latest [tcl::mathfunc::max {*}[dict values $latency]]
    puts "test clock insertion at ff: $latency"
    set padded 0
    dict for {port mux} $muxes {
        set short [expr {$latest - [dict get $latency $port]}]
        if {$short <= 10.0} { continue }
        set pin [dict get $test_pins $port]
        pad_test_branch $pin [expr {max(1, int($short / 10.0))}] "[string map {clk_ test_branch_} $port]_$round"
        incr padded
    }
    if {$padded == 0} { break }
    array unset ::source_of
    estimate_parasitics -placement
}
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]

# Repair setup, then hold, at every corner
# Setup repair works on the worst endpoint only and stops after 250 moves. Each move takes about five seconds
# at this size with three corners, and on run 03's placement the first 300 moves gained 130 ps, mostly by
# sizing. Buffers are not removed, so the tree and the port buffers stay.
estimate_parasitics -placement
# Slew and capacitance first
# Run 06 left slew over the 0.32 ns limit at 803 pins and capacitance over at 20 after routing, with no design
# repair after the tree. The margins keep the routed wires, which read slower than the estimate, under the limits.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 250 -skip_buffer_removal
# Repair hold with delay cells, up to 12% more instances
# In run 17 the repair put in 9,970 cells and stopped at the usual cap of 8% (RSZ-0060), with shift paths between
# gated lane and link FIFO branches (worst -58 ps) and the banks' address pins left. The budget is 10% of the cell
# area, not a count, and a delay cell is small, so the cap is raised here and the area share is reported below.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use [get_lib_cells */BUFx*_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 12
unset_dont_use [get_lib_cells */BUFx*_ASAP7_75t_*]
keep_out_cells
detailed_placement
check_placement -verbose

# Report the trees and the repair
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
hold_cell_share

write_db $::env(PNR_DIR)/cts.odb
