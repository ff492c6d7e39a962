# Scan chain stitching

set block [ord::get_db_block]

# Name the domain of each clock mux
set domain_of_source {}
dict for {port mux} [clock_muxes] {
    dict set domain_of_source "inst [$mux getName]" $port
}

# Group the scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_of_source $source]} {
        error "[$inst getName] is clocked from $source, not from a clock mux"
    }
    dict lappend flops [dict get $domain_of_source $source] $inst
}

# Mark synchronizer first stages
# A flop whose data input comes from a flop of another domain within three gates is a first stage, and no chain
# may end on one. The gates in between are the synchronous reset's AND and the inverter behind each SDFH's QN.
set first_stage {}
dict for {domain insts} $flops {
    foreach inst $insts { set domain_of_flop([$inst getName]) $domain }
}
proc foreign_flop {net domain} {
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} { continue }
                set driver [$iterm getInst]
                set name [$driver getName]
                if {[info exists ::domain_of_flop($name)]} {
                    if {$::domain_of_flop($name) ne $domain} { return 1 }
                    continue
                }
                foreach input [signal_inputs $driver] { lappend next [$input getNet] }
            }
        }
        set nets $next
    }
    return 0
}
dict for {domain insts} $flops {
    foreach inst $insts {
        if {[foreign_flop [[$inst findITerm D] getNet] $domain]} {
            dict set first_stage [$inst getName] 1
        }
    }
}
puts "[dict size $first_stage] synchronizer first stages kept off the chain ends"

# Share the 24 chains out
# Each domain gets enough chains for 1,000 flops a chain, and the rest go where chains are longest.
set chains_of {}
set total 0
dict for {domain insts} $flops {
    set count [expr {max(1, int(ceil([llength $insts] / 1000.0)))}]
    dict set chains_of $domain $count
    incr total $count
}
puts "scan flops by domain: [dict map {domain insts} $flops {llength $insts}]"
if {$total > 24} { error "$total chains needed, 24 available" }
while {$total < 24} {
    set longest ""
    dict for {domain count} $chains_of {
        set length [expr {[llength [dict get $flops $domain]] / double($count)}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
    incr total
}

# Note each flop's place
dict for {domain insts} $flops {
    set placed {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set flops $domain $placed
}

# Order the domains west to east
set order {}
dict for {domain placed} $flops {
    set sum 0.0
    foreach item $placed { set sum [expr {$sum + [lindex $item 1]}] }
    lappend order [list $domain [expr {$sum / [llength $placed]}]]
}
set order [lmap item [lsort -real -index 1 $order] {lindex $item 0}]

# Cut each domain into vertical slices, one a chain
# A chain runs south through the west half of its slice and back north through the east half, so both of
# its ends lie near the north edge with the scan pins.
set chains {}
foreach domain $order {
    set sorted [lsort -integer -index 1 [dict get $flops $domain]]
    set count [dict get $chains_of $domain]
    set size [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set slice [lrange $sorted [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
        set half [expr {[llength $slice] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $slice 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $slice $half end]]
        set chain [lmap item [concat $down $up] {lindex $item 0}]

        # Start the chain on an ungated flop
        # The scan input's hold budget is set against the mean clock arrival, and a gated flop's clock comes up to
        # 55 ps later (run 16: shift hold -34.7 ps at six chain heads behind clock gates). The first ungated flop
        # near the start of the chain moves to its head.
        for {set k 0} {$k < [llength $chain] && [clock_gated [[[lindex $chain $k] findITerm CLK] getNet]]} {incr k} {}
        if {$k == [llength $chain]} { error "chain $i of $domain holds only gated flops" }
        if {$k > 0} {
            set chain [concat [list [lindex $chain $k]] [lreplace $chain $k $k]]
            puts "chain of $domain starts on [[lindex $chain 0] getName], $k gated flops passed over"
        }

        # Keep synchronizer first stages off the chain end
        set last [expr {[llength $chain] - 1}]
        for {set k $last} {$k >= 0 && [dict exists $first_stage [[lindex $chain $k] getName]]} {incr k -1} {}
        if {$k < 0} { error "chain $i of $domain holds only synchronizer first stages" }
        if {$k != $last} {
            set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
        }
        lappend chains [list $domain $chain]
    }
}

# Stitch the chains
# SDFH has only QN, so each flop shifts in the inverse of the one before it.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Remove a tie cell that nothing reads any more
proc remove_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]] > 0} { return }
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[primary_vt]]
set enable [port_net scan_enable]
set description {}
set index 0
foreach item $chains {
    lassign $item domain chain

    # Buffer the scan input
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation [[$bterm getBBox] xMin] [expr {[[$bterm getBBox] yMin] - 2000}]
    $buffer setPlacementStatus PLACED

    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set previous [output_net $inst]
    }

    # Drive the scan output from the last flop
    # The RTL ties each scan output low through an output buffer, which is kept and fed from the chain.
    set tied [port_net "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [llength [signal_inputs $driver]] == 1} {
        set input [lindex [signal_inputs $driver] 0]
        set constant [$input getNet]
        $input disconnect
        $input connect $previous
        remove_unread $constant
    } else {
        set bterm [$block findBTerm "scan_out\[$index\]"]
        $bterm disconnect
        remove_unread $tied
        $bterm connect $previous
    }

    lappend description [list $index $domain $chain]
    incr index
}

# Write the chain description
set file [open $::env(PNR_DIR)/scan_chains.txt w]
puts $file "# evb_slice scan chains, written by flow/pnr/chains.tcl"
puts $file "# Flops are listed in shift order from scan_in. SDFH drives only QN, so flop k holds the bit shifted in"
puts $file "# inverted k times, and scan_out inverts once for every flop of its chain. scan_enable high shifts."
foreach item $description {
    lassign $item index domain chain
    puts $file ""
    puts $file "chain $index clock $domain length [llength $chain] scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
    set k 0
    foreach inst $chain {
        puts $file "  $k [$inst getName]"
        incr k
    }
}
close $file
foreach item $description {
    lassign $item index domain chain
    puts [format "chain %2d %-8s %4d flops" $index $domain [llength $chain]]
}
