# Read-back of one hand-off view

set part $::env(READBACK)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Silence the kit's known Liberty warnings
if {[info commands suppress_msg] ne ""} {
    suppress_msg 1212
} else {
    source $platform/liberty_suppressions.tcl
}

# Read the standard cells and memories of one corner
proc read_corner {tag} {
    foreach vt {R L SL} {
        foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            read_liberty $::lib_dir/asap7sc7p5t_$group
        }
    }
    read_liberty $::lib_dir/fakeram_256x128.lib
    read_liberty $::lib_dir/fakeregfile_64x64.lib
}

# Read the physical views of the kit and the macros
proc read_kit_lef {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeram_256x128.lef
    read_lef $::platform/lef/fakeregfile_64x64.lef
}

# Abstract, in openroad
if {$part eq "lef"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW)
    set master [[ord::get_db] findMaster evb_slice]
    if {$master eq "NULL"} { error "$::env(VIEW) has no macro evb_slice" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "result size %.3f %.3f class %s" [expr {[$master getWidth] / double($dbu)}] \
        [expr {[$master getHeight] / double($dbu)}] [$master getType]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts [format "result pin %s use %s layer %s box %.3f,%.3f,%.3f,%.3f" [$mterm getName] \
                    [$mterm getSigType] [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                    [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    foreach box [$master getObstructions] {
        puts [format "result obstruction %s box %.3f,%.3f,%.3f,%.3f" [[$box getTechLayer] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# Scan chains in DEF, in openroad on the netlist
if {$part eq "scan"} {
    read_kit_lef
    read_verilog $::env(NETLIST)
    link_design evb_slice
    read_def -incremental $::env(VIEW)
    foreach chain [[[ord::get_db_block] getDft] getScanChains] {
        foreach partition [$chain getScanPartitions] {
            foreach list [$partition getScanLists] {
                foreach inst [$list getScanInsts] {
                    puts "result scan [$chain getName] partition [$partition getName] flop [[$inst getInst] getName]"
                }
            }
        }
    }
}

# Timing model, in sta, with the port budgets of its mode
if {$part eq "liberty"} {
    read_liberty $::env(VIEW)
    set cell [lindex [get_lib_cells */evb_slice] 0]
    if {$cell eq ""} { error "$::env(VIEW) has no cell evb_slice" }
    puts "result library [get_name [lindex [get_libs evb_slice_*] 0]] pins [llength [get_lib_pins */evb_slice/*]]"

    # Time the model in a wrapper
    # The budgets are the mode's own, moved from the mean clock arrival at the registers to the clock pins.
    read_verilog $::env(WRAPPER)
    link_design evb_slice_wrapper
    read_sdc $::env(BUDGETS)
    foreach name $::env(PORT_GROUPS) {
        set ports [get_ports $name*]
        set direction [get_property [lindex $ports 0] direction]
        set from [expr {$direction eq "input" ? "-from" : "-to"}]
        set line "result group $name"
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths $from $ports -path_delay $delay -group_path_count 1] 0]
            append line [expr {$path eq "" ? " $check none" : [format " %s %.1f" $check [get_property $path slack]]}]
        }
        puts $line
    }
}

# Netlist and parasitics of one corner, in sta
if {$part eq "netlist"} {
    read_corner $::env(CORNER)
    read_verilog $::env(NETLIST)
    link_design evb_slice
    puts "result instances [llength [get_cells *]] nets [llength [get_nets *]] ports [llength [get_ports *]]"
    puts "views_readback: reading $::env(VIEW)"
    read_spef $::env(VIEW)

    # Count the drivers without parasitics
    # A driver whose net has no load has no wire to extract, so only the others count.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unloaded 0
    set missing {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} { continue }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "unknown pin $name in the annotation report" }
        set net [$pin net]
        if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
            incr unloaded
        } else {
            lappend missing $name
        }
    }
    puts "result unannotated [llength $missing] unloaded $unloaded"
    foreach name [lrange $missing 0 4] {
        puts "views_readback: no parasitics at $name"
    }
}

# Constraints of one mode, in sta on the netlist
# Warnings after the marker below belong to the constraints.
if {$part eq "sdc"} {
    read_corner TT
    read_verilog $::env(NETLIST)
    link_design evb_slice
    puts "views_readback: reading $::env(VIEW)"
    read_sdc $::env(VIEW)
    puts "views_readback: read"
    puts "result clocks [llength [all_clocks]]"
}
