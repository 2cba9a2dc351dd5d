# ==============================================================================
# reference.tcl : port budgets from the top's own registers in flat timing
# ==============================================================================
# Sourced by the flat session's copy of the cluster SDC, right after the
# sign-off command's budget procedures. The mean clock arrival that the port
# budgets count from is taken over the registers outside the tile instances
# named in ::flat_tiles, as in the cluster's sign-off, which sees each tile
# only through its views.
if {![info exists ::flat_tiles] || ![llength $::flat_tiles]} {
    error "reference.tcl: ::flat_tiles names no tile instance"
}
if {[info commands ::clock_arrival::latencies] eq ""} {
    error "reference.tcl: the sign-off budget procedures are not loaded"
}
rename ::clock_arrival::latencies ::clock_arrival::latencies_with_tiles
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    set inside 0
    dict for {clock pins} [latencies_with_tiles $skip] {
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            if {[lsearch -exact $::flat_tiles [lindex [split $name /] 0]] >= 0} {
                incr inside
                continue
            }
            dict set found $clock $pin $corners
        }
    }
    if {!$inside} {
        error "reference.tcl: no register inside [join $::flat_tiles {, }]"
    }
    return $found
}
