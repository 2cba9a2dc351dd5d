# ==============================================================================
# write_view.tcl : Liberty view of a level with derated port timing
# ==============================================================================
# Called once the session has its layout, parasitics and an SDC copy read
# through at_port.tcl, without set_driving_cell, because write_timing_model
# counts a port's driver into every arc. The model from write_timing_model
# keeps its pins, capacitances and transition tables; model_fix.py puts in
# the constraints and clock-to-output delays that model_arcs.tcl times with
# the SDC's derates, and gives each input pin a capacitance range from SPEF
# (flow/common/pin_load.py). The session's constraints are changed on the
# way, so it writes nothing else afterwards. REREAD is the command that reads
# the session's parasitics again.
source [file join [file dirname [info script]] model_arcs.tcl]

namespace eval write_view {
    variable script_dir [file dirname [info script]]

    # Data transitions of the check tables, ps, up to past the slowest
    # input transition seen at the top's tile pins (546 ps at SS, cluster-r23)
    variable transitions {0 10 20 40 60 80 110 150 200 270 360 480 640}
    # Output loads, fF, as the index of write_timing_model's tables
    variable loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

    # Driver whose ramp sets the low end of each input pin's capacitance
    # range: the weakest one that the top puts on a tile pin. A stronger
    # driver sees less of the net's far capacitance, but its delay depends
    # less on the load, so the weakest driver's range errs least.
    variable driver_cell INVx1_ASAP7_75t_R

    proc write {cell corner lib work clock_transitions reread spef platform} {
        variable script_dir
        variable transitions
        variable loads
        variable driver_cell
        file mkdir $work
        set raw $work/${cell}_${corner}_model.lib
        set arcs $work/${cell}_${corner}_arcs.txt
        write_timing_model -library_name ${cell}_$corner -cell_name $cell $raw
        lassign [model_arcs::measure $arcs $transitions $loads $clock_transitions $reread] inputs outputs untimed
        puts "views: $inputs inputs and $outputs outputs timed, $untimed ports without a clock"
        set driver_lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
        set log [exec python3 $script_dir/model_fix.py --lib $raw --arcs $arcs --spef $spef \
                     --driver-lib $driver_lib --driver-cell $driver_cell --out $lib 2>@1]
        puts "views: $log"
        return $lib
    }
}
