# Scan chains of a database

namespace eval scan_trace {}

# Find the scan loads of a net: SI pins of scan flops and scan_out ports
# Buffers and delay cells are passed through, and inverters counted. A buffer may also feed functional logic, so
# only SI pins and scan ports count.
proc scan_trace::loads {net} {
    set found {}
    set nets [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach item $nets {
            lassign $item net inversions
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst $inversions] }
                    continue
                }
                if {![regexp {^(BUF|HB|INV)} $master]} { continue }
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [list [$pin getNet] [expr {$inversions + [string match INV* $master]}]]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Trace a net back through buffers and clock gates to a port or to a cell with several inputs
proc scan_trace::origin {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list port $net] }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return [list inst $driver] }
        set net [[lindex $inputs 0] getNet]
    }
}

# Name the functional clock of a flop
# Its clock net leads back to the domain's clock mux, and one input of the mux to the domain's clock port.
proc scan_trace::domain {flop} {
    variable domain_of_mux
    lassign [origin [[$flop findITerm CLK] getNet]] kind mux
    if {$kind ne "inst"} { error "the clock of [$flop getName] comes from no clock mux" }
    set name [$mux getName]
    if {![info exists domain_of_mux($name)]} {
        set domains {}
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            lassign [origin [$iterm getNet]] kind net
            if {$kind ne "port"} { continue }
            foreach bterm [$net getBTerms] {
                if {[regexp {^clk_(core|rx|tx|ring)$} [$bterm getName]]} { lappend domains [$bterm getName] }
            }
        }
        if {[llength $domains] != 1} { error "clock mux $name is fed by [llength $domains] functional clocks" }
        set domain_of_mux($name) [lindex $domains 0]
    }
    return $domain_of_mux($name)
}

# Trace every chain from its scan_in port
# A chain is {index domain flops inverted scan_out_inverted}, where inverted tells for each flop whether it holds
# the complement of the bit shifted in. Each flop inverts, because the scan flops drive only QN.
proc scan_trace::chains {block} {
    set chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        set inverted {}
        set domain ""
        set held 0
        set passed 0
        while 1 {
            set found [loads $net]
            if {[llength $found] != 1} {
                error "chain $index: [llength $found] scan loads after [llength $flops] flops"
            }
            lassign [lindex $found 0] kind load inversions
            set held [expr {($held + $passed + $inversions) % 2}]
            if {$kind eq "port"} { break }
            if {[llength $flops] > 2000} { error "chain $index does not end" }
            set flop_domain [domain $load]
            if {$domain eq ""} { set domain $flop_domain }
            if {$flop_domain ne $domain} {
                error "chain $index: [$load getName] is clocked by $flop_domain, the chain by $domain"
            }
            lappend flops $load
            lappend inverted $held
            set passed 1
            set net [[$load findITerm QN] getNet]
        }
        if {$load ne "scan_out\[$index\]"} { error "chain $index ends at $load" }
        lappend chains [list $index $domain $flops $inverted $held]
    }
    return $chains
}

# Compare the chains with a chain file of the flow
proc scan_trace::compare {chains path} {
    set file [open $path]
    set index ""
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+) } $line -> index domain length]} {
            set expected($index) [list $domain $length]
            set names($index) {}
        } elseif {$index ne "" && [regexp {^\s+\d+ (\S+)$} $line -> name]} {
            lappend names($index) $name
        } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
            error "unparsed line in $path: $line"
        }
    }
    close $file
    if {[array size expected] != [llength $chains]} {
        error "$path has [array size expected] chains, the database [llength $chains]"
    }
    foreach chain $chains {
        lassign $chain index domain flops
        if {![info exists expected($index)]} { error "$path has no chain $index" }
        if {$expected($index) ne [list $domain [llength $flops]]
            || $names($index) ne [lmap flop $flops {$flop getName}]} {
            error "chain $index differs from $path"
        }
    }
}

# Write the chains as a DEF SCANCHAINS section
proc scan_trace::write_def {chains top path} {
    set file [open $path w]
    puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $top ;\n"
    puts $file "SCANCHAINS [llength $chains] ;"
    foreach chain $chains {
        lassign $chain index domain flops
        puts $file "- chain_$index"
        puts $file "  + PARTITION $domain"
        puts $file "  + COMMONSCANPINS ( IN SI ) ( OUT QN )"
        puts $file "  + START PIN scan_in\[$index\]"
        puts $file "  + ORDERED"
        foreach flop $flops { puts $file "    [$flop getName]" }
        puts $file "  + STOP PIN scan_out\[$index\] ;"
    }
    puts $file "END SCANCHAINS\n\nEND DESIGN"
    close $file
}

# Write the chains as a table, one row a flop
# Names are written as the netlist gives them, without the escapes of DEF.
proc scan_trace::write_table {chains path} {
    set file [open $path w]
    puts $file "chain,clock,scan_in,scan_out,length,scan_out_inverted,position,flop,inverted"
    foreach chain $chains {
        lassign $chain index domain flops inverted out_inverted
        set position 0
        foreach flop $flops bit $inverted {
            set name [string map {\\ ""} [$flop getName]]
            puts $file "$index,$domain,scan_in\[$index\],scan_out\[$index\],[llength $flops],$out_inverted,$position,$name,$bit"
            incr position
        }
    }
    close $file
}
