# Power grid

source $::env(FLOW_DIR)/setup.tcl
read_stage scan

set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Report the power the grid carries
# The grid is sized for run 10's sign-off power at TT with the workload activity, 123 mW. Each memory figure
# includes its budget (2.0 mW a bank, 0.4 mW a descriptor memory).
set cell_power 54.6e-3
set bank_power 5.2e-3
set descriptor_power 6.6e-3
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set descriptors [get_cells -filter "ref_name == fakeregfile_64x64" *]
set power [expr {$cell_power + [llength $banks] * $bank_power + [llength $descriptors] * $descriptor_power}]
puts [format "grid sized for %.1f mW, %.0f mA a rail at 0.70 V" [expr {$power * 1e3}] [expr {$power / 0.70 * 1e3}]]

# Space the M8 and M9 mesh
# The worst load is the row of four descriptor memories, 26 mW or 38 mA a rail within 55 x 28 um of the south
# edge, which about two bumps of each rail feed. Straps of width w at pitch p form a sheet of 0.4 p / w ohm, and
# the current I of a bump spreads out to 25 um from its 1.6 um feed with a drop of I 0.4 p ln(25 / 1.6) / (2 pi w).
# At 20 mA and 1.6 um straps this is 47 mV at a 21.6 um pitch and 24 mV at 10.8 um, before M6 and M7 share the
# current. The mesh therefore takes the M7 pitch, its densest, and 1.6 um straps, the widest whose V8 arrays are
# known to pass.
set mesh_width 1.6
set mesh_pitch 10.8

# Build the core grid
# M1 and M2 rails follow the rows. M5 and M6 straps keep the platform's 5.4 um pitch, which leaves most M5
# and M6 tracks to signals. M7 carries the M6 straps up to the mesh.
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

# Build the bank grids
# M5 straps cross every M4 supply pin of a bank and join the core's M6 straps above it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Build the descriptor memory grids
# A descriptor memory draws eight times a bank's current per area, so it gets its own M5 and M6 straps at
# 1.35 um and M7 straps at 2.7 um, and its M7 straps land on the M8 mesh directly.
define_pdn_grid -name descriptors -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {R0 MY} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid descriptors -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid descriptors -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid descriptors -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid descriptors -layers {M4 M5}
add_pdn_connect -grid descriptors -layers {M5 M6}
add_pdn_connect -grid descriptors -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid descriptors -layers {M7 M8}

pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(PNR_DIR)/pdn.odb
