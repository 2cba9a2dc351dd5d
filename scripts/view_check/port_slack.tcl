# ==============================================================================
# port_slack.tcl : worst slack at each port of a level
# ==============================================================================
# Sourced by a timing session once its SDC and parasitics are read. A port
# of the session's top is timed at the port itself, where its slack is that
# of its worst path. A tile's pin is timed by its worst paths, except the
# input pin of a tile's view, which is a timing check of its own. OpenSTA's
# slack at a pin inside a path is not that of the worst path through it: on
# tile-r21, flat at FF, a hold buffer behind u_tile2/load_data[46] read
# +187.9 ps and the worst path through it +155.6 ps.

namespace eval port_slack {
    # Slack in the session's unit (ps), or "none" where no check reaches
    proc worst {objects side} {
        set worst ""
        foreach object $objects {
            set slack [get_property $object slack_$side]
            if {$slack eq "" || abs($slack) > 1e20} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
    }

    proc loads {net scope inside} {
        set found {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} continue
            if {[get_property $pin direction] ne "input"} continue
            if {$scope eq "" || [string match $scope/* [get_full_name $pin]] == $inside} {
                lappend found $pin
            }
        }
        return $found
    }

    # The search is held to the pin's fanout endpoints, which takes about
    # 10 ms a pin where a search over every endpoint took 0.5 s.
    proc path_worst {pin side} {
        set ends [get_fanout -from $pin -endpoints_only -flat]
        if {![llength $ends]} {
            return "none"
        }
        set paths [find_timing_paths -through $pin -to $ends -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            return "none"
        }
        return [format %.2f [get_property [lindex $paths 0] slack]]
    }

    proc write_line {channel name direction objects} {
        puts $channel [join [list $name $direction [worst $objects max] [worst $objects min] [llength $objects]] "\t"]
    }

    # Every pin of each instance in INSTANCES but those in SKIP. The top's
    # net of the pin reaches the loads outside; flat, the instance's own net
    # of an input reaches its loads inside.
    proc write_instances {file instances skip flat} {
        set channel [open $file w]
        puts $channel "# port\tdirection\tsetup_ps\thold_ps\tleaf_pins"
        set empty 0
        foreach instance $instances {
            foreach pin [get_pins $instance/*] {
                if {[get_property $pin name] in $skip} continue
                set name [get_full_name $pin]
                set direction [get_property $pin direction]
                set inside [expr {$direction eq "input"}]
                set net [expr {$flat && $inside ? [get_nets $name] : [get_nets -of_objects $pin]}]
                set leaves [loads $net $instance $inside]
                if {![llength $leaves]} {
                    incr empty
                }
                if {$flat || !$inside} {
                    set line [list $name $direction [path_worst $pin max] [path_worst $pin min] [llength $leaves]]
                    puts $channel [join $line "\t"]
                    continue
                }
                write_line $channel $name $direction $leaves
            }
        }
        close $channel
        return $empty
    }

    # An input that reaches no cell has no check, though OpenSTA gives its
    # port a slack against its own input delay.
    proc write_ports {file skip} {
        set channel [open $file w]
        puts $channel "# port\tdirection\tsetup_ps\thold_ps\tleaf_pins"
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {$name in $skip} continue
            set direction [get_property $port direction]
            if {$direction eq "input" && ![llength [loads [get_nets $name] "" 1]]} {
                write_line $channel $name $direction {}
                continue
            }
            write_line $channel $name $direction [list $port]
        }
        close $channel
        return 0
    }
}
