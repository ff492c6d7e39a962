# Clock trees of one mode and corner

source [file dirname [info script]]/read_corner.tcl
set_thread_count 1
if {!$::clock_tree_built} {
    error "the database has no clock trees"
}

# Read the constraints
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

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

# Source a test case's extra commands
if {[info exists ::env(CHECK_EXTRA)]} {
    source $::env(CHECK_EXTRA)
}

# Measure the trees as built
# The on-chip variation derates of the SDC would widen every skew by a tenth of the insertion.
unset_timing_derate

# Find the clock ports behind a net
# The search runs back through every cell but flops, latches and memories, so it crosses the clock muxes and
# clock gates and stops at the registers that drive their selects and enables.
set block [ord::get_db_block]
proc clock_ports {net} {
    global ports_of
    set name [$net getName]
    if {[info exists ports_of($name)]} {
        return $ports_of($name)
    }
    set ports_of($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(S?DF|DHL|DLL)} [$master getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[clock_ports [$input getNet]]
            }
        }
    }
    set ports_of($name) [lsort -unique $found]
    return $ports_of($name)
}

# Collect the clock pins of registers and memories
set sinks [get_pins -of_objects [get_cells *] -filter "is_register_clock==1"]
set memories [get_cells -filter "is_memory==1" *]
if {[llength $memories] == 0} {
    error "the design has no memories"
}
set memory_pins [get_pins -of_objects $memories -filter "is_clock==1"]
set sinks [lsort -unique [concat $sinks $memory_pins]]

# Leave out the spare flops
# Their clock pins are tied low until a metal fix wires them, so they belong to no tree.
set spares [get_pins -quiet -of_objects [get_cells -quiet spare_*] -filter "is_register_clock==1"]
set sinks [lmap pin $sinks {
    if {[lsearch -exact $spares $pin] >= 0} { continue }
    set pin
}]
puts "clock pins [llength $sinks], of memories [llength $memory_pins], spare flops left out [llength $spares]"

# Tell whether a clock net lies behind a clock gate
proc behind_gate {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}
set gated_without_arrival 0

# Sort the pins by domain and take their arrivals
set domains $::env(CHECK_DOMAINS)
foreach domain $domains {
    set arrivals($domain) {}
    set memory_count($domain) 0
}
foreach pin $sinks {
    set name [get_full_name $pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        error "$name has no net"
    }
    set found {}
    foreach port [clock_ports $net] {
        if {$port in $domains} {
            lappend found $port
        }
    }
    if {[llength $found] != 1} {
        error "$name is clocked from [llength $found] functional clock ports ([join $found {, }])"
    }
    set domain [lindex $found 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        # Count a gated pin without arrival in the test modes
        # OpenSTA passes no rising edge through an ICG whose test enable is held high, so the registers behind a
        # gate have no clock arrival in shift mode. They are counted and left out of the test-mode insertion.
        if {$::env(CHECK_MODE) ne "func" && [behind_gate $net]} {
            incr gated_without_arrival
            continue
        }
        error "$name has no clock arrival"
    }
    lappend arrivals($domain) [list $arrival $name]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        incr memory_count($domain)
    }
}

# Give each domain's figures
foreach domain $domains {
    set sorted [lsort -real -index 0 $arrivals($domain)]
    if {[llength $sorted] == 0} {
        error "no clock pin in $domain"
    }
    set sum 0.0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts "$domain earliest $earliest_pin latest $latest_pin"
    puts [format "result domain %s sinks %d memories %d earliest %.1f latest %.1f mean %.1f" $domain \
        [llength $sorted] $memory_count($domain) $earliest $latest [expr {$sum / [llength $sorted]}]]
}
puts "gated clock pins without arrival: $gated_without_arrival"
