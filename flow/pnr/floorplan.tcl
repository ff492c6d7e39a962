# Floorplan

source $::env(FLOW_DIR)/setup.tcl

# Read technology and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(PNR_NETLIST)
link_design evb_slice
read_sdc $::env(PNR_SDC)
keep_out_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Sum cell and macro area
# Flops are counted at the size of their scan twin, which replaces them right after this stage.
set cell_area 0.0
set macro_area 0.0
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeram_256x128 { lappend banks [$inst getName] }
            fakeregfile_64x64 { lappend descriptors [$inst getName] }
        }
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $banks] != 8 || [llength $descriptors] != 4} {
    error "expected 8 fakeram_256x128 and 4 fakeregfile_64x64, found [llength $banks] and [llength $descriptors]"
}
set banks [lsort -dictionary $banks]
set descriptors [lsort -dictionary $descriptors]
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Report the starting utilization
# The outline is fixed at RTL freeze (Floorplan in the specification), so that a netlist change does not move it.
# A netlist that fills the fixed core beyond the planned start is stopped here, because placement then crowds.
set core_width 346.626
set core_height 173.61
set margin 2.16
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set taps [expr {$core_height / $row_height * ($core_width / 25.0 + 2)}]
set start [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.1f%% of the fixed core" [expr {100.0 * $start}]]
if {$start > 0.50} {
    error [format "the netlist fills %.1f%% of the fixed core, above the 50%% that the floorplan allows" [expr {100.0 * $start}]]
}

# Initialize floorplan
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
puts [format "core %.2f x %.2f um" $width $height]

# Align macros to the M4 pin tracks
# Both memories have their M4 pins 0.060 or 0.108 um above a multiple of 0.048 from their origin, so an origin
# on the 0.048 um grid puts every pin on an M4 track.
proc on_grid {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

# Place the bank row
# Four back-to-back pairs share one pin channel each. The left bank is mirrored so that both pin edges face
# the channel. The rx strip and the input ports take the west fifth, the assemblers and links the east tenth.
set bank_width 16.72
set bank_height 84.0
set north_band_min 40.0
set channel 12.0
set north_band [expr {max($north_band_min, ($height - $bank_height) / 2.0)}]
set bank_y [on_grid [expr {$core_y1 - $north_band - $bank_height}] 0.048]
set span_x0 [expr {$core_x0 + 0.20 * $width}]
set span_x1 [expr {$core_x1 - 0.10 * $width}]
set slot [expr {($span_x1 - $span_x0) / 4.0}]
set pair_width [expr {2 * $bank_width + $channel}]
set gaps {}
for {set pair 0} {$pair < 4} {incr pair} {
    set left_x [on_grid [expr {$span_x0 + $pair * $slot + ($slot - $pair_width) / 2.0}] $site_width]
    set right_x [on_grid [expr {$left_x + $bank_width + $channel}] $site_width]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $left_x $bank_y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $right_x $bank_y] -orientation R0
    if {$pair < 3} {
        set next_x [expr {$span_x0 + ($pair + 1) * $slot + ($slot - $pair_width) / 2.0}]
        lappend gaps [list [expr {$right_x + $bank_width}] $bank_y $next_x [expr {$bank_y + $bank_height}]]
    }
}

# Place the descriptor memories
# They sit on the south edge under the east end of the bank row, in two mirrored pairs like the banks.
set descriptor_width 8.36
set descriptor_height 28.0
set descriptor_channel 8.0
set descriptor_gap 4.0
set descriptor_y [on_grid [expr {$core_y0 + 0.048}] 0.048]
set descriptor_x [expr {$span_x1 - 4 * $descriptor_width - 2 * $descriptor_channel - $descriptor_gap}]
for {set pair 0} {$pair < 2} {incr pair} {
    set left_x [on_grid $descriptor_x $site_width]
    set right_x [on_grid [expr {$left_x + $descriptor_width + $descriptor_channel}] $site_width]
    place_macro -macro_name [lindex $descriptors [expr {2 * $pair}]] -location [list $left_x $descriptor_y] -orientation MY
    place_macro -macro_name [lindex $descriptors [expr {2 * $pair + 1}]] -location [list $right_x $descriptor_y] -orientation R0
    set descriptor_x [expr {$right_x + $descriptor_width + $descriptor_gap}]
}
foreach name [concat $banks $descriptors] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep global placement out of the gaps between pairs
# Each gap lies between two pinless macro edges. The blockage is soft, because the row ends in a gap hold
# endcaps that a hard blockage would leave outside any legal row. The pin channels stay open for the input
# registers, hold buffers and read gates, since the legalizer takes even a partial blockage as a hard one.
foreach box $gaps {
    create_blockage -region $box -soft
}

# Place pins
# West and east pins go on M4, north pins on M5. Each group is spread evenly over its stretch of edge.
proc place_edge_pins {ports edge from to} {
    set count [llength $ports]
    if {$count == 0} { return }
    set step [expr {($to - $from) / $count}]
    set at [expr {$from + $step / 2.0}]
    foreach port $ports {
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $at] -pin_size {0.2 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $::die_x1 $at] -pin_size {0.2 0.024} -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $at $::die_y1] -pin_size {0.024 0.2} -force_to_die_boundary }
        }
        set at [expr {$at + $step}]
    }
}
proc bits {name from to} {
    set names {}
    for {set i $from} {$i <= $to} {incr i} { lappend names "$name\[$i\]" }
    return $names
}
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Place rx pins in lane bands, lane 0 at the north end
set lane_height [expr {$height / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set top [expr {$core_y1 - $lane * $lane_height}]
    set ports [concat [bits rx_valid $lane $lane] [bits rx_sync [expr {2 * $lane}] [expr {2 * $lane + 1}]] \
                      [bits rx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
    place_edge_pins [lreverse $ports] west [expr {$top - $lane_height + 0.5}] [expr {$top - 0.5}]
}

# Place tx pins in link bands, link 0 at the north end
set link_height [expr {$height / 2.0}]
for {set link 0} {$link < 2} {incr link} {
    set top [expr {$core_y1 - $link * $link_height}]
    set ports {}
    foreach name {tx_ready tx_valid tx_first tx_last} {
        lappend ports "$name\[$link\]"
    }
    set ports [concat $ports [bits tx_data [expr {128 * $link}] [expr {128 * $link + 127}]]]
    place_edge_pins [lreverse $ports] east [expr {$top - $link_height + 0.5}] [expr {$top - 0.5}]
}

# Place north pins by the domain they serve
# Scan pairs are spread evenly, lowest chain at the west. The other north pins sit in the gaps between pairs:
# receive control over the rx strip, transmit control over the east end, core, ring and test in the middle.
set step [expr {$width / 24.0}]
for {set chain 0} {$chain < 24} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $step}]
    place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$x - 0.3}] [expr {$x + 0.3}]
}
set rx_gap [expr {$core_x0 + round(0.10 * $width / $step) * $step}]
set tx_gap [expr {$core_x0 + round(0.95 * $width / $step) * $step}]
set middle_gap [expr {$core_x0 + 12 * $step}]
place_edge_pins {rst_rx_n clk_rx} north [expr {$rx_gap - 1}] [expr {$rx_gap + 1}]
place_edge_pins {clk_tx rst_tx_n} north [expr {$tx_gap - 1}] [expr {$tx_gap + 1}]
set middle_ports [concat [bits ring_in_data 0 15] ring_in_valid rst_ring_n clk_ring test_mode clk_core rst_core_n \
                         clk_test scan_enable ring_out_valid [bits ring_out_data 0 15]]
place_edge_pins $middle_ports north [expr {$middle_gap - 0.4 * $step}] [expr {$middle_gap + 0.4 * $step}]

# Insert taps
# The kit allows 25 um from any cell to a tap. Rows stop 2 um short of every macro.
set tap_master TAPCELL_ASAP7_75t_[primary_vt]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 2 -halo_width_y 2

# Report the floorplan
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "utilization %.1f%% before scan" [expr {100.0 * $used / ($width * $height)}]]

write_db $::env(PNR_DIR)/floorplan.odb
