# Routed ECO, last repairs on the final wires, func mode

# The ECO's last route lays every net again (eco_route.tcl), so slew and hold that the ECO repaired on the previous
# wires can come out short on the final ones. In run 21 four loads of one 100 um net read 320 to 333 ps of slew at SS
# against the library's 320, and one scan input 1.3 ps of hold at FF. The ECO's repair_design could not mend that
# net (it found 88 slew violations and inserted one buffer), since it times new nets on wire loads and the wire's
# resistance is what slows the far loads. This stage repairs what the final extraction shows:
# - a net whose loads come within 15 ps of the slew limit at any corner gets a buffer halfway between its driver and
#   those loads, which quarters the resistance times capacitance of each half;
# - hold under 5 ps at any corner, shift paths included (the scan enable is left free), gets delay cells.
# It reads the database of the test-mode repairs (eco_fix_test.tcl). The nets that either stage changes are timed
# on estimates, every other net on the final extraction, and eco_fix_route.tcl routes the changed nets while every
# other net keeps its wires.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read eco_fix_test $::env(PNR_SDC)
unset_case_analysis [get_ports scan_enable]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_spef $::env(PNR_DIR)/eco_routed.spef
eco_report "func mode, final wires, before repair"

# Find the pins within 15 ps of the slew limit
# The library's limit is 320 ps on every pin. A design limit of 305 ps makes report_check_types list the pins
# within the margin. Every line of the report is parsed, and one that is not understood stops the stage.
set slew_limit 305
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "eco_fix: unparsed slew report line: $line"
        }
        lappend pins $pin
    }
    return $pins
}
set violators [slew_violators $slew_limit]
puts "eco_fix: [llength $violators] pins within 15 ps of the slew limit"

# Group them by net
# A violating output pin stands for all the loads of its net, an input pin for itself.
set loads_of {}
foreach name $violators {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            dict lappend loads_of $net_name [get_full_name $load]
        }
    } else {
        dict lappend loads_of $net_name $name
    }
}

# Buffer each net halfway to its slow loads
proc pin_location {name} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco_fix: no instance pin $name" }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
eco_begin
set vt [primary_vt]
set inserted 0
dict for {net_name loads} $loads_of {
    set loads [lsort -unique $loads]
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "eco_fix: net $net_name has [llength $driver] drivers" }
    lassign [pin_location [get_full_name $driver]] dx dy
    set sx 0
    set sy 0
    foreach load $loads {
        lassign [pin_location $load] x y
        incr sx $x
        incr sy $y
    }
    set n [llength $loads]
    set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_$vt] 0] -net $net -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name eco_fix_slew_$inserted -net_name eco_fix_slew_net_$inserted
    puts [format "eco_fix: net %s, driver %s, %d loads buffered at (%.1f, %.1f)" $net_name \
        [get_full_name $driver] $n $x $y]
    incr inserted
}

# Repair hold to a margin of 5 ps
repair_hold_with_delay_cells 5
eco_end
eco_report "func mode, final wires, after repair, new nets estimated"
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -violators
puts "eco_fix: $inserted slew buffers"
hold_cell_share
write_db $::env(PNR_DIR)/eco_fix.odb
