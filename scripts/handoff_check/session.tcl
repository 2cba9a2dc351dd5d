# ==============================================================================
# session.tcl : port slack of one hand-off level in plain OpenSTA
# ==============================================================================
# One mode and one corner a session, as chip integration would time the
# block: the hand-off's netlist, SPEF and resolved SDC, the kit's Liberty,
# and for the cluster the hand-off's tile views. Nothing else is sourced.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check: $name is not set"
        exit 1
    }
    return $::env($name)
}

set handoff  [setting CHECK_HANDOFF]
set platform [setting CHECK_PLATFORM]
set level    [setting CHECK_LEVEL]
set mode     [setting CHECK_MODE]
set corner   [setting CHECK_CORNER]
set out      [setting CHECK_OUT]
set sdc      [setting CHECK_SDC]

set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]]
}
switch $level {
    ope_tile {
        lappend libs $lib_dir/fakeram_256x64.lib
    }
    ope_cluster {
        lappend libs $handoff/ope_tile/ope_tile_$corner.lib
    }
    default {
        puts "check: no level $level"
        exit 1
    }
}
set netlist $handoff/$level/$level.v
set spef    $handoff/$level/${level}_$corner.spef

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set missing 0
foreach input [concat $libs [list $netlist $spef $sdc]] {
    if {![file isfile $input]} {
        puts "check: missing input $input"
        set missing 1
    }
}
if {$missing} {
    exit 1
}

# Plain SDC: each command an SDC one, and no Tcl variable outside braces
set channel [open $sdc]
set number 0
set foreign {}
foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regsub -all {\{[^{}]*\}} $line {} bare
    if {![regexp {^(current_design|create_\w+|set_\w+|group_path)\s} $line] || [string first "\$" $bare] >= 0} {
        lappend foreign $number
    }
}
close $channel

suppress_msg 1212 198
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level

# Warnings of the SDC and the SPEF, such as a name that matches nothing
proc read_counted {command file} {
    sta::redirect_string_begin
    set failed [catch {$command $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        puts "check: $command $file: $message"
        exit 1
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}
set warnings [dict create sdc [read_counted read_sdc $sdc] spef [read_counted read_spef $spef]]

# Drivers without parasitics that have a load. Unread inputs, tie cells
# and the tree's load cells drive no load and are left out.
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+ } $text] != 2} {
        puts "check: cannot read report_parasitic_annotation"
        exit 1
    }
    set found {}
    foreach line [split $text "\n"] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend found $name
        }
    }
    return $found
}
set drivers [unannotated]

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------
# Three worst paths a side, each with its ends and whether its launch and
# capture clocks are propagated: from any input, to any output, and to any
# other endpoint by the sign-off command's setup and hold items, which leave
# out recovery, removal and clock gating checks.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set others  [expr {[llength $outputs] + 1}]
set special {recovery removal "clock gating setup" "clock gating hold"}

proc clock_state {clock} {
    if {$clock eq ""} {
        return none
    }
    return [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
}

# A row of the first path in the list, which must be read before the next
# search, because each search frees the paths of the one before.
proc path_row {paths check list} {
    if {![llength $list]} {
        return [join [list $paths $check none - - - -] "\t"]
    }
    set path [lindex $list 0]
    return [join [list $paths $check [format %.3f [get_property $path slack]] \
                      [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]] \
                      [clock_state [get_property $path startpoint_clock]] \
                      [clock_state [get_property $path endpoint_clock]]] "\t"]
}

set channel [open $out w]
puts $channel [join {paths check slack_ps start end launch capture} "\t"]
puts $channel [join [list sdc foreign [llength $foreign] [expr {[llength $foreign] ? "line [lindex $foreign 0]" : "-"}] - - -] "\t"]
puts $channel [join [list spef unannotated [llength $drivers] [expr {[llength $drivers] ? [lindex $drivers 0] : "-"}] - - -] "\t"]
dict for {file lines} $warnings {
    puts $channel [join [list $file warnings [llength $lines] [expr {[llength $lines] ? [string map {"\t" " "} [lindex $lines 0]] : "-"}] - - -] "\t"]
}
foreach {side check} {max setup min hold} {
    puts $channel [path_row inputs $check [find_timing_paths -path_delay $side -from $inputs -group_path_count 1 -sort_by_slack]]
    puts $channel [path_row outputs $check [find_timing_paths -path_delay $side -to $outputs -group_path_count 1 -sort_by_slack]]
    set other {}
    foreach path [find_timing_paths -path_delay $side -group_path_count $others -endpoint_path_count 1 -sort_by_slack] {
        if {[[$path pin] is_top_level_port] || [$path check_role] in $special} continue
        set other [list $path]
        break
    }
    puts $channel [path_row others $check $other]
}
close $channel
puts "check: $level $mode $corner wrote $out"
