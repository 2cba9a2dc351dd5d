# ==============================================================================
# handoff_sdc.tcl : a level's SDC resolved on its routed database
# ==============================================================================
# One mode and one corner a session, loaded as the sign-off command loads
# them. The project's SDC then picks its reference registers at this corner,
# and write_sdc gives the result as plain SDC with the clocks propagated and
# every port delay on an explicit -reference_pin.
set root     $::env(HANDOFF_ROOT)
set platform $::env(HANDOFF_PLATFORM)
set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set spef     $::env(HANDOFF_SPEF)
set out      $::env(HANDOFF_SDC)
set_thread_count $::env(HANDOFF_THREADS)

# ------------------------------------------------------------------------------
# Libraries, design and parasitics
# ------------------------------------------------------------------------------
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
        read_liberty $lib
    }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Case analysis past the clock gates
# ------------------------------------------------------------------------------
# A constant 1 on a clock gate's SE makes OpenSTA take the kit ICG's
# conditional falling arc and drop its one rising arc, so the registers
# behind the gate lose their clock. The gate is transparent then anyway, so
# a port constant is set instead on the pins that its buffer tree reaches,
# all but those SE pins, and the written SDC carries it so.
proc constant_leaves {net value} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        if {[regexp {^(BUF|HB|INV)} $cell]} {
            set next [expr {[string match INV* $cell] ? 1 - $value : $value}]
            set output [get_pins -of_objects $instance -filter "direction == output"]
            lappend found {*}[constant_leaves [get_nets -of_objects $output] $next]
        } else {
            lappend found [list $pin $value [string match ICG* $cell]]
        }
    }
    return $found
}

set gate_pins_freed 0
rename set_case_analysis set_case_analysis_at_pins
proc set_case_analysis {value objects} {
    set ports [get_ports -quiet $objects]
    if {$value ne "1" || [llength $ports] != 1 || [llength $objects] != 1} {
        return [set_case_analysis_at_pins $value $objects]
    }
    set leaves [constant_leaves [get_nets [get_full_name $ports]] 1]
    set gates [lsearch -all -index 2 $leaves 1]
    if {![llength $gates]} {
        return [set_case_analysis_at_pins $value $objects]
    }
    foreach leaf $leaves {
        lassign $leaf pin level gate
        if {!$gate} {
            set_case_analysis_at_pins $level $pin
        }
    }
    incr ::gate_pins_freed [llength $gates]
    puts "handoff_sdc: [get_full_name $ports] held at 1 on [expr {[llength $leaves] - [llength $gates]}] pins,\
          not on [llength $gates] clock gate SE pins"
}

# The SDC picks its reference registers from the parasitics read before it.
# A load that it sets is timed wrongly until they are read again.
read_spef $spef
set ::clock_tree_built 1
set sdc $root/constraints/${level}_$mode.sdc
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $spef

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------
# at_mean_arrival notes each register it returned in ::clock_arrival::chosen.
# The arrival stated is the one it ranks by: the mean of the early and late
# rising arrival at the pin.
set references {}
set pins {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {[dict exists $references $clock] && [dict get $references $clock] ne $label} {
        error "handoff_sdc: $clock has two reference pins, [dict get $references $clock] and $label"
    }
    dict set references $clock $label
    dict set pins $clock $::clock_arrival::chosen($key)
}
if {![dict size $references]} {
    error "handoff_sdc: $sdc chose no reference pin"
}

# Arrivals are searched again after the parasitics were read once more.
sta::worst_slack_cmd max
set notes {}
dict for {clock label} $references {
    set pin [dict get $pins $clock]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
    set mean [mean_clock_arrival $clock]
    lappend notes [format "# %-9s reference pin %s, clock arrival %.1f ps at %s (mean of the registers %.1f ps)" \
                       $clock $label $arrival $corner $mean]
}

# ------------------------------------------------------------------------------
# Resolved SDC
# ------------------------------------------------------------------------------
set written $out.written
write_sdc -digits 4 $written
set channel [open $written]
set body [split [read -nonewline $channel] "\n"]
close $channel
file delete $written

# Every port delay on a propagated clock must carry one of the pins above.
set delays 0
foreach line $body {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    incr delays
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} continue
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> label]} {
        error "handoff_sdc: a port delay on $clock has no reference pin: $line"
    }
    if {![dict exists $references $clock] || [dict get $references $clock] ne $label} {
        error "handoff_sdc: a port delay on $clock counts from $label, not from the chosen pin"
    }
}
if {!$delays} {
    error "handoff_sdc: write_sdc wrote no port delay"
}
if {[lsearch -regexp $body {^set_propagated_clock }] < 0} {
    error "handoff_sdc: write_sdc wrote no set_propagated_clock"
}

# The head of write_sdc, with its date, is left out, so that a rewrite of
# the same database gives the same file.
set name [file tail $out]
set rule [string repeat = 78]
set lines [list "# $rule" "# $name : $level constraints, $mode mode, $corner corner" "# $rule"]
lappend lines "# Resolved from constraints/${level}_$mode.sdc on the routed database with the"
lappend lines "# $corner parasitics of the hand-off. Times in ps, capacitances in fF. Clocks"
lappend lines "# are propagated, and every port delay counts from the clock arrival at the"
lappend lines "# reference pin of its clock, the register nearest the mean arrival at $corner."
if {$gate_pins_freed} {
    lappend lines "# The mode's constant on scan_en stands on the pins that its buffer tree"
    lappend lines "# reaches, but for the SE pins of $gate_pins_freed clock gates, which stay free. A"
    lappend lines "# constant 1 there makes OpenSTA drop the kit ICG's rising clock arc, and"
    lappend lines "# the gates pass the clock in this mode anyway."
}
lappend lines "#"
lappend lines {*}$notes
set first [lsearch -regexp $body {^current_design }]
if {$first < 0} {
    error "handoff_sdc: write_sdc wrote no current_design"
}
lappend lines {*}[lrange $body $first end]
set channel [open $out w]
puts $channel [join $lines "\n"]
close $channel
puts "handoff_sdc: wrote $out, $delays port delays"
foreach note $notes {
    puts "handoff_sdc: [string range $note 2 end]"
}
