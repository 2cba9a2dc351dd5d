# ==============================================================================
# paths.tcl : worst paths through the rewired spare cells
# ==============================================================================
set out      $::env(TILE_ECO_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set corner   $::env(TILE_CORNER)
set reports  $out/reports

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------
foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty $lib
}
read_db $out/final.odb
source $platform/setRC.tcl
set spef $reports/metal_paths_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/ope_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# ------------------------------------------------------------------------------
# One path a word
# ------------------------------------------------------------------------------
# Every rewired cell of a word drives its new bit 0, so the worst path
# through that net is the worst through the word's cells: setup at SS and
# hold at FF.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set lines [list "Paths through the rewired cells, func mode, $corner, $check, extracted (ps)" ""]
lappend lines [format "%-32s %9s  %s" net slack endpoint]
set worst ""
for {set word 0} {$word < 8} {incr word} {
    set name u_readout/symmetric_${word}_bit_0
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "paths: net $name not found"
    }
    set path [find_timing_paths -through $net -path_delay $side -group_path_count 1]
    if {$path eq ""} {
        error "paths: no timed path through $name"
    }
    set slack [get_property $path slack]
    lappend lines [format "%-32s %9.1f  %s" $name $slack \
        [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $net]
    }
}
lappend lines "" [format "worst %s through the rewired cells at %s: %.1f ps" $check $corner \
    [lindex $worst 0]]

set file [open $reports/metal_paths_$corner.txt w]
puts $file [join $lines \n]
puts $file ""
close $file
report_checks -through [lindex $worst 1] -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/metal_paths_$corner.txt
foreach line $lines {
    puts "paths: $line"
}
