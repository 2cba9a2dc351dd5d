# ==============================================================================
# scan_fault.tcl : deliberate test bug, chain 1 skips one flop
# ==============================================================================
# The second flop of chain 1 takes its SI from the net that feeds the first
# flop's SI, behind the scan-in buffer, so the chain is one flop short and
# inverts its data. The port's own net is dont_touch from placement on
# (flow/common/pin_cells.tcl), so the fault joins the buffer's output.

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            return [scan_load [[$inst findITerm Y] getNet]]
        }
    }
    error "scan fault: no scan flop on net [$net getName]"
}

read_db $::env(SCAN_FAULT_IN)
set block [ord::get_db_block]

set input_net [[$block findBTerm "scan_in\[1\]"] getNet]
set first     [scan_load $input_net]
set second    [scan_load [[[$first getInst] findITerm QN] getNet]]

set first_net [$first getNet]
$second disconnect
$second connect $first_net
puts "scan fault: [[$second getInst] getName] SI moved to [$first_net getName] from scan_in\[1\], bypassing [[$first getInst] getName]"

write_db $::env(SCAN_FAULT_OUT)
