# Routed ECO, threshold swaps in test mode

# A faster cell also shortens the shift and capture hold paths through it, which run on clk_test with the domains in
# the order that the test-mode ECO set. The scan enable is left free, so that the capture paths are timed too.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read eco_vt constraints/shift.sdc

unset_case_analysis [get_ports scan_enable]
set block [ord::get_db_block]

# Time the final wires
read_spef $::env(PNR_DIR)/eco_routed.spef
eco_report "shift mode, routed, with threshold swaps"

# Read the swaps
set swaps {}
set file [open $::env(PNR_DIR)/eco_vt_swaps.txt]
while {[gets $file line] >= 0} {
    if {[llength $line] != 3} { error "eco_vt_swaps.txt: unparsed line: $line" }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} { error "$name is not a $new as eco_vt.tcl wrote" }
    dict set swaps $name $old
}
close $file

# Undo swaps that break shift or capture hold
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
    dict for {name old} $swaps {
        if {[worst_hold_slack $name] < 3.0} { lappend back $name }
    }
    if {![llength $back]} { break }
    foreach name $back {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swaps $name]] 0]
        dict unset swaps $name
        incr undone
    }
}
puts "eco_vt_test: $undone swaps undone for shift and capture hold, [dict size $swaps] kept"

# Check that every net keeps its wires
# In run 20 the swaps left 20 nets of the swapped cells without wires, and the stage wrote the database.
set bare 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr bare }
}
if {$bare > 0} { error "$bare nets lost their wires in the threshold swaps" }

# Report the result
eco_report "shift mode, routed, after the check"
hold_cell_share
write_db $::env(PNR_DIR)/eco_vt_test.odb
