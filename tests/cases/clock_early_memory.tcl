# First bank's clock pin hung on the root of the core tree, ahead of every flop of clk_core

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        break
    }
}

# Walk back through the tree buffers to the net that the clock mux drives
set net [$pin getNet]
while 1 {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs $input
                }
            }
        }
    }
    if {[llength $inputs] != 1} {
        break
    }
    set net [[lindex $inputs 0] getNet]
}

$pin disconnect
$pin connect $net
puts "[[$pin getInst] getName]/clk moved to net [$net getName]"
