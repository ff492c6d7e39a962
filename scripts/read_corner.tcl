# Libraries and database of one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Read the standard cells of every threshold flavour
foreach vt {R L SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}

# Read the memories
# Their Liberty is typical only, so every corner reads the same view.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

if {![file exists $::env(CHECK_ODB)]} {
    error "missing database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)

# Find out whether the clock trees are built
# The tree builder names its buffers clkbuf_*, so a database without them has ideal clocks.
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
puts "database $::env(CHECK_ODB) corner $corner"
puts "result clock_trees $::clock_tree_built"
