# Power grid

source $::env(FLOW_DIR)/setup.tcl
read_stage scan

set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Estimate power at the typical corner
# Flops and clock pins are taken from a vectorless run at 10% input activity. Vectorless activity grows without
# bound through the CRC and select logic, so the logic, the wires and the clock trees that are not built yet are
# counted as twice the flops' figure. Each memory adds its budget (2.0 mW a bank, 0.4 mW a descriptor memory)
# to its Liberty figure.
set_power_activity -input -activity 0.1
set power [sta::design_power [sta::find_scene tt]]
set flop_power [expr {[lindex $power 7] + [lindex $power 15]}]
set cell_power [expr {3.0 * $flop_power}]
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set descriptors [get_cells -filter "ref_name == fakeregfile_64x64" *]
set macro_power [expr {[lindex $power 19] + [llength $banks] * 2.0e-3 + [llength $descriptors] * 0.4e-3}]
set power [expr {$cell_power + $macro_power}]
set supply 0.70
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set current_density [expr {$power / $supply / $core_area}]
puts [format "power estimate %.1f mW (cells %.1f, memories %.1f), %.2f uA/um2" \
    [expr {$power * 1e3}] [expr {$cell_power * 1e3}] [expr {$macro_power * 1e3}] [expr {$current_density * 1e6}]]
odb::dbDoubleProperty_create $block cell_power_estimate $cell_power

# Space the M8 and M9 mesh
# The budget is 3% of the supply a rail, and the mesh from the bumps down to M7 gets two thirds of it. Bumps
# stand 50 um apart on each rail. Straps of width w at pitch p then drop J p B^2 Rs / (16 w) between bumps,
# and the spreading around each bump adds I_bump (Rs p / w) ln(B / d) / (2 pi), with Rs 0.4 ohm a square.
# The straps are 1.6 um wide, the width whose V8 arrays are known to pass, and the pitch is a multiple of
# the M7 pitch, at most half the bump pitch so that every bump lands on straps of its own rail.
set bump_pitch 50.0
set bump_size 16.0
set mesh_width 1.6
set sheet 0.4
set mesh_budget [expr {0.03 * $supply * 2.0 / 3.0}]
set bump_current [expr {$current_density * $bump_pitch * $bump_pitch}]
set drop_per_pitch [expr {($current_density * $bump_pitch * $bump_pitch * $sheet / 16.0 \
    + $bump_current * $sheet * log($bump_pitch / $bump_size) / (2 * 3.14159)) / $mesh_width}]
set mesh_pitch [expr {max(1, min(floor($mesh_budget / $drop_per_pitch / 10.8), floor($bump_pitch / 2.0 / 10.8))) * 10.8}]
puts [format "M8/M9 straps %.2f um at %.1f um, %.1f mV estimated against %.1f mV" $mesh_width $mesh_pitch \
    [expr {1e3 * $drop_per_pitch * $mesh_pitch}] [expr {1e3 * $mesh_budget}]]

# Build the core grid
# M1 and M2 rails follow the rows. M5 and M6 straps keep the platform's 5.4 um pitch, which leaves most M5
# and M6 tracks to signals. M7 is a light layer that carries the M6 straps up to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 2.0

# Connect the layers
# pdngen's default V6 arrays stand 34 nm apart and its V8 arrays break the GDS wire check, so both get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the memory grids
# M5 straps cross every M4 supply pin of a memory and join the core's M6 straps above it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(PNR_DIR)/pdn.odb
