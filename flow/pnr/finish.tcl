# Fill and final views

source $::env(FLOW_DIR)/setup.tcl
read_stage eco_route 1

# Fill the rows
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each threshold
# flavour needs its own fillers, because the placer fills beside a cell with the same implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Write the final views
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/evb_slice.final.v
