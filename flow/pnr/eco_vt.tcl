# Routed ECO, threshold swaps

# The routed ECO lays every signal net again from its guides (eco_route.tcl), and in run 19 it lost its 10 ps setup
# margin there (-33.2 ps at SS). The three threshold flavours of a cell share outline and pins in this library, so
# this stage repairs setup by swaps alone on the final route's extraction, and no wire changes.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read eco_route $::env(PNR_SDC)

unset_case_analysis [get_ports scan_enable]
set block [ord::get_db_block]

# Time the final wires
read_spef $::env(PNR_DIR)/eco_routed.spef
eco_report "func mode, routed, before threshold swaps"

# Note each cell's master
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Detach the wires during repair
# On a routed design repair_timing routes the nets of each swapped cell again globally, which destroys their wires
# (20 nets in run 20). With the wires detached it times the read SPEF and warns EST-0027, and a swap keeps every pin,
# so the same wires are attached again afterwards.
set wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend wires $net $wire
    }
}

# Repair setup by threshold swaps
# The scan flops and the cells with narrow pins are kept out of repair elsewhere, for their function and their pin
# access. A swap keeps both, so they are freed here. The delay cells stay out, because a faster one spends the hold
# margin that it was placed for. Clock cells are not on the data paths that repair works on.
unset_dont_use [get_lib_cells {*/SDF*_ASAP7_75t_* */*xp*_ASAP7_75t_* */*x1p*_ASAP7_75t_*}]
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 400 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
keep_out_cells

# Attach the wires again
foreach {net wire} $wires {
    $wire attach $net
}

# Check that every change is a swap
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "threshold swaps added the cell $name" }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} { continue }
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old -> old_base] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $new -> new_base] ||
        $old_base ne $new_base} {
        error "$name changed from $old to $new, which is not a threshold swap"
    }
    dict set swaps $name [list $old $new]
}
if {[llength [$block getInsts]] != [dict size $before]} { error "threshold swaps removed cells" }
puts "eco_vt: [dict size $swaps] threshold swaps"

# Undo swaps that break func hold
# A swap goes back when the worst hold slack at any pin of its cell is under 3 ps at any corner.
proc worst_hold_slack {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set undone 0
for {set round 0} {$round < 5} {incr round} {
    set back {}
    dict for {name masters} $swaps {
        if {[worst_hold_slack $name] < 3.0} { lappend back $name }
    }
    if {![llength $back]} { break }
    foreach name $back {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $swaps $name] 0]] 0]
        dict unset swaps $name
        incr undone
    }
}
puts "eco_vt: $undone swaps undone for func hold, [dict size $swaps] kept"

# Write the swaps for the test-mode check
set file [open $::env(PNR_DIR)/eco_vt_swaps.txt w]
dict for {name masters} $swaps {
    puts $file [list $name {*}$masters]
}
close $file

# Check that every net keeps its wires
# In run 20 the swaps left 20 nets of the swapped cells without wires, and the stage wrote the database.
set bare 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr bare }
}
if {$bare > 0} { error "$bare nets lost their wires in the threshold swaps" }

# Report the result
eco_report "func mode, routed, after threshold swaps"
report_check_types -max_slew -max_capacitance -violators
hold_cell_share
write_db $::env(PNR_DIR)/eco_vt.odb
