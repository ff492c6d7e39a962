# Fill and final views

source $::env(FLOW_DIR)/setup.tcl
read_stage eco_fix_route 1

# Fill the rows
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each threshold
# flavour needs its own fillers, because the placer fills beside a cell with the same implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Connect the supplies, spare cells included
# global_connect passes over dont_touch cells, which left the spare gates and their ties without supplies in run
# 17 (signoff's ir group could not count their current). Their dont_touch is lifted for the connection only.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { lappend spares $inst }
}
foreach inst $spares { $inst setDoNotTouch 0 }
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating > 0} { error "$floating supply pins are on no net" }
puts "dont_touch cells connected to the supplies: [llength $spares]"
check_placement -verbose

# Rename nets that share an instance's name
# Verilog gives nets and instances one name space, and the scan enable tree of run 17 named each buffer and its
# output net alike (scan_enable_tree_1), so Yosys refused the written netlist. The net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# Write the final views
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/evb_slice.final.v
