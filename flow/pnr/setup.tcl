# Libraries and corners

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(NUM_THREADS)

# Silence the kit's known Liberty warnings
source $platform/liberty_suppressions.tcl

# Define corners
# Setup is judged at ss, hold at all three. The memories have only a typical view, so every corner reads it.
define_corners ss ff tt
foreach {corner tag} {ss SS ff FF tt TT} {
    foreach vt {R L SL} {
        foreach group {AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
                       OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
                       SEQ_${vt}VT_${tag}_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# Read the stage's database
# Once the trees exist the SDC is read with ::clock_tree_built set, so that port budgets follow the trees.
proc read_stage {name {trees 0}} {
    read_db $::env(PNR_DIR)/$name.odb
    set ::clock_tree_built $trees
    read_sdc $::env(PNR_SDC)
    if {$trees} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    keep_out_cells

    # Free the scan enable
    # The functional SDC holds it low. Left free, its net gets buffered and hold repair sees the shift paths.
    unset_case_analysis [get_ports scan_enable]
}

# Keep repair off cells without a scan twin or with narrow pins
proc keep_out_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Find the threshold flavour of the flops
# Taps, ties, fillers and clock buffers use the same one.
proc primary_vt {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^S?DF\w*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} { return $vt }
    }
    error "the design has no flops"
}

# List the connected signal inputs of a cell
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return $inputs
}

# Find the clock mux of each functional clock
# A mux is the first cell with more than one input behind the clock port, through buffers.
proc clock_muxes {} {
    set block [ord::get_db_block]
    set muxes {}
    foreach port {clk_core clk_rx clk_tx clk_ring} {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set inst [$iterm getInst]
            while {[llength [signal_inputs $inst]] == 1} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { set out [$pin getNet] }
                }
                foreach pin [$out getITerms] {
                    if {[$pin isInputSignal]} { set inst [$pin getInst] }
                }
            }
            dict set muxes $port $inst
        }
    }
    if {[dict size $muxes] != 4} { error "found [dict size $muxes] clock muxes, expected 4" }
    return $muxes
}

# Trace a net back through buffers and inverters to the cell or port that drives it
proc clock_source {net} {
    global source_of
    set start [$net getName]
    if {[info exists source_of($start)]} { return $source_of($start) }
    while 1 {
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "inst [[$iterm getInst] getName]"
                set cell [$iterm getInst]
            }
        }
        if {![string match "inst *" $driver]} { break }
        set inputs [signal_inputs $cell]
        if {[llength $inputs] != 1} { break }
        set net [[lindex $inputs 0] getNet]
    }
    set source_of($start) $driver
    return $driver
}

# Find the output net of a cell
proc output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output"
}

# Repair hold with delay cells
# The delay cells (HB*xp67) are freed for this repair only, because they give the most delay for their area and
# the hold cells must stay under 10% of the standard-cell area.
proc repair_hold_with_delay_cells {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    set buffers [get_lib_cells */BUFx*_ASAP7_75t_*]
    unset_dont_use $delay_cells
    set_dont_use $buffers
    repair_timing -hold -hold_margin $margin -max_buffer_percent 8
    unset_dont_use $buffers
    keep_out_cells
}

# Report the SLVT share and the hold cells' share of cell area
proc hold_cell_share {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    set slvt 0
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
        incr total
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "SLVT %.1f%% of %d cells, hold cells %.1f%% of cell area" \
        [expr {100.0 * $slvt / $total}] $total [expr {100.0 * $hold_area / $cell_area}]]
}
