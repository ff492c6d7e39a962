# Cell mix and utilization

set platform $::env(PLATFORM_DIR)

# Read the design
# A DEF is read with the platform's LEFs, so that a small case can be written by hand.
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the cells by kind
# Fillers are left out of the utilization, and fillers, taps, decaps and spare cells out of the cell counts.
set cells 0
set spares 0
set slvt 0
set flops 0
set latches 0
set macros 0
set taps 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} {
        continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    if {[string match DECAP* $name]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    } elseif {[regexp {^(DHL|DLL)} $name]} {
        incr latches
    }
}

# Take the core area from the rows
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts [format "result cells %d slvt %d flops %d latches %d macros %d taps %d spares %d placed_area %.3f core_area %.3f" \
    $cells $slvt $flops $latches $macros $taps $spares $placed_area $core_area]
