# evb_slice timing of the synthesized netlist

set top evb_slice
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Read the slow corner
foreach lib [glob $out_dir/lib/*.lib] {
    read_liberty $lib
}
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Read the netlist and the mode's constraints
read_verilog $out_dir/$top.synth.v
link_design $top
source constraints/$mode.sdc

# Report the checks
puts "Checking $mode constraints"
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns

# Report again without the reset trees
# They are unbuffered until placement, so they hide the logic paths behind them.
set launch {}
foreach register [all_registers -cells] {
    if {![string match *reset_sync* [get_full_name $register]]} {
        lappend launch $register
    }
}
puts "Paths from registers outside the reset synchronizers"
report_checks -path_delay max -from $launch -group_path_count 5 -format end
report_checks -path_delay max -from $launch -fields {fanout} -digits 1
set worst [get_property [lindex [find_timing_paths -path_delay max -from $launch -sort_by_slack] 0] slack]
puts "worst slack max [format %.2f $worst] without reset trees"

# Count flops and cells by clock
# Case analysis decides which clock reaches each register. A cell counts for every domain whose registers its
# output reaches, so crossing logic counts twice.
puts "Counting cells by clock"
set domains {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    foreach clock [get_property $pin clocks] {
        dict lappend domains [get_name $clock] [get_cells -of_objects $pin]
    }
}
dict for {name flops} $domains {
    set data_pins [get_pins -of_objects $flops -filter "direction == input"]
    set cone [get_fanin -to $data_pins -flat -only_cells]
    puts [format "%-10s %8d flops %8d cells" $name [llength $flops] [llength [lsort -unique [concat $cone $flops]]]]
}
puts [format "%-10s %8d flops %8d cells" total [llength [all_registers -cells -edge_triggered]] [llength [get_cells *]]]
