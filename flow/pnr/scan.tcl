# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl
read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Replace each plain flop by its scan twin
# SDFH has the pins of DFFHQN plus SI and SE, and the same drives, so the instance keeps its name and nets.
# The reset synchronizers (DFFASRHQN) stay as they are, because no scan flop has an asynchronous reset.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        if {[string match DFF* $master]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}

# Report flops left without scan
puts "scan flops $swapped"
foreach line [lsort $kept] {
    puts "not scanned: $line"
}
if {[llength [lsearch -all -inline -not -regexp $kept {DFFASRHQNx1}]] > 0} {
    error "flops other than reset synchronizers have no scan twin"
}

write_db $::env(PNR_DIR)/scan.odb
