# ==============================================================================
# tile_paths.tcl : endpoints and startpoints of each tile hold buffer
# ==============================================================================
set path $::env(HOLD_SURVEY_DB)
if {![file exists $path]} {
    puts "tile_paths: error: database $path is missing"
    exit 1
}
read_db $path
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell and pin kinds
# ------------------------------------------------------------------------------
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
        return register
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return logic
}

proc is_link {inst} {
    return [regexp {^u_link_(inward|outward)/} [$inst getName]]
}

proc end_kind {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
        register {
            if {$pin eq "SI"} {
                return scan_in_pin
            }
            if {$pin eq "SE"} {
                return scan_enable_pin
            }
            if {[is_link $inst]} {
                return link_register
            }
            return register
        }
        gate {
            return gate_enable
        }
        macro {
            return macro
        }
    }
    return ""
}

proc port_group {name} {
    foreach {pattern group} {
        outer_in_*  link_in   inner_in_*  link_in
        outer_out_* link_out  inner_out_* link_out
        scan_in*    scan_in   scan_out*   scan_out  scan_en scan_en} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}

# ------------------------------------------------------------------------------
# Walks through the netlist
# ------------------------------------------------------------------------------
# A walk that reaches this many nets stops and is marked truncated, so that
# its buffer is counted as undecided.
set net_limit 4000

proc walk_forward {start_net} {
    set seen [dict create [$start_net getName] 1]
    set queue [list $start_net]
    set ends {}
    set truncated 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set ends [list port_[port_group [$bterm getName]] [$bterm getName]] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [end_kind $iterm]
            if {$kind ne ""} {
                dict set ends [list $kind [$inst getName]/[[$iterm getMTerm] getName]] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                if {[dict size $seen] >= $::net_limit} {
                    set truncated 1
                    continue
                }
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    return [list [dict keys $ends] $truncated]
}

proc walk_backward {start_net} {
    set seen [dict create [$start_net getName] 1]
    set queue [list $start_net]
    set starts {}
    set truncated 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set starts [list port_[port_group [$bterm getName]] [$bterm getName]] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind ne "logic"} {
                if {$kind eq "register" && [is_link $inst]} {
                    set kind link_register
                }
                dict set starts [list $kind [$inst getName]] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set next [$input getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                if {[$next getSigType] in {POWER GROUND}} continue
                if {[dict size $seen] >= $::net_limit} {
                    set truncated 1
                    continue
                }
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    return [list [dict keys $starts] $truncated]
}

# ------------------------------------------------------------------------------
# One row per hold buffer
# ------------------------------------------------------------------------------
set file [open $::env(HOLD_SURVEY_PATHS) w]
puts $file [join {name master end_kinds start_kinds ends starts truncated first_start first_end} \t]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set ends {}
    set starts {}
    set truncated 0
    if {$output ne "NULL"} {
        lassign [walk_forward $output] ends truncated
    }
    if {$input ne "NULL"} {
        lassign [walk_backward $input] starts backward_truncated
        set truncated [expr {$truncated || $backward_truncated}]
    }
    set end_kinds   [lsort -unique [lmap item $ends {lindex $item 0}]]
    set start_kinds [lsort -unique [lmap item $starts {lindex $item 0}]]
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] \
        [join $end_kinds ,] [join $start_kinds ,] [llength $ends] [llength $starts] $truncated \
        [expr {[llength $starts] ? [lindex $starts 0 1] : "-"}] \
        [expr {[llength $ends] ? [lindex $ends 0 1] : "-"}]] \t]
    incr count
}
close $file
puts "tile_paths: $count hold buffers walked in [file tail $path]"
