# ==============================================================================
# port_skew.tcl : clock arrival at registers on tile ports
# ==============================================================================
# Sourced by flat_timing.tcl in its session, after the parasitics, with tiles,
# session and record already set.
set skew_percent [setting FLAT_PORT_SKEW_PCT 5]
set clock        [get_clocks core_clk]
set skew_limit   [expr {[get_property $clock period] * $skew_percent / 100.0}]

# ------------------------------------------------------------------------------
# Register insertion delays
# ------------------------------------------------------------------------------
# Every register on core_clk is taken at the midpoint of its early and late
# arrival, as the port budgets count it. Both SDCs start the rising edge at 0,
# so the arrival is the insertion delay. A register that the clock does not
# reach (behind a gate held by case analysis) reads as infinite and is left out.
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e9} {
            return ""
        }
    }
    return [expr {($early + $late) / 2.0}]
}

set clock_pin_of {}
set arrival_of   {}
set unreached    0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set time [insertion $pin]
    if {$time eq ""} {
        incr unreached
        continue
    }
    dict set arrival_of $name $time
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $name
}
set arrivals [dict values $arrival_of]
set flat_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# A start or end point is a clock pin, or a data pin of a register, or a port.
proc register_of {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::arrival_of $name]} {
        return $name
    }
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $::clock_pin_of $cell]} {
        return [dict get $::clock_pin_of $cell]
    }
    return ""
}

proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        set register [register_of $pin]
        if {$register ne ""} {
            dict set found $register 1
        }
    }
    return [dict keys $found]
}

proc spread {names} {
    set times {}
    foreach name $names {
        lappend times [dict get $::arrival_of $name]
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                 [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Both sides of every tile port
# ------------------------------------------------------------------------------
# The clock and scan enable pins are no data ports. A port whose far side is
# a cluster pin (outer links, scan chains) has only its tile register.
set lines {}
lappend lines [format "core_clk period %.1f ps, limit %.1f ps (%s%%), flat mean insertion %.1f ps over %d registers" \
    [get_property $clock period] $skew_limit $skew_percent $flat_mean [llength $arrivals]]
lappend lines [format "registers on core_clk without a clock arrival: %d" $unreached]
lappend lines ""
lappend lines [format "%-8s %-6s %6s %6s %8s %8s %8s %8s" tile side ports regs mean least most spread]

set worst_offset      0.0
set worst_offset_pin  ""
set worst_difference  0.0
set worst_difference_port ""
set ports_detail {}
foreach tile $tiles {
    set inside_all  {}
    set outside_all {}
    set port_count {inside 0 outside 0}
    set tile_difference 0.0
    set tile_difference_port ""
    foreach pin [get_pins $tile/* -filter "name != core_clk && name != scan_en"] {
        if {[get_property $pin direction] eq "input"} {
            set outside [registers_of [get_fanin -to $pin -startpoints_only -flat]]
            set inside  [registers_of [get_fanout -from $pin -endpoints_only -flat]]
        } else {
            set inside  [registers_of [get_fanin -to $pin -startpoints_only -flat]]
            set outside [registers_of [get_fanout -from $pin -endpoints_only -flat]]
        }
        lappend inside_all  {*}$inside
        lappend outside_all {*}$outside
        foreach side {inside outside} {
            if {[llength [set $side]]} {
                dict incr port_count $side
            }
        }
        if {![llength $inside] || ![llength $outside]} continue
        lassign [spread $inside]  inside_mean  inside_least  inside_most
        lassign [spread $outside] outside_mean outside_least outside_most
        set difference [expr {max($inside_most - $outside_least, $outside_most - $inside_least)}]
        if {$difference > $tile_difference} {
            set tile_difference $difference
            set tile_difference_port [get_full_name $pin]
        }
        lappend ports_detail [format "%-40s %4d %8.1f %4d %8.1f %8.1f" [get_full_name $pin] \
            [llength $outside] $outside_mean [llength $inside] $inside_mean $difference]
    }

    foreach side {outside inside} {
        set names [lsort -unique [set ${side}_all]]
        if {![llength $names]} {
            lappend lines [format "%-8s %-6s %6s %6d" $tile $side - 0]
            continue
        }
        lassign [spread $names] mean least most
        lappend lines [format "%-8s %-6s %6d %6d %8.1f %8.1f %8.1f %8.1f" $tile $side \
            [dict get $port_count $side] [llength $names] \
            $mean $least $most [expr {$most - $least}]]
        foreach name $names {
            set offset [expr {abs([dict get $arrival_of $name] - $flat_mean)}]
            if {$offset > $worst_offset} {
                set worst_offset $offset
                set worst_offset_pin $name
            }
        }
    }
    record port_difference_$tile [format %.1f $tile_difference] $tile_difference_port
    if {$tile_difference > $worst_difference} {
        set worst_difference $tile_difference
        set worst_difference_port $tile_difference_port
    }
}

record port_skew_limit            [format %.1f $skew_limit]
record registers_without_arrival  $unreached
record port_register_off_mean     [format %.1f $worst_offset] $worst_offset_pin
record port_difference            [format %.1f $worst_difference] $worst_difference_port
set skew_status [expr {$worst_offset <= $skew_limit && $worst_difference <= $skew_limit ? "pass" : "fail"}]
record port_skew $skew_status

lappend lines ""
lappend lines [format "worst port register off the flat mean %.1f ps at %s" $worst_offset $worst_offset_pin]
lappend lines [format "worst difference across a tile port %.1f ps at %s" $worst_difference $worst_difference_port]
lappend lines ""
lappend lines [format "%-40s %4s %8s %4s %8s %8s" port out "out mean" in "in mean" "worst"]
lappend lines {*}$ports_detail
set channel [open $session/port_skew.txt w]
puts $channel [join $lines "\n"]
close $channel
