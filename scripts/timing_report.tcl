# Timing of one mode and corner

source [file dirname [info script]]/read_corner.tcl
set_thread_count 1

# Check that times are in ps
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the libraries do not give times in ps"
}

# Read the mode's constraints
# With the trees built, the SDC measures its port budgets from the mean clock arrival.
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Annotate the parasitics
# Without routing, clock wires are estimated on M5, where the trees are routed, as the flow does.
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
    puts "parasitics extracted from $::env(CHECK_SPEF)"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock_expanded

# Give the slack figures
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    error "no constrained path (setup $setup_wns, hold $hold_wns)"
}
puts [format "result setup_wns %.1f setup_tns %.1f setup_endpoints %d hold_wns %.1f hold_tns %.1f hold_endpoints %d" \
    $setup_wns [total_negative_slack -max] [sta::endpoint_violation_count max] \
    $hold_wns [total_negative_slack -min] [sta::endpoint_violation_count min]]

# Count the hold buffers and delay cells
# repair_timing -hold names its buffers hold followed by a number, and the delay cells are the DLY* and HB*
# masters. Fillers, taps and decaps are left out of the standard-cell area.
if {[info exists ::env(CHECK_HOLD_CELLS)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hold_buffers 0
    set delay_cells 0
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match {FILLER*} $name] || [string match {DECAP*} $name]
            || [string match {TAPCELL*} $name]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold_?[0-9]+$} [$inst getName]]} {
            incr hold_buffers
        } elseif {[string match DLY* $name] || [string match HB* $name]} {
            incr delay_cells
        } else {
            continue
        }
        set hold_area [expr {$hold_area + $area}]
    }
    puts [format "result hold_buffers %d delay_cells %d hold_area %.3f cell_area %.3f" \
        $hold_buffers $delay_cells $hold_area $cell_area]
}
