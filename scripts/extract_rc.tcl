# Parasitics of a routed database

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_ODB)

# Count the routed signal nets
# A placed database has no wires, and its timing then rests on estimates from placement.
set signal 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr signal
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "result routed $routed signal $signal"

# Extract and write the SPEF
if {$routed > 0} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
}
