# ==============================================================================
# sdc_copy.tcl : a level's SDC with one file sourced after the budgets
# ==============================================================================
# Writes a copy of SDC to FILE in which EXTRA is sourced right after the
# sign-off command's budget procedures, and fails if the SDC does not source
# them exactly once. DROP is a regular expression of lines to leave out.
proc sdc_copy {sdc extra file {drop ""}} {
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set copy {}
    set found 0
    foreach line $lines {
        if {$drop ne "" && [regexp $drop $line]} continue
        lappend copy $line
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
            lappend copy "source $extra"
            incr found
        }
    }
    if {$found != 1} {
        error "sdc_copy: $sdc sources the sign-off budget procedures $found times, not once"
    }
    set channel [open $file w]
    puts $channel [join $copy "\n"]
    close $channel
    return $file
}
