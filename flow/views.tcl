# evb_slice hand-off views

set top evb_slice
set out_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read one corner
# A session with several corners gives every view the slow clock-to-output.
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(FINAL_ODB)

# Extract parasitics
# The timer sees extracted parasitics only once they are read back from a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$top.spef
read_spef $out_dir/$top.spef

# Read the functional constraints without port drivers
# write_timing_model would fold the clock port's driver into every arc of the view.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc constraints/func.sdc

# Write the timing view
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib

# Write the corner-free views once
if {$corner eq "SS"} {
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/$top.v
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
}
