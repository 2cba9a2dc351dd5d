# ==============================================================================
# cluster_paths.tcl : worst FF hold path through each cluster hold buffer
# ==============================================================================
foreach name {HOLD_SURVEY_DB HOLD_SURVEY_SPEF HOLD_SURVEY_SDC} {
    if {![file exists $::env($name)]} {
        puts "cluster_paths: error: $::env($name) is missing"
        exit 1
    }
}
foreach corner {SS FF} {
    if {![file exists $::env(HOLD_SURVEY_TILE_VIEWS)/ope_tile_$corner.lib]} {
        puts "cluster_paths: error: $::env(HOLD_SURVEY_TILE_VIEWS)/ope_tile_$corner.lib is missing"
        exit 1
    }
}
suppress_message STA 1212
suppress_message STA 1111

# ------------------------------------------------------------------------------
# Libraries, design and parasitics
# ------------------------------------------------------------------------------
set platform $::env(HOLD_SURVEY_PLATFORM)
set lib_dir  $platform/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {RVT LVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $::env(HOLD_SURVEY_TILE_VIEWS)/ope_tile_$corner.lib
}

read_db $::env(HOLD_SURVEY_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The SPEF is read before the SDC, as in the flow's repair after routing,
# because the port budgets take the register nearest the mean clock arrival
# when the SDC is read. It is read again after, because a load set after the
# parasitics is timed wrongly until they are read again.
set spef $::env(HOLD_SURVEY_SPEF)
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SURVEY_SDC)
set_propagated_clock [all_clocks]

# The tree and global route repairs ran with scan_en free, so the shift
# paths are timed here too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Pin kinds
# ------------------------------------------------------------------------------
proc port_group {name} {
    foreach {pattern group} {
        west_in_*    west_in       east_in_*  east_in   west_out_* west_out   east_out_* east_out
        load_ready   load_ready    load_*     load      result_ready result_ready  result_* result
        s_axi_*      axi           irq        irq       core_rst_n core_rst_n axi_rst_n  axi_rst_n
        scan_in*     scan_in       scan_out*  scan_out  scan_en    scan_en} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}

proc pin_kind {pin} {
    if {$pin eq ""} {
        return {none -}
    }
    if {[get_property $pin is_port]} {
        return [list port [port_group [get_full_name $pin]]]
    }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {$reference eq "ope_tile"} {
        regsub {\[.*$} $name {} base
        return [list tile $base]
    }
    if {[string match ICG* $reference]} {
        return [list gate $name]
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $reference]} {
        return [list register $name]
    }
    return [list logic $name]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

# ------------------------------------------------------------------------------
# One row per hold buffer
# ------------------------------------------------------------------------------
set file [open $::env(HOLD_SURVEY_PATHS) w]
puts $file [join {name master paths start_kind start_detail end_kind end_detail startpoint endpoint \
    launch_clock capture_clock slack_ps} \t]
set count 0
set started [clock seconds]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold[0-9]+$} $name]} continue
    incr count
    set master [[$inst getMaster] getName]
    set pin [get_pins -quiet $name/A]
    set through {}
    if {$pin ne ""} {
        set through [find_timing_paths -path_delay min -scenes FF -through $pin \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
    }
    if {![llength $through]} {
        puts $file [join [list $name $master 0 - - - - - - - - -] \t]
        continue
    }

    # Path ends come grouped by clock, so the worst is searched for.
    set worst [lindex $through 0]
    foreach end $through {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set start_pin [get_property $worst startpoint]
    puts $file [join [list $name $master [llength $through] \
        {*}[pin_kind $start_pin] {*}[pin_kind [$worst pin]] \
        [get_full_name $start_pin] [get_full_name [$worst pin]] \
        [clock_name [get_property $worst startpoint_clock]] [clock_name [$worst target_clk]] \
        [format %.2f [expr {[$worst slack] * 1e12}]]] \t]
}
close $file
puts [format "cluster_paths: %d hold buffers traced in %s, %d s" $count [file tail $::env(HOLD_SURVEY_DB)] \
    [expr {[clock seconds] - $started}]]
