# Fill and final views

source $::env(FLOW_DIR)/setup.tcl
read_stage eco_route 1

# Fill the rows
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each threshold
# flavour needs its own fillers, because the placer fills beside a cell with the same implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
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
