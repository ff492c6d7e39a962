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

# Trace a net back through buffers, inverters and clock gates to the cell or port that drives it
# A clock gate is passed through its CLK pin, and clock_gated then tells whether the net lies behind one.
proc clock_source {net} {
    global source_of gated_of
    set start [$net getName]
    if {[info exists source_of($start)]} { return $source_of($start) }
    set gated 0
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
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set gated 1
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $cell]
        if {[llength $inputs] != 1} { break }
        set net [[lindex $inputs 0] getNet]
    }
    set source_of($start) $driver
    set gated_of($start) $gated
    return $driver
}

# Tell whether a clock net lies behind a clock gate
proc clock_gated {net} {
    clock_source $net
    return $::gated_of([$net getName])
}

# List the gated clock nets, one for each clock gate
proc gated_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    return $nets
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

# Test clock branches
# In test mode every domain runs on clk_test through its mux. The tree stage balances the four insertions at the
# placement estimate, and the routed ECO balances them again on the extracted wires.

# Mean arrival of clk_test at a list of clock pins at one corner, in ps
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[lindex [$path tag] 1] eq $corner && [string match "*clk_test*" [$path tag]]} {
                    set sum [expr {$sum + [$path arrival]}]
                    incr count
                }
            }
            $paths finish
        }
    }
    if {$count == 0} { error "no clk_test arrival at the $corner corner" }
    return [expr {$sum / $count * 1e12}]
}

# Find the mux input that clk_test reaches, through gates and the buffers that padded the branch
proc test_input {mux} {
    foreach iterm [signal_inputs $mux] {
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getName] eq "clk_test"} { return $iterm }
                }
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        foreach input [signal_inputs [$driver getInst]] { lappend next [$input getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    error "clk_test does not reach [$mux getName]"
}

# Sample the clock pins of each functional tree
# About 400 pins a tree, spread over its sinks, give the mean insertion within a picosecond.
proc test_clock_sinks {muxes} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
        set source [clock_source [$clock getNet]]
        dict for {port mux} $muxes {
            if {$source eq "inst [$mux getName]"} {
                dict lappend sinks $port [sta::find_pin "[$inst getName]/CLK"]
            }
        }
    }
    set sampled {}
    dict for {port pins} $sinks {
        set step [expr {max(1, [llength $pins] / 400)}]
        for {set i 0} {$i < [llength $pins]} {incr i $step} {
            dict lappend sampled $port [lindex $pins $i]
        }
    }
    return $sampled
}

# Mean test-mode insertion of each tree at one corner, in ps
proc test_insertions {sinks corner} {
    set latency {}
    dict for {port pins} $sinks {
        dict set latency $port [mean_arrival $pins $corner]
    }
    return $latency
}

# Pad a test clock branch with buffers in front of its mux input, about 10 ps each at the fast corner
proc pad_test_branch {pin count name} {
    set load "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_[primary_vt] -load_pins [list $load] -buffer_name "${name}_$i"
    }
}
