# ==============================================================================
# swap.tcl : SLVT swap near setup on the routed ope_tile
# ==============================================================================
# TILE_SWAP is choose or apply, each in a session of its own
# (flow/common/vt_swap.tcl). The tile has no timing repair after detailed
# routing, and the route can take more than the global route's 25 ps of
# setup margin from one path: the readout's round_bit cone went from
# +16.6 ps to -8.6 ps at SS at the pinned eight threads (tile-r27).
set out      $::env(TILE_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set reports  $out/reports
set step     $::env(TILE_SWAP)
set_thread_count $::env(TILE_THREADS)
source $root/flow/common/vt_swap.tcl

foreach lib $::env(TILE_LIBS_SS) {
    read_liberty $lib
}
read_db $out/5_2_route.odb
set block [ord::get_db_block]

proc slack_line {label} {
    set line [format "%-24s setup %7.1f  tns %9.1f" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts "swap: $line"
    return $line
}

switch $step {
    choose {

        # ----------------------------------------------------------------------
        # Cells on paths within the margin, func mode at SS
        # ----------------------------------------------------------------------
        # Parasitics before and after the SDC, as in report.tcl
        source $platform/setRC.tcl
        set spef $reports/swap_SS.spef
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $root/constraints/ope_tile_func.sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
        file delete $spef

        set swap_margin 15.0
        set lines [list [slack_line "routed"]]
        set count [vt_swap::choose $swap_margin $reports/route_swap.txt]
        lappend lines [format "%-24s cells %5d" "swapped to SLVT" $count]
        lappend lines [slack_line "after the swap"]
        set channel [open $reports/route_swap_slack.txt w]
        puts $channel "Func mode at SS, extracted parasitics (ps)."
        foreach line $lines {
            puts $channel $line
        }
        close $channel
    }
    apply {
        set count [vt_swap::apply $block $reports/route_swap.txt]
        puts "swap: [format "%-24s cells %5d" "swaps applied" $count]"
        write_db $out/5_3_swap.odb
    }
    default {
        error "swap: unknown step $step"
    }
}
