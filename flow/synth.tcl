# evb_slice synthesis

yosys -import

set top evb_slice
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
file mkdir $out_dir/lib
file delete -force $out_dir/$top.synth.v

# Unpack the slow-corner libraries
# LVT comes first because it gives the flops and the clock buffers.
set libs {}
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 \
                      SIMPLE_${vt}VT_SS_nldm_211120] {
        set copy $out_dir/lib/asap7sc7p5t_$name.lib
        exec gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz > $copy
        lappend libs $copy
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# Keep mapping off cells without a scan twin and off the narrow ones
# DFFHQx4 is the only flop with a Q pin, and no scan flop replaces it.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# Read cells as black boxes
foreach lib [concat $libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
} else {
    set rtl_files [lsort [glob rtl/*.sv]]
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Map unpacked arrays to one register a word, as the RTL declares them
# Left to synth, the memory passes merge the words that one process writes into a single wide word (owner[0]
# became sixteen bits for two eight-bit words), so the netlist's registers no longer carry the RTL's names and
# cannot be paired with the RTL register by register. Mapped here, each word keeps its index.
yosys proc -norom
yosys memory_collect
yosys memory_map

# Hold the clock muxes and reset synchronizers apart
# Mapped on their own, their cells keep the instance name as a prefix after flattening, so the flow can find and
# protect them.
setattr -mod -set keep_hierarchy 1 clock_mux* reset_sync*

# Elaborate, optimize and map to gates, one module at a time
# The fine steps run with -keepdc, which keeps opt_merge off flops without an init value (all of them here). Left
# to merge, it folds equal bits into one flop under one name (a FIFO pointer's Gray and binary top bits,
# good_fragment and count_pulse[0]), and the RTL check then finds no partner for the other register.
synth -top $top -noabc -run :fine
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
synth -top $top -noabc -run check:
chformal -remove
delete t:\$print

# Name every flop after its register
# Done inside each module, because a flattened net has the names of every port that it passes.
splitnets
yosys rename -wire t:*DFF*

# Flatten all but the kept wrappers
# opt_merge is left out from here on, because it would fold the registers that the RTL keeps apart in each lane
# and port into one flop driving the whole die.
flatten
opt_expr
opt_dff
opt_clean -purge

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay
# Adders are left to ABC, because the platform's full-adder map gave slower logic at this size. The script leaves
# out ABC's buffering, so the netlist carries no buffers for placement to undo.
set period_ps 889
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;topo;stime -c;upsize -c;dnsize -c"
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use -constr $constraints -D $period_ps

# Flatten the kept wrappers
# Their cells get public names first, because flattening drops the instance prefix from generated names.
yosys rename -enumerate -pattern cell_% clock_mux* reset_sync*
setattr -mod -unset keep_hierarchy clock_mux* reset_sync*
flatten
splitnets
opt_clean -purge

# Tie constants
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and report
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.synth.v
